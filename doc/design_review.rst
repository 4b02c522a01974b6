Design review
=============

The plan was reviewed by reading it against the requirements before design work began. Each finding below is a
case that fails on the plan as first written, with its severity, the fix that is now in the specification, and the
test or run that covers it. A second reading of the plan added the findings S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An unscaled 8 px grid at 4K: with the score taken as peak over mean, pitches 8, 16 and 24 px score within
       0.3% of each other and "the larger pitch wins a tie" locks 24 px, so two grid lines in three go unfiltered.
       A 12 px grid also locked 24 px.
     - serious
     - Score is peak times n. Scanning from the smallest pitch, a larger pitch wins only by more than
       HARMONIC_MARGIN.
     - model tests of the harmonic rule; workload run (8, 12, 16 and 9.625 px grids lock their true pitch);
       ``make frame4k`` (a 9.625 x 9.375 px grid at 3840x2160 locks its pitch and phase)
   * - R2
     - The last pair of each line waited for the next line, about 500 cycles beyond two lines plus 20 at 4K120.
       A bench sending lines back to back hides it.
     - serious
     - Valid bits on every stage and two self-timed window steps after each in_eol, in the slots of the next
       line's first two pairs.
     - workload run, frames with gaps between and within lines, FIGURE latency_over_two_lines as the worst over
       every frame; two 3840x2160 frames with lines back to back in ``make frame4k``
   * - R3
     - The bucket scan cost n + 8 cycles per pitch whatever the frame: 45,965 cycles at 256x144 against 20,000,
       so every search was aborted on small frames.
     - serious
     - Read only the words the frame fills and scan eight buckets a cycle: 36 cycles per bin at 256x144 and 43 at
       160x90. Small frames still miss the budget (specification, Search time), an open item.
     - workload run (blanking of 50 cycles per bin, SEARCH_CYCLES held to the larger of 50 per bin and the
       testbench's coarse search length); small_search runs from 160x90 down to 16x8; two 3840x2160 frames in
       ``make frame4k`` (24.3 cycles per bin); the sign-off goal on the worst search of every run, divided by the
       searched frame's bins
   * - R4
     - SRAM clock 20 to 40 ps late: hold into 1,936 SRAM inputs needs 5 to 6 buffers a pin, about 780 um2, over
       the hold-buffer budget alone.
     - serious
     - SRAM clock pins arrive 20 to 50 ps before the mean flop arrival at the slow corner.
     - clock report of the routed layout (arrival per macro group against the mean flop); hold-buffer share
       after routing
   * - R5
     - Chroma at pair resolution: a grid line between pixels 7 and 8 needs C2 to C5, which neither output pair
       6 nor 8 held.
     - serious
     - Chroma window of pairs p-2 to p+2. The look-ahead grows to two pairs and the pipeline is capped at 16
       cycles.
     - workload and manual runs (chroma steps on column grid lines at several phases, compared pixel for
       pixel with the model)
   * - R6
     - A horizontal grid line between rows 7 and 8 was scored by the detector only a line after row 7 had left,
       so the p0 row was never corrected.
     - serious
     - The deblocker scores every boundary touching the output pair from the window itself.
     - workload and manual runs (row grid lines, both p0 and q0 rows compared with the model)
   * - R7
     - Without a reset the divider stays X in a four-state simulation; reset by core_rst_n it stops the SoC's AXI
       master; reset by s_axi_aresetn it can never leave reset.
     - serious
     - The divider runs through both resets and takes a known phase when core_rst_n is first sampled high.
       Power-up releases core_rst_n first and s_axi_aresetn four axi_clk cycles later.
     - four-state simulation of the power-up sequence; core_reset run with AXI traffic across the reset
   * - R8
     - A 1920-pair line ending at pair 1899 with the next line right behind it shifted every later line, and an
       early in_sof was accepted while 60 rows were still to be completed.
     - serious
     - in_ready falls while a line is padded or a frame completed, and two holding places keep the pairs taken as
       it falls. The drain outputs min(2, H) rows.
     - geometry run (short line followed at once by the next, long line, early in_sof with pairs in consecutive
       cycles, extra lines)
   * - R9
     - AXI and irq budgets counted from the mean register arrival, about 230 ps after the axi_clk_out pin, and the
       SoC's hold on about 70 AXI inputs went unchecked.
     - moderate
     - AXI and irq budgets count from the axi_clk_out pin, driven from a leaf of the axi_clk tree beside the AXI
       pins.
     - sign-off timing in func mode (port budgets and slack on the AXI ports)
   * - R10
     - Writing width, then height across an in_sof gave one 3840x1080 frame.
     - moderate
     - Width and height share FRAME_SIZE, and every setting is shadowed and loaded at the first in_sof after
       UPDATE.
     - registers run (writes across an in_sof without UPDATE keep the old settings)
   * - R11
     - 192 buckets of 31 to 36 bits with eight write ports came to about 55,000 cells on their own.
     - moderate
     - Bins scaled to 12 significant bits (22-bit buckets) in 24 rows of 8, so one word updates few columns.
     - cells per module at the first synthesis (runs/)
   * - S1
     - A clean picture scores alike at every pitch, so the smallest pitch wins, the still locks and is filtered on
       a grid that does not exist.
     - serious
     - A search is strong only when the winner's score is at least STRENGTH_RATIO times the scaled total, and
       only strong searches lock.
     - model test; hysteresis run (clean picture never locks)
   * - S2
     - A 16 px lock never moves to native 8 px content, and a grid that shifts by 4 px at the same pitch never
       moves the lock.
     - serious
     - The search scores the locked grid at its locked phase; a winner beats that score by HYST_MARGIN, or is a
       smaller pitch preferred by the harmonic rule.
     - hysteresis run (16 px to 8 px, and a 4 px phase shift)
   * - S3
     - A pending update loads half-written settings when software writes more registers before the in_sof.
     - serious
     - A write to any shadowed register cancels a pending load until UPDATE is set again.
     - registers run
   * - S4
     - After a core reset alone the core's loaded settings were undefined by the plan.
     - moderate
     - A core reset returns the loaded copies to the defaults and requests a reload at the next in_sof, which
       waits for UPDATE while writes are outstanding.
     - core_reset run
   * - S5
     - An early in_sof followed at once by another pair needs two holding places, but the input stage had one.
     - serious
     - The port register and the skid register both have enables.
     - geometry run (early in_sof with pairs in consecutive cycles)
   * - S6
     - For pitches of 6 1/8 to 6 7/8 px one column word updates three bucket columns; an engine built for two
       loses a bin in each word and locks 12.25 px instead of 6.125 px.
     - serious
     - The fold is exact for every pitch from 48 to 192 eighths.
     - model test of the fold at n = 49; small_search run (6.125 px grid)

Not changed
-----------

* The cell bar stays at twice the planned 50,000 cells, because synthesis settings alone move the count by half.
  The placed count is brought near 50,000 with SIGMA_COLS and recorded in runs/.
* Insertion delay and skew are measured by the project's own clock report against 350 ps, 420 ps and 80 ps,
  because the sign-off command counts one level's registers and not the SRAM clock pins.
* Column bins saturate at 16 bits when SEARCH_FRAMES is large, as the requirements specify.

Release 1.2: register interface revision 2
------------------------------------------

The ECO plan of release 1.2 was reviewed by reading the requirements, the revised register interface and the plan
(the RTL patch, the spare cells and groups, the nets that the ECO joins) and working concrete cases through it:
each meeting that the interface document names, each reset alone at the cycle of a load and one and two cycles
after it in both phases of axi_clk, the new flops in scan shift and their hold, the clock of a spare flop, and the
boolean function of every gate of the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan carried no testbench or model change. The patched copy's testbench still expected ID 0x44424601 and
       a W1C of 0x1F to clear IRQ_STATUS, which every load now leaves at 0x20, so the bench failed on the patched
       RTL and on every netlist, and no test reached the new logic.
     - serious
     - ``eco/tb.patch`` and ``eco/model.patch`` bring the bench and the model to revision 2, with directed tests of
       every row of the revision table and every meeting.
     - the testbench runs on the patched RTL; ``make eco-bench-revision1`` (the patched bench fails on revision 1);
       ``make eco-mutants``
   * - E2
     - An in_sof taken while s_axi_aresetn alone is low: the interface document said that the pixel stream keeps
       the settings already loaded, but the register file in reset holds a pending load of the defaults, so the
       core loads them (CTRL read 1011 in the core after such a frame, against 0 loaded before).
     - serious
     - The AXI reset row of the interface document states the load of the defaults, and that it sets no
       UPDATE_DONE. The RTL is unchanged, as in revision 1.
     - axi_reset run of the patched testbench
   * - E3
     - s_axi_aresetn released while a load acknowledge is high: the first edge after the reset sees it, so
       UPDATE_DONE is set and UPDATE reads 0, while the release row said that a load of the defaults is pending.
     - moderate
     - The release row states this outcome.
     - axi_reset run of the patched testbench
   * - E4
     - A W1C of UPDATE_DONE in the cycle of the acknowledge, with the bit clear before: the bit is set and irq rises,
       where the row said that the bit "stays" set and irq "stays" high.
     - minor
     - The row says that the bit is set after that edge, and irq is high after it when enabled.
     - registers run of the patched testbench
   * - E5
     - An AXI read of IRQ_STATUS or UPDATE whose data are taken at the edge of the acknowledge had no stated outcome.
     - minor
     - A row of the concurrent requests: the read returns the values from before the edge, and irq rises at it.
     - registers run of the patched testbench

The cases that showed no fault: the ID change touches bits 0 and 1 only, and the gates give them at address 0 and
leave the other 1,023 read addresses as they were; a load in the same axi_clk cycle as a cancelling write, with the
core edge in mid-cycle and on the landing edge; the set winning over a W1C; an IRQ_ENABLE write in the cycle of the
acknowledge; a core reset at the load and one and two cycles after it in both phases; an AXI reset while the
acknowledge is high; the reload after each reset and after a cancelled load; the new flops in shift, whose outputs
reach no scan input, scan enable or clock pin, and their known value after reset; their clock, a rising-edge leaf of
the axi_clk tree that carries core_clk in test mode; and each of the 19 gates against the patched RTL, with the seven
named nets and the nets found by query. Hold of the new paths is left to sign-off, since the ECO adds no hold cells.

Release 1.3: clock crossings and the lock rule
----------------------------------------------

Release 1.3 changes the microarchitecture in two places: every core_clk register that an axi_clk register reads is
now written only at core edges where axi_clk falls, and the lock rule loses the score test of its smaller-pitch
clause. The change was reviewed by reading the requirements, the interface document and the planned RTL, and by
working concrete cases through them in simulation with directed benches: each crossing at both axi_clk phases, each
reset alone in mid-traffic, an access in the first cycle after each reset, and the lock rule at the pitch limits.
The first trial layout of the change and the proofs of the lock rule added C5 and C2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Two frames back to back, with FRAME_SIZE and UPDATE written during the first: the second frame's load came
       in the cycle in which the first frame's last scores were written, so nothing aborted, and the engine
       searched the first frame's histograms with the second frame's size (16x8 for a 64x32 frame) and range, and
       set SEARCH_DONE.
     - serious
     - The grid holds the search settings of the last accumulated frame, and an in_sof taken after a searched
       frame's last pair aborts its search in every cycle up to its end (specification, sections Histograms and
       Search time).
     - lock run (back-to-back frames at several spacings, then a frame searched with its own settings); assertions
       ``a_search_settings_held`` and ``a_no_late_start`` in ``dbf_grid``
   * - C2
     - An in_sof in the cycle in which the search starts: the grid was already in SEARCH but the engine not yet
       busy, so the abort was dropped, the search ran to SEARCH_DONE and the lock moved (a grid-level bench locked
       pitch 160, the next frame's range, where the frame gave 48).
     - moderate
     - The engine takes an abort in its start cycle.
     - assertion ``a_abort_taken``, which fires on the previous RTL in that bench; lock run
   * - C3
     - A reset whose first edge meets a transfer: the pixel pair or AXI write presented with the ready high at that
       edge completes its handshake and is dropped (the write gets no response), while the interface document said
       that no port takes a transfer while the logic behind it is in reset.
     - moderate
     - The interface document defines the reset from the first edge that samples it low (r, R), states what
       happens to a transfer there, and why the readies are not gated by the reset input: a path from
       s_axi_aresetn to the AXI readies would have to fit 753 ps in and 753 ps out into an 1882 ps cycle.
     - core_reset and axi_reset runs (first-edge tests)
   * - C4
     - An in_sof taken just before the AXI reset's first edge R: the core loads at R with the registers as they
       were before the reset, and the acknowledge is dropped, where the document said that an in_sof during the
       AXI reset loads the defaults.
     - minor
     - The document names R: a load at R or earlier reads the registers from before R and sets nothing, the load
       of the defaults stays pending, and a load after R takes the defaults.
     - axi_reset run (loads at R-2 to R+2, both phases)
   * - C5
     - The crossing registers first took their enable from the divider flop, which the layout clocks from the root
       of the tree ahead of the core's flops: the trial layout missed hold by 97 ps at global routing after 2,236
       hold buffers.
     - serious
     - A twin of the divider flop on the core tree gives the phase, held equal to the divider by assertions.
     - assertions ``a_twin_set`` and ``a_twin_kept`` (a twin started at 1 fires them); layout and sign-off of
       run 10
   * - C6
     - The harmonic clause of the lock rule was shown redundant only under stated bounds (run 08), and mutant 99
       survived on it. No case was found in which it decides, at the pitch limits, with the lock outside the
       range, with HARMONIC_MARGIN 0 and 15, at ties and with settings changed around a search.
     - minor
     - The clause and its register are removed. Proofs without bounds show that the winner rule gives the
       inequality for every strong smaller-pitch winner, with the settings' stillness, the frame clamps and the
       window range proven too.
     - ``make proofs`` (``grid_harmonic``, ``grid_harmonic_row``, ``grid_harmonic_product``,
       ``search_settings``); planted fault ``grid_harmonic_without_margin``

The cases that showed no fault: every event, the geometry events among them, the load acknowledge and the UPDATE
clear at both axi_clk phases, checked edge by edge against the interface document's table over 15,923 AXI edges; a
core reset at a pending acknowledge and one to three cycles after it, in both phases and for resets of one and two
cycles; status reads, whose RVALID at A+2 returns the fields as they stood after A; the stretched low phase at the
release of core_rst_n; an AXI reset released with a load at T0-2 or T0-1; an access in the first axi_clk cycle
after each reset; and an aborted search, which is flushed before it commits.
