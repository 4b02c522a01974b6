Run 08: pixel-stream port registers at their pins, and release 1.1
==================================================================

The specification stands the input port registers at the west edge and the output port registers at
the east edge, and its west budget of about 300 ps outside the block assumes a register at the pin.
In release 1.0 global placement was free to move these flops, and it took them towards their logic.
The floorplan check, run on the release 1.0 DEF with its new port test, fails on 284 cells:

::

    FAIL  ports          u_input.port_data\[0\]$_DFFE_PP_ 207.0 um from in_data[0]; _119056_ 206.2 um
                         from in_data[0]; hold3207 206.6 um from in_data[0]; load_slew6957 116.6 um
                         from in_data[0]; u_input.port_data\[10\]$_DFFE_PP_ 204.9 um from in_data[10]
                         and 279 more

Every ``in_data`` bit therefore crossed the west half of the die through buffers before it was
registered, and that wire carried the coupling that run 07 estimated at -4.1 ps setup and -1.7 ps
hold. The RTL is unchanged (f0b63e0).

Cause and fix
-------------

The registers are found by a query of the netlist (``pixel_port_registers`` in ``flow/common.tcl``):
the one flop in the cone behind each pixel input and ahead of each pixel output. That gives 43 input
capture registers (``u_input.port_data``, ``port_sof``, ``port_eol``, ``port_valid``) and 44 output
registers (``u_input.in_ready`` and ``u_output.out_*``). ``out_ready`` reaches 966 flops of the
output FIFO within six levels of logic and has no register of its own, so its paths are timed but not
placed.

The west channel beside the histogram macros already holds the pins and capture flops of that macro's
256 data bits, so the 44 west pins move down the west edge into the open strip below the histogram
macros, 0.48 um apart from y 74.0 to 53.3 um. They are placed after every other pin, which keeps the
rest where release 1.0 had them (the floorplan DEF differs in exactly those 44 pins). The east pins
stay at y 78.0 to 100.4 um beside the open east strip.

Before global placement each register is fixed in the row nearest its pin, 3 um inside the core edge.
A first try left them free after global placement, and setup repair at placement then moved the
``in_ready`` register 34 um towards its logic (the check caught it at 43.7 um). They now stay fixed
and are freed only for legalizing (``legalize``), which moves a resized register a site or two. A try
with ``dont_touch`` instead failed at once, since scan stitching and hold repair must reconnect the
registers' pins.

The rebuilt layout then failed the sign-off command's ``electrical`` check in a run with ``--only
slack,clocks,electrical``: 13 pins over the 0.32 ns slew limit at SS, worst ``rebuffer1087/A`` at
0.365 ns, all on the ``test_mode`` net. ``test_mode`` and ``scan_en`` are constant in both modes, so
the place-and-route tool's timer puts no slew on their nets and its repair passes them over; with the
case analysis removed in a scratch session the tool listed the same 13 pins. Release 1.0 met that
limit there by 1.3 ps. The repair on global routes now frees both inputs for design repair alone.

``make coupling`` on that layout found one end 21.0 ps below zero with coupling, a func-mode scan hop
from ``scan_in[11]`` through two INVx1 driving 37 and 41 um of wire, where the crosstalk stage had
left +3.1 ps. The hold rounds after the setup round reroute neighbours, so setup repair with coupling
now aims at 20 ps (``XTALK_SETUP_MARGIN``). Both changes went into one rebuild (commit 434eb34),
whose placement is byte-identical to that of the layout before them.

Port registers and clock
------------------------

On the final layout (``make check-ports``)::

    PASS  ports          87 port registers and 371 gates between them and their pins, the farthest
                         9.8 um from its pin, within 20 um

Clock aims at SS, ``make clock-report``:

=================================  ====================  ====================  ==========
figure                             release 1.0           release 1.1           aim
=================================  ====================  ====================  ==========
core_clk insertion, max            308.1 ps              293.3 ps              330 ps
skew over core_clk flops           35.8 ps               30.5 ps               80 ps
SRAM groups ahead of the mean      25.7 to 39.1 ps       28.5 to 39.4 ps       25 to 45 ps
mean axi_clk against core_clk      -1.2 ps               -2.3 ps               within 15
                                                                               ps
axi_clk insertion, max             300.4 ps              290.0 ps              420 ps
pixel port registers, SS           282.0 / 297.2 /       278.1 / 283.7 /
                                   301.0 ps              289.8 ps
pixel port registers, FF           192.3 / 206.6 /       186.9 / 190.1 /
                                   208.5 ps              193.7 ps
SRAM lead at FF                    15.3 to 33.9 ps       22.5 to 27.1 ps
hold buffers                       3,870, 2.62%          5,793, 3.90%          10%
=================================  ====================  ====================  ==========

The release 1.0 pixel group was taken by the new clock report on the release 1.0 DEF. The clock
report's older count of "port registers 2091" held every register on a path from or to a port, the
reset, AXI and test inputs included; it is now "on port paths" (2,087 on the new layout), and the
pixel registers have a row of their own. The hold buffers grew by 1,923: 150 of them stand between
the pixel pins and their registers (47 before, 197 now), and most of the rest came at the clock tree
stage (3,122 against 1,897), where the SRAMs now lead by up to 39.4 ps. That last cause is wrong:
``runs/09-revision2-eco.rst`` classifies the buffers by the end they serve and finds most of the
growth on scan hops between LVT flops.

Port timing
-----------

Sign-off slack of the port paths (``make port-slack`` on the sign-off runs' timing tables; release 1.0
from the record run of run 07, release 1.1 from the record run below):

==========================================  ===============  ===============  ===============  ===============
group                                       setup SS func    hold FF func     setup SS shift   hold FF shift
==========================================  ===============  ===============  ===============  ===============
``in_data``, ``in_sof``, ``in_eol``,        +78.5 /          +8.4 /           +5743.7 /        +8.3 /
``in_valid`` (1.0 / 1.1)                    +96.6 ps         +8.8 ps          +5767.7 ps       +8.9 ps
``in_ready``                                +145.0 /         +71.3 /          +5821.8 /        +71.4 /
                                            +146.3 ps        +67.8 ps         +5817.3 ps       +67.8 ps
``out_data``, ``out_sof``, ``out_eol``,     +221.9 /         +82.8 /          +5711.7 /        +82.9 /
``out_valid``                               +327.2 ps        +55.4 ps         +5811.2 ps       +55.4 ps
``out_ready``                               +106.4 /         +5.0 /           +5584.6 /        +4.8 /
                                            +82.7 ps         +25.8 ps         +5566.8 ps       +25.8 ps
==========================================  ===============  ===============  ===============  ===============

The worst input end moved from ``in_data[19]`` to ``in_data[1]`` for setup and from ``in_data[11]``
to ``in_data[7]`` for hold. ``out_ready`` lost 23.7 ps of setup at SS: it now reaches the output
FIFO's ``stored`` count through the logic that placement moved towards the east pins, and it gained
20.8 ps of hold.

Worst paths of the groups inside the block, from the open timer on the clock report's wires
(``make port-paths``, setup at SS and hold at FF in func):

=========================================  ===================  ===================
group                                      release 1.0          release 1.1
=========================================  ===================  ===================
input port registers into the core         +232.6 / +15.3 ps    +163.8 / +14.6 ps
core into the output port registers        +113.6 / +5.8 ps     +101.8 / +34.8 ps
hold buffers between pins and registers    47                   197
=========================================  ===================  ===================

The fast shift session of ``make port-paths`` on the new layout never finished: it wrote its report
header and was stopped after four hours in its path searches, so the release 1.1 hold figures of these
groups in shift rest on the sign-off tables above alone. The cause was not found; the same session on
the release 1.0 layout finished in minutes.

The setup slack of ``in_data`` hardly moves: the budget counts from the mean clock arrival with a
``-min`` of 0, so the data path from the pin must still carry the hold margin that the long wire
used to give, now as hold buffers beside the register. The block model's checks follow the short
path (``handoff/dbf_slow.lib`` and ``dbf_fast.lib``):

=====================================  ======================  ======================
arc                                    release 1.0             release 1.1
=====================================  ======================  ======================
in_data[19] hold_rising, SS            150.7 to 216.0 ps       131.4 to 197.1 ps
in_data[19] setup_rising, SS           -124.2 to -56.5 ps      -121.5 to -46.5 ps
in_data[19] hold_rising, FF            121.4 to 163.2 ps       102.5 to 147.6 ps
in_data[19] setup_rising, FF           -107.8 to -64.0 ps      -96.5 to -49.8 ps
out_data[0] clock to output, SS        439.1 to 793.5 ps       369.4 to 555.1 ps
out_data[0] clock to output, FF        272.5 to 424.9 ps       233.6 to 328.1 ps
=====================================  ======================  ======================

Coupling
--------

``make coupling`` on the new layout, with the place-and-route tool's coupling terms, puts setup at
SS in func at +57.8 ps plain and +11.3 ps with coupling, and hold at FF at +6.1 and +4.4 ps in both
modes, with no end below zero. ``make coupling-estimate`` then adds the coupling change at each end to
the record run's sign-off slack:

==================  ===========  ===========  ==========================================
check               release 1.0  release 1.1  worst end in release 1.1
==================  ===========  ===========  ==========================================
setup, SS, func     -4.1 ps      +16.9 ps     ``core_rst_n`` into ``u_input.in_ready``
hold, FF, func      -1.6 ps      +4.4 ps      an SRAM write-data pin of line 1
hold, FF, shift     -1.7 ps      +4.4 ps      the same pin
==================  ===========  ===========  ==========================================

Every end stands at zero or above in both modes. The ``in_data`` ends, which carried every miss of
release 1.0, now lie at +4.6 ps or more with coupling. These figures rest on the place-and-route tool's
coupling model and stay estimates, outside the sign-off command's timing.

Record run
----------

``signoff run signoff/dbf.toml -j 14 --record`` ran on the build of commit d70e368 (the layout of
434eb34, with the renewed hand-off views) and took 81 minutes. Excerpt of its report (the other 20
checks passed as well)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        15 of 15 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 1070 s
    PASS  placement    4 of 4 items passed, 1232 s
    PASS  electrical   13 of 13 items passed, 2637 s
    PASS  slack        36 of 36 items passed, 2656 s
    PASS  drc          3 of 3 items passed, 3751 s
    PASS  ir           2 of 2 items passed, 4656 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 194 s
            note: 2 faults are planted only at a release
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, record

================================  ==================  ==================
figure                            release 1.0         release 1.1
================================  ==================  ==================
setup slack, SS                   +59.9 ps            +63.4 ps
hold slack, FF (func and shift)   +4.8 ps             +6.1 ps
hold slack, SS                    +17.0 ps            +13.6 ps
cells in the final layout         77,905              79,922
cell area                         11,921 um2          12,032 um2
wire length                       659,658 um          675,090 um
power (estimate)                  98.27 mW            99.25 mW
static IR drop (estimate)         0.93%               0.87%
SLVT share                        18.7%               17.2%
grid search, worst per bin        not a goal          42.86 cycles
================================  ==================  ==================

The goal ``bench_max_search_cycles_per_bin`` (at most 50) passed at 42.86 cycles. The mutation run
left the same survivors as run 07 (28 of 30, control 18 of 20), so mutants 91 and 99 still survive
in the sign-off command's count. The planted fault of the new port test passed among the seven.
``runs/signoff.csv`` now holds this run's figures.

Mutant 99
---------

Mutant 99 cuts the load of ``harmonic_ok`` (``rtl/dbf_grid_search.sv:592``), so the register keeps
its power-up value. After the record run, ``tb/formal/grid_harmonic.sby`` with its row and product
companions proves by k-induction at depth 3 that the design loads 1 into ``harmonic_ok`` before its
only read at FINISH_STORE. A mutant that powers up at 1 therefore gives the same outputs, and from 0
it does not, so the sign-off command, whose own equivalence proof starts from zeros, still counts it
as a survivor. The 55 checks are split over three files, each assuming the other groups as they held
one cycle earlier, since a single query had not finished after 40 minutes; depth 2 fails. The proof
rests on stated bounds, argued in the props file and not proved: the settings hold still while a
search is busy, the frame size lies within the clamps of ``dbf_core_settings``, the cut bucket
array's 8-bucket windows stay below 2^24, and the engine clock is taken as running, as in the proof
of mutant 91. The planted fault ``grid_harmonic_without_margin`` drops the margin from the harmonic
comparison, and ``grid_harmonic`` then fails its induction with ``harmonic_ok`` at 0 at FINISH_STORE.
``make proofs`` runs all seven proofs in 2 min 34 s. The fault was run by hand, not yet by the
sign-off command, whose runs above started before it was added.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=14`` ran in a clean clone of ef2c45d with an empty
build folder and took 129 minutes: the layout 15, the project's own checks 27 and the sign-off command
89. The final DEF and GDS have the sums of the record build, and the hand-off check found the five
large views equal to the committed sums. Every own check passed (check-targets 8 of 8, scan shift, the
four-state power-up, the four proofs of the time, equivalence of the placed netlist, the hand-off SDCs
within 0.864 ps, two 4K frames), and the sign-off command ended in::

    PASS  faults       9 of 9 items passed, 1443 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dbf: 31 passed; not applicable: frozen, antenna, levels

``make check-ports`` printed its PASS and then failed on a ``return`` outside a procedure, so ``make
signoff`` exited 2. Commit b8783ba mends the script; on the release build's final DEF it now exits 0.
