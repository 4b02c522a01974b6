Run 09: register interface revision 2 by metal-only ECO, and release 1.2
========================================================================

Revision 2 of the register interface adds UPDATE_DONE (IRQ_STATUS bit 5, with its enable) and moves ID
to 0x44424602 (``doc/interface.rst``, section Revisions). Release 1.1 is signed off and its layout is
frozen, so we made the change on release 1.1's final database with its spare cells. The RTL, the
testbench and the model change as patches in ``eco/``, which make applies to a copy in
``build/eco/src``, while ``rtl/``, ``model/`` and ``tb/`` stay as release 1.1 has them, and ``make
final`` still rebuilds release 1.1's DEF and GDS to their sums (8a24aafa..., b0043039...).

The patch and its reference
---------------------------

``eco/rtl.patch`` widens IRQ_STATUS and IRQ_ENABLE of ``dbf_regs`` to six bits, sets bit 5 from the
core's load acknowledge ``load_done_held`` and changes the ID constant. The acknowledge lasts two core
cycles, so exactly one axi_clk edge takes it, as it already did for the pending flag of UPDATE. The
patched RTL through ``tools/synth.tcl`` with release 1.1's settings gives the reference netlist
(``build/eco/synth.v``, 66,493 cells), whose registers differ from release 1.1's by exactly the two new
flops (``make eco-registers``)::

    compare_registers: 14721 registers in build/dbf/synth.v, 14723 in build/eco/synth.v
      added    u_regs.irq_enable[5]$_SDFF_PP0_
      added    u_regs.irq_status[5]$_SDFF_PP0_
    compare_registers: PASS

The ECO
-------

No tool computes a functional patch, so ``eco/revision2.tcl`` wires it as a sequence of connections.
It finds the registers by their RTL names and the nets between them by query: the read mux's bit at
pin B2 of the AO32 in front of ``s_axi_rdata[0]``, ``[1]`` and ``[5]``, the OR over the enabled
interrupt bits at the inverter in front of ``irq``, and ``write_strb[0]`` behind its inverter. Seven
nets that synthesis named and that no register reaches directly are listed once at the top of the
script: the write decodes of IRQ_STATUS and IRQ_ENABLE, the read decodes of ID, IRQ_STATUS and
IRQ_ENABLE, and the AXI reset. The script stops if one is missing, and ``make eco-nets`` proves the
function of each over every value of the registers behind it in release 1.1's netlist (7 of 7, over up
to 13 inputs). Each gate is taken from the free spare nearest the register that it feeds:

==========================  =========  ====================  =====  ========
gate                        cell       spare                 group  distance
==========================  =========  ====================  =====  ========
``update_done`` (flop)      SDFHx1     spare_22_sdfhx1_1     22     3.2 um
``update_done_enable``      SDFHx1     spare_22_sdfhx1_2     22     10.8 um
(flop)
``status_write_n``          NAND2x1    spare_22_nand2x1_1    22     0.8 um
``update_done_clear``       NOR2x1     spare_22_nor2x1_1     22     1.2 um
``update_done_keep``        NOR2x1     spare_22_nor2x1_2     22     1.4 um
``load_done``               INVx2      spare_22_invx2_1      22     1.4 um
``update_done_next_n``      NOR2x1     spare_22_nor2x1_3     22     1.6 um
``update_done_reset``       NOR2x1     spare_13_nor2x1_3     13     28.1 um
``enable_next_n``           AO22x1     spare_22_ao22x1_2     22     0.6 um
``enable_reset``            NOR2x1     spare_31_nor2x1_1     31     29.0 um
``irq_update_n``            NAND2x1    spare_22_nand2x1_2    22     17.1 um
``irq_term``                AO22x1     spare_22_ao22x1_1     22     16.4 um
``read_status``             AO22x1     spare_13_ao22x1_1     13     12.9 um
``read_enable``             AO22x1     spare_13_ao22x1_2     13     13.4 um
``update_done_q``           INVx2      spare_13_invx2_3      13     14.7 um
``update_done_enable_q``    INVx2      spare_13_invx2_2      13     15.0 um
``read_data0_n``            INVx2      spare_13_invx2_1      13     19.8 um
``read_id_bit0``            NOR2x1     spare_13_nor2x1_2     13     19.2 um
``read_id_bit1``            AO22x1     spare_12_ao22x1_2     12     27.9 um
==========================  =========  ====================  =====  ========

The distance runs from the spare's centre to the centre of the register or gate that its logic feeds,
in x plus y. Group 22 stands beside the interrupt registers and group 13 beside the read data flops.
Group 22's three NOR2 cells went to the first three of the bit's chain, so the last two NOR2 gates came
from groups 13 and 31, 28 and 29 um away. By type, the ECO took 2 SDFHx1, 2 NAND2x1, 6 NOR2x1, 4 INVx2
and 5 AO22x1, and the constants of the AO22 gates come from their groups' tie cells. The groups keep
18 (12, 31), 12 (13) and 9 (22) of their 19 spares, and the other 50 groups are untouched
(``handoff/spares.txt`` marks the 19 used).

The new flops are clocked from the nearest axi_clk leaf, ``clknet_leaf_7_axi_clk``, which also clocks
the settings registers beside them. They stay out of the scan chains, with SE and SI on the group's
tie-low net, so the chains stay those of release 1.1, and the two flops are not tested by scan.

The script destroys the wires of the 41 nets that the patch touches (its own 19 nets, 14 of release
1.1 that gain or lose a pin, the clock leaf and the seven tie nets that the used spares leave), then
routes them again with the global router in incremental mode and the detailed router. The detailed
router met 7 violations in its first pass and none in the second, in 6 s, and the stage takes about
three minutes from reading the DEF to the GDS. The filler cells stay where release 1.1 placed them,
since no cell moved, and the GDS is merged from the new DEF as release 1.1's was.

The sign-off command's frozen check, with release 1.1's final DEF as its start, keeps the base layers,
the placement, the pins, their order and the outline, and holds every routing and cut layer except on
the nets that ``signoff/dbf_rev2.toml`` lists:

::

    PASS  frozen       24 of 24 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42

The 42nd net, ``_000308_``, was not touched by the script: detailed routing moved one of its vias at
(166.6, 68.3) um on M2 to M4 to make room beside ``irq_enable``. A first run listed only M1 to M7 under
``layers`` with no exception, and the check then failed with the 40 to 42 changes of each layer, which
showed that ``layers`` names the layers held rather than those that may change.

Checks on the ECO layout
------------------------

==============================  ===================================================================
check                           result
==============================  ===================================================================
equivalence with the reference  the sign-off command's equiv passed, 6 of 6, in 242 s on the first
                                ECO layout and again in the record run
make eco-nets                   7 of 7 named nets have the stated function
make eco-registers              the reference adds exactly the two new flops
make eco-check-targets          8 of 8 targets pass (below)
make eco-check-ports            87 port registers and 371 gates, the farthest 9.8 um from its pin
make eco-scan-shift             all 16 chains flush on the ECO netlist
make eco-spares                 54 groups, 1,026 cells, 19 used, every other spare on its ties
make eco-handoff                hand-off SDCs within 0.001 ps of the project's; the LEF equals
                                release 1.1's
make eco-fourstate              control outputs known for 400 core cycles after reset
make eco-proofs                 8 proofs pass, the output FIFO's pointers among them
make eco-model-test             50 model tests pass
make eco-bench-revision1        the patched testbench fails all 12 runs on release 1.1's RTL
make eco-mutants                19 of 19 hand mutants of the new lines killed
make eco-frame4k                two 3840x2160 frames against the model pass
==============================  ===================================================================

On release 1.1's RTL the patched testbench fails in every run on the new ID, and in the registers,
axi_reset and core_reset runs on UPDATE_DONE and IRQ_ENABLE[5] as well, for example::

    BENCH FAIL [lock] cycle 40 phase 0: ID reads 44424601 after power-up
    BENCH FAIL [registers] ... check 15: 054 reads 0000001f ... should be 0000003f
    BENCH FAIL [registers] ... check 19: 050 reads 00000001 ... should be 00000021
    eco-bench-revision1: 12 of 12 runs fail on release 1.1's RTL

The hand mutants (``tests/cases/eco_mutants``) invert, drop or widen each revision 2 line of
``dbf_regs``: the ID bits, the set, the clear and its strobe, the enable, the read back and irq over
bit 5. Each is killed by the registers, core_reset or axi_reset run.

The hand-off check first failed on the ECO layout by 1.209 ps (limit 1 ps) at the scan outputs in func
at FF. The hand-off SDC shares one reference register between SS and FF and moves each output's hold
budget by the gap between the two picks' arrivals at FF. It took the late arrival, where an output's
hold check reads the early one. The ECO moved the mean clock arrival by 0.36 ps, which chose another SS
pick whose early and late gaps differ by 1.2 ps. With the early arrival every port agrees within
0.001 ps, on the ECO layout and on release 1.1's, whose hand-off SDCs are renewed with it.

Timing of the touched paths
---------------------------

Sign-off slack at the ends that the ECO reaches (``make eco-paths``, release 1.1 from the record run of
run 08, release 1.2 from the record run below; shift differs from func only in the new flops' hold):

=============================================  ==================  ==================
end                                            setup SS func       hold FF func
                                               1.1 / 1.2 (ps)      1.1 / 1.2 (ps)
=============================================  ==================  ==================
``u_regs.irq`` D                               +563.0 / +452.3     +57.4 / +90.1
``s_axi_rdata[0]`` D                           +443.1 / +369.2     +67.1 / +67.1
``s_axi_rdata[1]`` D                           +491.3 / +367.2     +54.3 / +54.4
``s_axi_rdata[5]`` D                           +503.1 / +394.5     +66.7 / +66.7
``update_pending`` D (from load_done_held)     +686.7 / +657.1     +39.0 / +46.9
new IRQ_STATUS[5] flop D                       none / +600.0       none / +76.9 (shift +71.7)
new IRQ_ENABLE[5] flop D                       none / +638.9       none / +102.2
``irq`` output                                 +724.2 / +724.1     +54.3 / +54.3
=============================================  ==================  ==================

Every touched path keeps more than 360 ps of setup and 46 ps of hold. Ends that share a touched net
moved as well: the scan input of ``s_axi_rvalid``, fed from ``write_data[5]``, whose net now also runs
150 um to the interrupt registers, lost 131 ps of setup (+1,628 ps left) and gained 42.5 ps of hold,
and ``settings[56]`` and ``[58]`` lost 32 ps of setup (+664 ps left). The worst ends of the design
stand where they were, setup at SS +63.4 ps and hold at FF +6.1 ps.

Clock aims
----------

``make eco-clock-report`` on the ECO layout, against release 1.1:

=================================  ===================  ===================  ==============
figure                             release 1.1          release 1.2          aim
=================================  ===================  ===================  ==============
core_clk insertion, max, SS        293.3 ps             293.7 ps             330 ps
skew over core_clk flops, SS       30.5 ps              30.6 ps              80 ps
SRAM groups ahead of the mean, SS  28.5 to 39.4 ps      28.5 to 39.4 ps      25 to 45 ps
mean axi_clk against core_clk, SS  -2.3 ps              -1.8 ps              within 15 ps
axi_clk insertion, max, SS         290.0 ps             290.8 ps             420 ps
axi_clk flops                      387                  389
hold buffers                       5,793, 3.90%         5,793, 3.90%         10%
=================================  ===================  ===================  ==============

The two new flops sit on the axi_clk tree, whose leaf now carries two more clock pins. Every aim that
release 1.1 met still holds.

Coupling
--------

``make eco-coupling`` times the ECO layout with the place-and-route tool's coupling terms: setup at SS
in func +57.7 ps plain and +10.9 ps with coupling, hold at FF +6.1 and +4.4 ps in both modes, no end
below zero. ``make eco-coupling-estimate`` adds each end's coupling change to the record run's sign-off
slack:

==================  ===========  ===========  ==============================================
check               release 1.1  release 1.2  worst end in release 1.2
==================  ===========  ===========  ==============================================
setup, SS, func     +16.9 ps     +16.5 ps     ``core_rst_n`` into ``u_input.in_ready``
hold, FF, func      +4.4 ps      +4.4 ps      an SRAM write-data pin of line 1
hold, FF, shift     +4.4 ps      +4.4 ps      the same pin
==================  ===========  ===========  ==============================================

Every end stands at zero or above. These figures rest on the place-and-route tool's coupling model and
are estimates, outside the sign-off command's timing.

Hold buffers of releases 1.0 and 1.1
------------------------------------

Run 08 put most of release 1.1's 1,923 new hold buffers at the clock tree stage, "where the SRAMs now
lead by up to 39.4 ps". The SRAM lead at SS hardly moved (39.1 to 39.4 ps), so ``make hold-buffers``
now classifies each hold buffer by the end that it serves, following its output through buffers to
register, macro or port pins, and by the stage whose DEF first holds it. The stage counts equal the
repair logs' counts in both releases.

===============================  ===========  ===========  =======
end served                       release 1.0  release 1.1  change
===============================  ===========  ===========  =======
pixel ports                      49           200          +151
SRAM capture                     564          762          +198
scan hops                        2,058        3,361        +1,303
  within core_clk                1,237        2,499        +1,262
core_clk and axi_clk crossings   1,038        1,034        -4
other                            161          436          +275
total                            3,870        5,793        +1,923
===============================  ===========  ===========  =======

The explanation of run 08 was wrong. Most of the growth, 1,262 buffers, sits on scan hops inside
core_clk, 1,007 of them added by the repair after the clock tree, and SRAM capture grew by only 198,
mostly at routing, while it fell at the clock tree stage (366 to 342). The scan hops grew because the
flops were still LVT when the clock tree's repair ran. Synthesis maps every flop to LVT. In release
1.0, setup repair at placement started from 42 failing ends, resized 11,430 cells and left 13,425 of
the 14,683 flops RVT. In release 1.1 placement met setup, the same repair resized 14 cells, and 14,518
flops reached the tree in LVT. At FF an LVT SDFHx1 switches from clock to QN about 6 ps sooner than
an RVT one (26.8 against 33.3 ps falling), so a direct QN to SI hop between two clock leaves misses
the 5 ps hold margin more often: within release 1.0, 24.5% of the LVT-launched hops between leaves
got buffers against 13.8% of the RVT ones, and release 1.1 reached 26.5% of its 7,391 such hops. These
hops matter only in shift, yet the clock tree and routing repairs buffer them under the func
constraints. The rest of the growth is the 151 buffers beside the pixel input registers, which took
the place of release 1.0's long wire, and 275 on core logic and on AXI inputs in shift. The cause of
the SRAM growth at routing was not measured. The classification is structural, from the netlist, and a
buffer shared by ends of different kinds goes by the first class that fits. Release 1.2 adds no hold
buffer.

Port paths
----------

``make port-paths`` had run its fast shift session for four hours on release 1.1's layout. Sessions
of copies of the script showed that in fast shift the first path search that has ``-from`` or
``-through`` does not end, even with its ends named, and that after one search without them the same
searches take seconds. The script now starts with such a search, which also gives the worst path of
the session, bounds the input group to the 43 capture registers' data pins and the out_ready group to
the 1,029 register pins that it reaches, and the make rule stops a session after ``PORT_PATHS_LIMIT``
(900 s) and fails it; a limit of 30 s stopped a session with that message. We did not find why the
timer does not end. On release 1.1's layout the four sessions took 191 to 239 s, and on the ECO layout
(``make eco-port-paths``, two threads) they gave:

============================================  ==========  ==========  ==========  ==========
group (ps)                                    slow func   fast func   slow shift  fast shift
============================================  ==========  ==========  ==========  ==========
worst of the session                          +56.6       +6.1        +5387.9     +5.2
``in_data``, ``in_sof``, ``in_eol``,          +89.9       +20.5       +5766.0     +5.2
``in_valid``
``in_ready``                                  +153.0      +56.1       +5819.0     +71.5
``out_data``, ``out_sof``, ``out_eol``,       +333.9      +43.7       +5812.9     +59.0
``out_valid``
``out_ready``                                 +76.0       +37.4       +5565.1     +22.1
input port registers into the core            +163.8      +14.6       +9222.8     +14.6
core into the output port registers           +101.8      +34.8       +5616.4     +22.5
============================================  ==========  ==========  ==========  ==========

The open timer puts ``in_data[7]`` hold in fast shift at +5.2 ps, against +8.9 ps in the sign-off
tables on the same wires. We did not look into the gap between the two timers, and the sign-off
figure is the one of record.

Synthesis warnings
------------------

The integration notes (section Synthesis warnings) answer each class of warning in release 1.1's
synthesis log. The read of the output FIFO past entry 22 cannot happen, and a k-induction proof added
to the patched copy shows it (``tb/formal/output_fifo.sby`` from ``eco/formal.patch``; a planted fault
that lets the read pointer wrap one entry late fails it). The divided clock's races are settled by
where the crossing data are held, and the gate-level simulations of the sign-off command agree with
the RTL. The 200 barred clock gates are those that the RTL instantiates. Synthesis does time axi_clk,
on 387 registers, although the constraint's pin has another name after mapping. None of them needs a
change of release 1.1's netlist.

Record run
----------

``signoff run signoff/dbf_rev2.toml -j 12 --record`` ran on the build of commit 91b8004 (the ECO
layout and the renewed hand-off views) and took 57 minutes. Excerpt of its report (the other checks
passed as well)::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        15 of 15 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 539 s
    PASS  frozen       24 of 24 items passed, 830 s
    PASS  slack        36 of 36 items passed, 1380 s
    PASS  rtl          7 of 7 items passed, 2101 s
    PASS  gatesim      24 of 24 items passed, 2499 s
    PASS  mutants      2 of 2 items passed, 2797 s
    PASS  drc          3 of 3 items passed, 2851 s
    PASS  ir           2 of 2 items passed, 3142 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 245 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dbf_rev2: 31 passed; not applicable: antenna, levels, record

================================  ==================  ==================
figure                            release 1.1         release 1.2
================================  ==================  ==================
setup slack, SS                   +63.4 ps            +63.4 ps
hold slack, FF (func and shift)   +6.1 ps             +6.1 ps
hold slack, SS                    +13.6 ps            +13.6 ps
timed ends                        62,580              62,584
cells at synthesis                66,140              66,469 (reference)
cell area                         12,032 um2          12,032 um2
wire length                       675,090 um          675,775 um
power (estimate)                  99.25 mW            99.26 mW
static IR drop (estimate)         0.87%               0.87%
grid search, worst per bin        42.86 cycles        42.86 cycles
mutants, all and control          28 of 30, 18 of 20  29 of 30, 18 of 20
coverage, lines and branches      passed              99.2%, 98.3%
================================  ==================  ==================

The equivalence check proved all 14,529 registers' next states, clocks and resets of the ECO
layout equal to the reference netlist, and the RTL check those of 14,468, the rest on 64 random runs of
20,000 cycles without a difference. The gate-level simulations ran every run of the patched testbench
on the reference and on the final netlist from three random starts and from all ones. The survivors of
the mutation run are 20 (a write enable of an idle SRAM), 91 and 99, none in the new logic, and two
drawn mutants in ``dbf_regs`` were caught. The 13 planted faults include the five new ones (four for the ECO's
checks, one for the output FIFO proof) and ``grid_harmonic_without_margin``, which the sign-off command ran for the first time.
``runs/signoff.csv`` now holds this run's figures under ``dbf_rev2``, beside release 1.1's under
``dbf``.

Release run
-----------

A clean clone of commit b3ddb04, with ``../shared`` beside it and an empty build folder, ran ``make
final eco-final`` in 25 minutes: it rebuilt release 1.1's final DEF and GDS to release 1.1's sums
(8a24aafa..., b0043039...) and the ECO layout to the recorded build's bytes (DEF a929d0d0..., GDS
b5352cb3...). While that ran, the record run above finished and was committed. The clone then took
commit 565ff4a, which adds the record, the run records and documents and changes no input of the
layout, and ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=14``. Its make found the layouts
up to date, remade the patched copy, ran the project's own checks in 29 minutes and the sign-off
command in 73, and exited 0 after 103 minutes. Every own check passed: the seven named nets, the
reference's registers, check-targets 8 of 8, the port registers, scan shift through all 16 chains,
the four-state power-up, eight proofs, 50 model tests, the patched testbench failing all 12 runs on
release 1.1's RTL, 19 of 19 hand mutants killed, the hand-off SDCs within 0.001 ps with the five large
views equal to the committed sums, and two 4K frames. The sign-off command ended in::

    PASS  faults       15 of 15 items passed, 1268 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dbf_rev2: 32 passed; not applicable: antenna, levels

The release faults ``handoff_lef_cut`` and ``frame4k_wrong_expected`` ran among the 15 faults, and the
17 recorded figures equal those of ``runs/signoff.csv``. The release was thus built in one clean clone
with an empty build folder, but in two steps around the record commit, rather than by one ``make
signoff`` from the start.
