Solapur-DBF interface
=====================

This document gives what is seen at the ports and registers of ``dbf``, in enough detail to verify the block from
it. The function behind the ports is in the specification (``doc/specification.rst``).

Ports
-----

=================  =====  =========  ==========  =======================================================
port               dir    width      edge        function
=================  =====  =========  ==========  =======================================================
core_clk           in     1          south       core clock, 941 ps
core_rst_n         in     1          south       core reset, active low, synchronous to core_clk
in_data            in     40         west        input pixel pair (Y0 [9:0], Cb [19:10], Y1 [29:20], Cr [39:30])
in_sof             in     1          west        first pair of a frame
in_eol             in     1          west        last pair of a line
in_valid           in     1          west        input pair valid
in_ready           out    1          west        the block takes the pair
out_data           out    40         east        output pixel pair, same layout
out_sof, out_eol   out    1 each     east        first pair of the frame, last pair of each line
out_valid          out    1          east        output pair valid
out_ready          in     1          east        the compositor takes the pair
s_axi_aresetn      in     1          south       register-bus reset, active low, synchronous to axi_clk_out
s_axi_aw*          in     12, 1      south       write address (awaddr, awvalid; awready out)
s_axi_w*           in     32, 4, 1   south       write data (wdata, wstrb, wvalid; wready out)
s_axi_b*           out    2, 1       south       write response (bresp, bvalid; bready in)
s_axi_ar*          in     12, 1      south       read address (araddr, arvalid; arready out)
s_axi_r*           out    32, 2, 1   south       read data (rdata, rresp, rvalid; rready in)
irq                out    1          south       interrupt, active high, level
axi_clk_out        out    1          south       register-bus clock, core_clk divided by two
scan_in            in     16         north       scan chain inputs
scan_out           out    16         north       scan chain outputs
scan_en            in     1          north       scan shift enable
test_mode          in     1          north       test mode: bypasses the clock divider, opens the clock gates
=================  =====  =========  ==========  =======================================================

The register bus is AXI4-Lite and runs on axi_clk_out. Its inputs are sampled and its outputs launched on the rising
edge of axi_clk_out, which is synchronous to core_clk at half its rate. In functional mode scan_en and test_mode must
be 0.

Port timing
~~~~~~~~~~~

==================  ======================  ======================  ===================================
ports               input delay             output delay            reference
==================  ======================  ======================  ===================================
in_*                612 ps                  612 ps                  core_clk at the block's registers
out_*               425 ps                  425 ps                  core_clk at the block's registers
s_axi_*             753 ps                  753 ps                  the axi_clk_out pin
irq                 .                       941 ps                  the axi_clk_out pin
core_rst_n          470 ps                  .                       core_clk at the block's registers
scan_*              470 ps (4 ns in shift)  470 ps (4 ns in shift)  core_clk
==================  ======================  ======================  ===================================

Every port is driven by a BUFx4_ASAP7_75t_L and loaded with 10 fF.

Pixel streams
-------------

A transfer happens in a cycle where valid and ready are both high. The source may hold valid low for any number of
cycles, inside a line or between lines. in_ready and out_valid come straight from flops.

Inside a frame with out_ready high the block takes one pair every cycle, except while it pads a short line. After
the last line of a frame in_ready stays low while the block drains the last two rows and until they have left the
filter pipeline. With out_ready high it rises at the latest at the edge that transfers the frame's last output pair,
so the next pair can be taken at the edge after it. When the in_sof that waits in the input stage is a line of one
pair, that line is padded first, and the next pair can be taken only at the W/2-th edge after the last output pair.
Output pair p of row y (y up to H-3) leaves at most 20 cycles after the input pair min(p+2, P-1) of row y+2 was
taken. The last two rows leave during the drain, one pair a cycle. When out_ready is low the output FIFO of 24 pairs
fills, and in_ready falls early enough that no pair is lost.

The output frame has exactly the programmed geometry: W/2 pairs a line and H lines, with out_sof on its first pair
and out_eol on the last pair of every line. out_data, out_sof and out_eol hold while out_valid is high and out_ready
is low.

Geometry repair
~~~~~~~~~~~~~~~

FRAME_SIZE is taken at each in_sof. The input is rebuilt into the programmed frame by these rules.

==============================================  ============================================  ===============
input                                           what the block does                           status bit
==============================================  ============================================  ===============
pairs before the first in_sof after core reset  dropped                                       none
line shorter than W/2 pairs                     completed by repeating its last pair          SHORT_LINE
line longer than W/2 pairs                      pairs after the W/2-th dropped up to in_eol   LONG_LINE
in_sof before H lines are complete              the open line is completed by repeating its   EARLY_SOF alone
                                                last pair, missing lines repeat the last
                                                complete line, then the new frame starts
lines after the H-th, before the next in_sof    dropped                                       EXTRA_LINES
==============================================  ============================================  ===============

The frame ends at the W/2-th pair of a long last line, where in_ready falls for the drain. The rest of that line
up to in_eol is dropped with LONG_LINE, the pair taken as in_ready falls at once and the others after the drain.

A pair with both in_sof and in_eol is a line of one pair. in_ready is low while a line is padded or a frame
completed. The pair taken in the cycle where in_ready falls, and the one after an early in_sof, wait in the input
stage without loss. When the pair waiting behind a padded line is itself a line of one pair, or an early in_sof,
in_ready is high for one cycle between that padding and the next padding or completion, and the pair taken in that
cycle waits in the input stage too. An in_sof that waits in the input stage takes effect when the core starts its
frame, for the load, MEASURED_SIZE, the grid, the histogram test and a search abort alike.

GEOM_ERROR is set for every geometry error, even when its GEOM_STATUS bit is already set. EXTRA_LINES and its
GEOM_ERROR are set once per frame, at the first pair after the H-th line. An early in_sof that ends a line of W/2
pairs or more that had no in_eol sets EARLY_SOF twice, in two consecutive core cycles.

MEASURED_SIZE reports the frame before repair and is taken when the next frame starts, so extra lines count. Its
width is that of the frame's first line, and its line count includes every line begun before the next in_sof. A
frame of 32x12 sent with two extra lines reads 32 and 14.

Registers
---------

Addresses are byte addresses on the 12-bit bus. Every access is 32 bits wide, and wstrb selects the bytes written.
Unmapped addresses read 0 and ignore writes. Every response is OKAY. Bits not listed read 0. A shadowed register
reads back the value written, and the core clamps FRAME_SIZE when it loads it (width to 16..3840 with bit 0 cleared,
height to 8..2160).

Registers marked shadowed are written by software at any time but reach the core only at an in_sof (see the
UPDATE rule below), so a frame never sees a partial change.

======  ==============  ======  ===========  =================================================================
offset  name            access  reset        fields
======  ==============  ======  ===========  =================================================================
0x000   ID              RO      0x44424602   block identifier, register interface revision 2
0x004   CTRL            RW, sh  0x0000000B   [0] DEBLOCK_EN, [1] DERING_EN, [2] BYPASS, [3] SEARCH_EN
0x008   UPDATE          W1      1            [0] writing 1 requests a load at the next in_sof; reads 1 while
                                             the load is pending
0x00C   FRAME_SIZE      RW, sh  0x08700F00   [11:0] WIDTH (3840), [27:16] HEIGHT (2160)
0x010   DETECT          RW, sh  0x00A00004   [9:0] DET_THR (4), [25:16] EDGE_THR (160)
0x014   STRENGTH_Y0     RW, sh  0x32211000   luma strength entries 0 to 7, entry i in [4i+3:4i]
0x018   STRENGTH_Y1     RW, sh  0x66655443   luma strength entries 8 to 15
0x01C   STRENGTH_C0     RW, sh  0x21111000   chroma strength entries 0 to 7
0x020   STRENGTH_C1     RW, sh  0x44433322   chroma strength entries 8 to 15
0x024   DERING          RW, sh  0x00600018   [9:0] SIGMA (24), [25:16] DR_EDGE_THR (96)
0x028   SEARCH_RANGE    RW, sh  0x00C00030   [7:0] SEARCH_MIN (48), [23:16] SEARCH_MAX (192), in eighths of a
                                             pixel
0x02C   SEARCH_CTRL     RW, sh  0x01032341   [3:0] SEARCH_FRAMES (1), [7:4] HARMONIC_MARGIN (4), [11:8]
                                             HYST_MARGIN (3), [15:12] LOCK_COUNT (2), [19:16] UNLOCK_COUNT (3),
                                             [27:20] STRENGTH_RATIO (16)
0x030   MANUAL_COL      RW, sh  0x00004000   [0] EN, [15:8] PITCH (64), [23:16] PHASE (0), in eighths
0x034   MANUAL_ROW      RW, sh  0x00004000   as MANUAL_COL, for rows
0x040   LOCK_STATUS     RO      0            [0] COL_LOCKED, [1] ROW_LOCKED, [2] SEARCH_BUSY (a search is
                                             running)
0x044   COL_GRID        RO      0            [7:0] locked pitch, [15:8] locked phase (0 when unlocked)
0x048   ROW_GRID        RO      0            as COL_GRID, for rows
0x04C   MEASURED_SIZE   RO      0            [11:0] width, [27:16] lines of the last completed frame
0x050   IRQ_STATUS      W1C     0            [0] FRAME_DONE, [1] SEARCH_DONE, [2] SEARCH_ABORT, [3]
                                             LOCK_CHANGE, [4] GEOM_ERROR, [5] UPDATE_DONE
0x054   IRQ_ENABLE      RW      0            [5:0] enables for IRQ_STATUS
0x058   GEOM_STATUS     W1C     0            [0] SHORT_LINE, [1] LONG_LINE, [2] EARLY_SOF, [3] EXTRA_LINES
0x05C   SEARCH_CYCLES   RO      0            [19:0] length of the last completed search in core cycles
======  ==============  ======  ===========  =================================================================

The pitch and phase fields hold eighths of a pixel: a grid of 9.625 px is pitch 77. A grid (pitch n, phase phi)
marks column x as a grid line, meaning the boundary between pixels x-1 and x, when (8x - phi) mod n < 8, and row y
likewise.

FRAME_DONE is set when the last pair of a frame enters the output FIFO, SEARCH_DONE when a search has finished and
the lock has been updated, SEARCH_ABORT when an in_sof aborted a search, LOCK_CHANGE when either axis locks, unlocks
or changes its locked grid, GEOM_ERROR whenever a GEOM_STATUS bit is set, and UPDATE_DONE when the core takes a load
(see the UPDATE rule below). irq is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both, and comes from a
flop on axi_clk. Every IRQ_STATUS bit and irq take their new values at the same axi_clk edge, so irq rises at the
edge that sets an enabled bit and falls at the edge of the W1C write that clears the last one.

After a search, completed or aborted, a sweep clears the histograms for 256 cycles. A frame whose in_sof is taken
255 cycles or more after the AXI edge that sets SEARCH_DONE or SEARCH_ABORT is accumulated for the next search when
SEARCH_EN is set, and one taken less than 253 cycles after that edge is never accumulated.

The UPDATE rule
~~~~~~~~~~~~~~~

The core keeps its own copy of every shadowed register. Software changes settings in three steps: it writes the
registers, writes UPDATE = 1, and the core loads all of them at the next in_sof. In detail:

* A write to any shadowed register, even with every wstrb bit low, marks the set as incomplete and cancels a
  pending load.
* Writing 1 to UPDATE makes the load pending and marks the set as complete.
* At each in_sof the core loads every shadowed register if a load is pending, and the pending flag clears.
* Every load that the core takes sets UPDATE_DONE, the reload after a reset included. A load that a write cancelled
  is never taken, so it sets nothing.

Exactly one axi_clk edge sees each load, the edge given in section Clock crossings. At that edge the pending
flag clears and UPDATE_DONE is set, in the same cycle, and irq rises there if IRQ_ENABLE[5] is set. An
acknowledge seen at an edge where s_axi_aresetn is low sets nothing, since the register file is held in reset.

Writing 0 to UPDATE, and writes to read-only or unmapped addresses, change neither flag. A load started by
UPDATE also satisfies the reload request left by a core reset (see below).

So a frame sees either all the settings of one update or none of them. Writing FRAME_SIZE or a strength table
across an in_sof without UPDATE leaves that frame, and the frames after it, on the old settings. Writing more
registers after UPDATE but before the in_sof cancels the load, and nothing changes until UPDATE is written again.

Revisions
~~~~~~~~~

ID gives the revision of the register interface. This document describes revision 2, which adds the interrupt
on a load of the settings, so that software no longer has to poll UPDATE. Releases 1.2 and 1.3 have revision 2,
and releases 1.0 and 1.1 have revision 1, which differs only in these registers:

==========  ==============  ==============================================================
register    revision 1      revision 2
==========  ==============  ==============================================================
ID          0x44424601      0x44424602
IRQ_STATUS  [4:0]           [5] UPDATE_DONE added
IRQ_ENABLE  [4:0]           [5:0]
irq         bits 4:0        bits 5:0
==========  ==============  ==============================================================

Clock crossings
---------------

axi_clk_out rises at every second core_clk edge. We call a core edge at which it rises an AXI edge, and the core
edge between two AXI edges, at which it falls, a mid edge. Core edges are counted in core cycles, so the AXI edges
after AXI edge T are T+2, T+4 and so on. The core hands every event, every load acknowledge and the status fields
to the register file at mid edges only. An AXI edge T therefore takes the events and acknowledges handed over at
the mid edge T-1 and the status fields as they stood after the AXI edge T-2, in RTL simulation, in netlist
simulation and on silicon alike.

=====================================  =======================================  ==============  ==============
core action at core edge n             seen at the AXI edge                     n an AXI edge   n a mid edge
=====================================  =======================================  ==============  ==============
an event pulse starts                  its IRQ_STATUS and GEOM_STATUS bits and  n+2             n+3
                                       irq are set
the core loads the shadowed settings   UPDATE_DONE is set, UPDATE reads 0, irq  n+2             n+1
                                       follows
in_sof taken by an idle core, which     UPDATE_DONE is set, UPDATE reads 0       n+2             n+3
loads at n+1
a status field changes                 the first RVALID edge that returns it    n+2             n+3
=====================================  =======================================  ==============  ==============

In axi_clk cycles, n+2 is one cycle and n+1 and n+3 are a half and one and a half. An event pulse lasts one
core cycle, and every event is taken by exactly one AXI edge. A read returns the status fields as they stood
after the AXI edge before the one that raises RVALID, the same edge whose values it returns for the other
registers. That is the edge that takes the address, unless a write in the same cycle holds the read back.
For example, an in_sof that an idle core takes at a mid edge n is loaded at the AXI edge n+1, and UPDATE_DONE
is set at n+3. Taken at an AXI edge n, it is loaded at the mid edge n+1 and UPDATE_DONE is set at n+2. A read
of LOCK_STATUS whose address is taken at AXI edge A returns SEARCH_BUSY as it stood after A, and its RVALID
rises at A+2.

Resets and power-up
-------------------

Both resets are active low and synchronous. At power-up both are asserted, core_rst_n is released first, and
s_axi_aresetn is held for at least four more axi_clk_out cycles. axi_clk_out runs during both resets. Its phase is
set in the cycle where core_rst_n is first sampled high, which may stretch one low phase to two core cycles.
The core edge p that first samples core_rst_n high is always a mid edge, and p+1 is an AXI edge.

=====================================  ==========================================================================
event                                  effect
=====================================  ==========================================================================
core_rst_n low (core reset alone)      out_valid falls in the next cycle and in_ready is held low; the pixel
                                       pipeline, histograms, search, lock and frame state are cleared; the core's
                                       copies of the settings return to the defaults. The AXI slave keeps
                                       answering, status registers read their reset values, and IRQ_STATUS,
                                       GEOM_STATUS and the register values are kept. Let r be the first
                                       core edge that samples core_rst_n low. An event or load acknowledge
                                       whose AXI edge (section Clock crossings) is r or earlier is taken, and
                                       one whose AXI edge comes after r is dropped. A dropped acknowledge
                                       leaves UPDATE_DONE as it was and the load pending, and the reload
                                       after the reset sets UPDATE_DONE when it is taken. The status fields
                                       read 0 from the RVALID edge r+2 or r+3 on.
core_rst_n released                    the histograms are cleared in 256 cycles, and a frame whose in_sof is
                                       taken before edge p+255 is not accumulated for the search. A reload is
                                       requested: at the next in_sof the core loads the registers if a load is
                                       pending, or if no write has been made since the last UPDATE; otherwise it
                                       keeps the defaults until UPDATE is written.
s_axi_aresetn low (AXI reset alone)    every AXI ready is held low and the registers return to their reset
                                       values, IRQ_STATUS and IRQ_ENABLE included, so irq falls. The pixel
                                       stream continues. The reset values include a pending load of the
                                       defaults, so an in_sof taken while the reset is held loads the defaults
                                       into the core. A load acknowledge seen while the reset is held sets no
                                       UPDATE_DONE.
s_axi_aresetn released                 a load of the defaults is pending, so the next in_sof loads them unless
                                       software writes a shadowed register first, and that load sets
                                       UPDATE_DONE. If the core loaded at the last AXI edge of the reset or at
                                       the mid edge after it, the first AXI edge after the reset sees the
                                       acknowledge: UPDATE_DONE is set, UPDATE reads 0 and the defaults are
                                       already loaded.
=====================================  ==========================================================================

The logic behind a port is in reset from the first edge that samples its reset low, which is r for core_rst_n and R
for s_axi_aresetn (R is an AXI edge). A transfer whose handshake completes at that edge is dropped with the rest of
the state behind the port, so an AXI write taken at R gets no response. From that edge until the reset ends every
ready of the port is low. The readies are registers because a ready gated by the reset input would need a path from
s_axi_aresetn to the AXI readies inside the port budgets of section Port timing (753 ps in and 753 ps out of the
1882 ps axi_clk cycle), and that leaves no time for it.

A load that the core takes at R or earlier reads the registers as they stood before R. Its acknowledge is seen at an
AXI edge where the register file is in reset and sets nothing, so the load of the defaults stays pending and UPDATE
reads 1 after the reset. A load after R takes the defaults. For example, with s_axi_aresetn sampled low first at the
AXI edge R and an in_sof taken at the mid edge R-1, the core loads the written frame size at R, and the next in_sof
after the reset loads the defaults and sets UPDATE_DONE.

No port takes a transfer while the logic behind it is in reset, and an access in the first cycle after a reset
ends is taken normally. Let T0 be the first AXI edge after a reset ends (the first that samples s_axi_aresetn
high, or p+1 after a core reset). A read presented in the cycle after T0 has its address taken at T0+2 and RVALID
rising at T0+4, and it returns:

==========================  =================================================  ======================
registers                   after s_axi_aresetn, and at power-up               after core_rst_n alone
==========================  =================================================  ======================
ID, shadowed registers      reset values                                       as before the reset
UPDATE                      1, or 0 if T0 or T0+2 took a load acknowledge      as before the reset
IRQ_STATUS, GEOM_STATUS     0, with the bits that T0 and T0+2 set              as before the reset
IRQ_ENABLE                  0                                                  as before the reset
status fields               the core's values after T0+2, since the AXI reset  0, the reset values
                            leaves the core alone
==========================  =================================================  ======================

Concurrent requests
-------------------

================================================  ===============================================================
requests in the same cycle                        outcome
================================================  ===============================================================
AXI write and AXI read of the same register       the write lands first and the read returns the new value
W1C write and a hardware set of the same bit      the bit stays set
UPDATE = 1 and the core clearing the pending      the load stays pending, and the next in_sof loads again
flag at an in_sof
shadowed-register write and the core's load at    the core loads the values from before the write, UPDATE_DONE is
an in_sof                                         set, and the write then marks the set incomplete
W1C of UPDATE_DONE and the load acknowledge       UPDATE_DONE is set after that edge, and irq is high after it
                                                  if IRQ_ENABLE[5] is set
IRQ_ENABLE write and the load acknowledge         both registers take their new values at that edge, and irq
                                                  follows the new IRQ_ENABLE with UPDATE_DONE set
AXI read of IRQ_STATUS or UPDATE whose data are   the read returns the values from before the edge (UPDATE_DONE
taken at the edge of the load acknowledge         0, UPDATE 1), while irq rises at that edge if IRQ_ENABLE[5] is
                                                  set; the same holds for the other IRQ_STATUS bits and their
                                                  hardware sets
AW before W, W before AW, or both together        each is accepted; the write happens when both have arrived
in_sof during the search                          the search is aborted (SEARCH_ABORT) and the frame is not
                                                  accumulated
================================================  ===============================================================
