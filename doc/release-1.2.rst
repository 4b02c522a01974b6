Release 1.2
===========

Release 1.2 of Solapur-DBF is release 1.1's routed layout with register interface revision 2 made in
metal. Software that changes the settings has so far learned that the core took them only by polling
UPDATE. Revision 2 raises an interrupt on each load, UPDATE_DONE in IRQ_STATUS bit 5 with its enable,
and reads ID 0x44424602, so that software can tell the revisions apart (``doc/interface.rst``, section
Revisions). The change is an ECO on release 1.1's final database with 19 of its spare cells: no cell
was added, removed, moved or resized, and only the wires of 42 nets changed. It was signed off with its
own sign-off configuration, ``signoff/dbf_rev2.toml``, on commit 565ff4a: ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone, whose empty build folder was filled by ``make final
eco-final`` at commit b3ddb04 before it took 565ff4a, which changes no input of the layout, ran the
project's own checks and ended in SIGNOFF PASS with the release bars, 32 checks passed, among them 15
planted faults and the record (17 of 17 figures). The recorded run and the figures before and after
the change are in ``runs/09-revision2-eco.rst``.

What changed since release 1.1
------------------------------

* The RTL change is a patch to ``rtl/dbf_regs.sv`` (``eco/rtl.patch``). IRQ_STATUS and IRQ_ENABLE widen
  to six bits, bit 5 is set by the core's load acknowledge, a set wins over a clear as for the other
  bits, and ID reads 0x44424602. ``rtl/``, ``model/`` and ``tb/`` stay as release 1.1 has them, and make
  applies the patches in ``eco/`` to a copy in ``build/eco/src``. The testbench and the model come to
  revision 2 the same way (``eco/tb.patch``, ``eco/model.patch``), with the patched bench's cases written
  from the patched model into ``build/eco/cases``, and so does a proof of the output FIFO's pointers
  (``eco/formal.patch``).
* The reference netlist is the patched RTL through the same synthesis script and settings. Its
  registers differ from release 1.1's by exactly ``u_regs.irq_status[5]`` and ``u_regs.irq_enable[5]``,
  and the sign-off command proves the ECO layout equivalent to it.
* ``eco/revision2.tcl`` is the ECO. It starts only from release 1.1's final DEF, whose sum make checks
  first, finds registers, pins and the nets between them by query, and names seven nets that synthesis
  generated, whose functions ``make eco-nets`` proves in release 1.1's netlist. It wires two spare flops
  and 17 spare gates, each from the group nearest the register that it feeds, destroys the wires of the
  41 nets that the patch touches and routes them again incrementally.
* The two new flops are clocked from the nearest axi_clk leaf and stay out of the scan chains. They are
  the only flops that scan does not test. The chains are release 1.1's, and ``make eco-scan-shift``
  flushes all 16 of them.
* The interface document states revision 2 and the outcome wherever the load acknowledge meets a write,
  a read or a reset. It also states the load of the defaults that an in_sof takes while the AXI reset
  alone is held, which the text of revision 1 had missed.
* The hand-off SDCs move an output's hold budget by the early clock arrival at FF. The late arrival left
  1.2 ps between the hand-off and the project's constraints on the ECO layout. Release 1.1's SDCs in
  ``handoff/release-1.1`` are renewed with the correction, and its layout and sums are unchanged.
* ``make port-paths`` finishes all four sessions and stops one that runs past its limit, and ``make
  hold-buffers`` classifies the hold buffers by the end that each serves.

The ECO's own targets
---------------------

=================================  ======================  ======================  ================
target                             release 1.1             release 1.2             aim
=================================  ======================  ======================  ================
cells added, removed, moved,       .                       0, 0, 0, 0              0 each
resized
spare cells used                   .                       19: 2 SDFHx1, 2         spares only
                                                           NAND2x1, 6 NOR2x1, 4
                                                           INVx2, 5 AO22x1
spare groups used                  .                       22 (10), 13 (7), 12     nearest the logic
                                                           (1), 31 (1), at 0.6 to
                                                           29.0 um from the
                                                           register fed
spares left                        54 groups of 19         groups 12 and 31: 18,
                                                           13: 12, 22: 9, the
                                                           other 50: 19
nets rerouted                      .                       42
core_clk insertion, SS             293.3 ps                293.7 ps                330 ps
skew over core_clk flops, SS       30.5 ps                 30.6 ps                 80 ps
SRAM groups ahead of the mean, SS  28.5 to 39.4 ps         28.5 to 39.4 ps         25 to 45 ps
mean axi_clk against core_clk      -2.3 ps                 -1.8 ps                 within 15 ps
axi_clk insertion, SS              290.0 ps                290.8 ps                420 ps
touched paths, setup SS            +443.1 ps at worst      +367.2 ps at worst      above 0
touched paths, hold FF             +39.0 ps at worst       +46.9 ps at worst       above 0
coupling estimate, every end       +16.9 / +4.4 ps         +16.5 / +4.4 ps         0 or above
(setup SS / hold FF)
=================================  ======================  ======================  ================

Every limit of the lock holds, as the sign-off command shows below.

Results
-------

==============================  ==============================  ============================================
target                          specification                   release 1.2
==============================  ==============================  ============================================
core_clk at SS, 5% OCV          941 ps                          +63.4 ps setup, hold +6.1 ps at FF
scan shift at 100 MHz           hold met at every corner        +6.1 ps hold at FF
throughput                      2 pixels per cycle              2.0, also over two 4K frames
latency beyond two lines        20 cycles or fewer              11
grid search                     50 cycles per bin               42.86 at worst
outline                         2:1, 52% at start               345.60 x 172.80 um, 51.70%
cells                           about 66,000 at synthesis       66,140 at synthesis, 79,922 routed, as 1.1
port registers                  at the west and east edges      87, within 9.8 um of their pins
SLVT share                      32% of cells at most            17.2%
insertion delay, SS             core_clk 350 ps, axi_clk 420    293.7 ps and 290.8 ps
skew over core_clk flops        80 ps                           30.6 ps
SRAM clock lead                 20 to 50 ps                     28.5 to 39.4 ps
hold buffers                    under 10% of cell area          3.90%
static IR drop                  3% per rail                     0.87% at 99.3 mW
coupling estimate               not in the specification        +16.5 ps setup, +4.4 ps hold
mutants, coverage               85%, 90% lines and branches     29 of 30, control 18 of 20; 99.2% and 98.3%
sign-off                        SIGNOFF PASS                    SIGNOFF PASS, recorded; SIGNOFF PASS with the release bars, 32 checks
==============================  ==============================  ============================================

Paths through the SRAMs, the power and the IR drop rest on the SRAMs' typical view and are estimates.

What is closed
--------------

* Revision 2 is in the layout, equivalent to the resynthesized patched RTL, and the frozen check keeps
  the base layers, the placement, the pins and their order and the outline of release 1.1.
* The patched testbench tests every row of the revision table and every meeting that the interface
  document states, passes on the patched RTL and fails all 12 runs on release 1.1's RTL. Coverage,
  the sign-off command's mutants, 19 hand mutants of the new lines, the four-state power-up and eight
  proofs pass on the patched copy.
* Each finding of the release 1.1 review is answered: the synthesis warnings in the integration notes
  (section Synthesis warnings), the port-paths sessions, which finish and have a time limit, and the
  hold-buffer growth, whose cause was the flops' threshold voltage at the clock tree's repair, not the
  SRAM lead (``runs/09``). The planted fault ``grid_harmonic_without_margin`` ran under the sign-off
  command in this release's runs.
* The review of the ECO plan found five faults, all fixed in the interface document or the tests
  (``doc/design_review.rst``, E1 to E5).

What is open or estimated
-------------------------

* The two new flops are not on a scan chain, so scan does not test them or the logic that only they
  observe.
* Where the core's load falls on an axi_clk edge, the zero-delay simulation lets the register file see
  the acknowledge at that edge, while the timed layout sees it one edge later. The testbench accepts
  either outcome at that one edge and is exact on each side of it. The same holds for a shadowed
  write one axi_clk cycle before the acknowledge, which cancels the load or not depending on the phase.
* The tests of an in_sof during the AXI reset check the defaults that show within a short frame
  (3840 pixels a line, deringing on, bypass off), not the default height or the deblocking and search
  enables, and in one phase of axi_clk they check the acknowledge alone.
* The SRAM macros have a typical view only, so slack through an SRAM, the power and the IR drop are
  estimates, and so is the coupling estimate, which rests on the place-and-route tool's model.
* The scan simulation has no cell delays, and capture cycles are not simulated.
* Control mutants 91 and 99 still survive in the sign-off command's count (proofs in ``tb/formal/``
  show them equivalent, 99 under stated bounds), and so does mutant 20.
* The open timer puts the fast shift hold of ``in_data[7]`` 3.7 ps below the sign-off figure on the same
  wires; the cause was not looked into.
* The testbench's runs take about 40 s together, at the limit of the sign-off command's budget.

Views and sums
--------------

The small views are committed under ``handoff/`` (release 1.1's under ``handoff/release-1.1``) and
described in the integration notes. The LEF is unchanged from release 1.1. The large views are built
by ``make eco-handoff`` into ``build/eco/layout/handoff/``, and the sums of this release's build are:

::

    b5352cb3e1167f2077c8b0a65491d660d9e9902c9f2ab9d1cc9a66c820145ad4  dbf.gds
    a929d0d025a43633cce61eda03abdcb8e38c6b41edc6d6adb0aeccd5ede593b4  dbf.def
    30aba834bceae19e615c277050bd683e1d100da91e4d7f3129059f4c834c4216  dbf.v
    cbee8628835d190ee2890b72159fa4d22da56cd05cff3933f9f1b91e98f15913  dbf_slow.spef
    fd8dbd60612c294e8c69f080bb582a182679367f1bb6f1683f5075491e6141e0  dbf_fast.spef

The hash of the layout's committed inputs is
``5cfe6fdece68cd64351f946313f9f2eda44ffa7bc8c70b3b35c31353a4ab269c``, release 1.1's inputs with the
ECO script, the check of its named nets and release 1.1's DEF sum. The clean-clone build of the release run gave the same five sums, after rebuilding release 1.1's
final DEF and GDS to release 1.1's sums (8a24aafa..., b0043039...). The layout tools ran at
the 6 threads that ``tools/tools.mk`` sets.

How to rebuild
--------------

Release 1.2 was signed off on commit 565ff4a. Its ECO machinery (``eco/``, ``signoff/dbf_rev2.toml``
and the ``eco-*`` targets) works only on release 1.1's RTL, which no longer stands on the main line
since release 1.3 put revision 2 into ``rtl/``, so releases 1.1 and 1.2 are built from commit 8472cbe,
the last one that holds it. From a clean checkout of that commit, with the machine's ``signoff``
command and the tools that ``tools/README.rst`` lists::

    make signoff SIGNOFF_ARGS=--release

builds release 1.1's layout to its sums, the patched copy, the reference netlist and the ECO layout,
runs the project's own checks on them and writes release 1.2's hand-off views, then runs the sign-off
command with ``signoff/dbf_rev2.toml`` and the release bars. ``make final eco-final`` alone builds
both layouts. In a clean clone of 8472cbe with an empty build folder it gave release 1.1's DEF and GDS
(``8a24aafa...``, ``b0043039...``) and release 1.2's (``a929d0d0...``, ``b5352cb3...``) in 13
minutes (run 10). ``make signoff-1.1`` there signs off release 1.1 with ``signoff/dbf.toml`` against
the views in ``handoff/release-1.1``. Release 1.0 stays buildable from its own commit, 2043b55.
