Release 1.1
===========

Release 1.1 of Solapur-DBF is the flat ASAP7 layout built from commit 434eb34, with the RTL still
frozen at f0b63e0. It stands the pixel-stream port registers at their pins, as the specification's
floorplan has them. It was signed off on commit ef2c45d, which adds the renewed hand-off views and the
record of the figures (``runs/signoff.csv``) to 434eb34 and leaves the layout's inputs as they were.
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ef2c45d, with an empty build folder,
built the layout to the sums below, ran the project's own checks and ended in SIGNOFF PASS with the
release bars: 31 checks passed, among them the nine planted faults, the four goals and the record
(17 of 17 figures equal to ``runs/signoff.csv``). Every own check passed its test, but ``make
check-ports`` ended with an error after printing its PASS, since the script returned outside a
procedure, so ``make signoff`` exited 2. Commit b8783ba mends the script; run on the release build's final
DEF it passes and exits 0, and on the release 1.0 DEF it fails. The recorded run and the figures before and after the change are in
``runs/08-port-registers.rst``.

What changed since release 1.0
------------------------------

* The 43 input capture registers and the ``in_ready`` register stood 125 to 207 um from the west pins
  in release 1.0, and the 43 output registers 33 to 54 um from the east pins, because global placement
  took them towards their logic. The flow now finds them by a query of the netlist, fixes each in the
  row of its pin before global placement and keeps it there through every later stage. Every register,
  and every gate between it and its pin, stands within 9.8 um of the pin, against a limit of 20 um that
  the floorplan check holds in CI (``make check-floorplan``) and on the final layout (``make
  check-ports``).
* The 44 west pins moved down the west edge, below the histogram macros, from y 102.8 to 112.7 um to
  y 53.3 to 74.0 um, 0.48 um apart, since the channel beside those macros is taken by their own pins and
  capture flops. Every other pin stands where release 1.0 had it. The LEF and the pin table of the
  integration notes (``doc/integration.rst``) show the new places.
* The nets of ``test_mode`` and ``scan_en``, constant in both modes, are now repaired for slew, and the
  crosstalk stage repairs setup with coupling to 20 ps above zero.
* The clock report lists the pixel-stream port registers as a group of their own, and ``make
  port-paths`` and ``make port-slack`` report the port paths and the block model at its pixel pins.
* The hash of the layout's inputs covers only the files that the layout and the views are built from.
* The specification states the planned size that the first synthesis corrected, about 66,000 cells
  at synthesis with its breakdown, and ``bench_max_search_cycles_per_bin`` is a locked goal.

Results
-------

==============================  ==============================  ============================================
target                          specification                   release 1.1
==============================  ==============================  ============================================
core_clk at SS, 5% OCV          941 ps                          +63.4 ps setup, hold +6.1 ps at FF
scan shift at 100 MHz           hold met at every corner        +6.1 ps hold at FF
throughput                      2 pixels per cycle              2.0, also over two 4K frames
latency beyond two lines        20 cycles or fewer              11
grid search                     50 cycles per bin               42.86 at worst, 24.3 at 3840x2160
outline                         2:1, 52% at start               345.60 x 172.80 um, 51.70%
cells                           about 66,000 at synthesis       66,140 at synthesis, 79,922 routed
port registers                  at the west and east edges      87, within 9.8 um of their pins
SLVT share                      32% of cells at most            17.2%
insertion delay, SS             core_clk 350 ps, axi_clk 420    293.3 ps and 290.0 ps
skew over core_clk flops        80 ps                           30.5 ps
SRAM clock lead                 20 to 50 ps                     28.5 to 39.4 ps
hold buffers                    under 10% of cell area          3.90%
static IR drop                  3% per rail                     0.87% at 99.3 mW
coupling estimate               not in the specification        +16.9 ps setup, +4.4 ps hold
mutants, coverage               85%, 90% lines and branches     28 of 30, control 18 of 20; coverage passed
sign-off                        SIGNOFF PASS                    SIGNOFF PASS with the release bars
==============================  ==============================  ============================================

Paths through the SRAMs, the power and the IR drop rest on the SRAMs' typical view and are estimates.

What is closed
--------------

* The pixel-stream port registers stand at their pins, and the floorplan check fails if one is moved
  100 um inward (planted fault ``floorplan_port_register_inward``).
* The coupling estimate is at zero or above at every end: setup at SS +16.9 ps, hold at FF +4.4 ps in
  func and in shift (``make coupling-estimate`` on the record run).
* Every clock aim that release 1.0 met still holds, and the SRAM lead at FF, under 20 ps in release
  1.0 (15.3 ps), is now 22.5 to 27.1 ps.
* Function, layout and hand-off as in release 1.0: the testbench against the bit-exact model, two 4K
  frames, mutants, coverage, formal proofs, four-state power-up, equivalence of the placed netlist,
  timing in both modes at SS, TT and FF, electrical rules, DRC, LVS, IR drop, scan shift through all
  16 chains, spare cells, and hand-off SDCs within 1 ps of the project's constraints.

What is open or estimated
-------------------------

* The SRAM macros have a typical view only. Every slack through an SRAM, the power and the IR drop are
  estimates, and the Liberty models carry that view into the top.
* Coupling between wires is outside the sign-off command's timing; the estimate above rests on the
  place-and-route tool's coupling model.
* The scan simulation has no cell delays, and capture cycles are not simulated.
* Control mutants 91 and 99 survive in the sign-off command's count (18 of 20 caught). Proofs in
  ``tb/formal/`` show that mutant 91 changes no output, and, added after the release commit, that
  mutant 99 changes none from its power-up value of 1, under bounds stated in the props
  (``runs/08``).
* Control mutant 98's kill depends on the random sink: 4 of 100 seeds miss it (``runs/07``).
* The hold buffers grew from 3,870 to 5,793 cells (3.90% of the cell area, under the 10% limit).
* ``make port-paths`` did not finish its fast shift session on this layout (stopped after four hours,
  cause not found); the other three sessions and the sign-off tables give the port figures.

Views and sums
--------------

The small views are committed under ``handoff/`` and described in the integration notes. The large
views are built by ``make handoff`` into ``build/dbf/handoff/``, and the sums of this release's
build are:

::

    b00430394a5ca56d30c60bab01b2de5653d8aa16a7b96c192b1c7a1ee0ce889d  dbf.gds
    8a24aafade0309d85703d65a5f40373a85aaa9f3dd4e9cb269bfdbeafed35053  dbf.def
    6cf44215bd67b9f29c777c51fef3fc5c4e4ae5ea5733e73517c6a596ab1d6861  dbf.v
    3946e1b30e98db47029845498e537a10384192dd4605cfe1173555f49e2f75a8  dbf_slow.spef
    fca1c23ae603417b9f3e5d47f7def283f9c759b0ea1cc4d60bd470313e72a649  dbf_fast.spef

The hash of the layout's committed inputs that they belong to is
``591c494f69976dd02622f1e6214819fe8793721360a0f3965eef7d8260c97c78``. The clean-clone build of the release run gave the same five sums, and its final DEF was byte-identical to that of the recorded run. The sums were taken
with the layout tools at the 6 threads that ``tools/tools.mk`` sets (``NUM_CORES``), and a rebuild
should keep that count.

How to rebuild
--------------

From a clean checkout of commit ef2c45d, with the machine's ``signoff`` command and the tools
that ``tools/README.rst`` lists::

    make signoff SIGNOFF_ARGS=--release

builds the layout from the RTL, runs the project's own checks and writes the hand-off views, then runs
the sign-off command with the release bars. In the clean clone of the release run on 15 cores the layout took 15 minutes, the project's own checks 27 minutes, and the sign-off command with the release bars 89 minutes at 14 threads, its planted faults included. Commit 8472cbe, the last
with release 1.2's ECO machinery, also builds this layout to the same sums with ``make final`` and
signs it off with ``make signoff-1.1`` (release 1.2's notes). Release 1.0 stays buildable from its own commit,
2043b55, as ``doc/release-1.0.rst`` describes.
