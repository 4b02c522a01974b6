Runs
====

Every run that decided something has a record here. Figures come from the slow corner (SS, 0.63 V, 100 C) with
the func constraints, 5% OCV, the 10% macro derate and 28 ps of setup uncertainty. Clocks are ideal until the
clock tree is built. The SRAM timing rests on the macros' typical-only view, so every slack that crosses an SRAM
is an estimate.

====  ===============  =========  ===========  =========  ==========  ========  =====  ==================================
run   commit           stage      WNS (ps)     TNS (ns)   hold (ps)   overflow  DRC    area
====  ===============  =========  ===========  =========  ==========  ========  =====  ==================================
01    working copy     placement  -500         -58.2      not run     not run   not    64,227 cells, 9,473 um2 at synthesis
      before 21a5529                                                            run
02    f0b63e0          placement  +29          0.0        +6 (ideal)  not run   not    66,140 cells, 9,686 um2 at synthesis;
                                                                                run    71,214 cells placed, 11,149 um2
03    854ddc4          GDS        +27.6        0.0        +23.3 slow  none      0      75,340 cells, 11,655 um2; with
                                                          +8.4 fast   over             macros 31,548 um2, 56% of the core
                                                                      tracks
05    c15c966          sign-off   +32.6        0.0        +23.3 slow  none      0      75,823 cells, 11,695 um2; SIGNOFF
                                                          +3.4 fast                    PASS
                                                          (shift)
06    d23c226          release    +59.9        0.0        +17.0 slow  none      0      77,905 cells, 11,921 um2; SIGNOFF
                                                          +4.8 fast                    PASS with the release bars
                                                          (shift)
07    83d8b63          record     +59.9        0.0        +17.0 slow  none      0      the layout of run 06, rebuilt; SIGNOFF
                                                          +4.8 fast                    PASS recorded
                                                          (shift)
08    434eb34          record     +63.4        0.0        +13.6 slow  none      0      79,922 cells, 12,032 um2, port
                                                          +6.1 fast                    registers at their pins; SIGNOFF
                                                                                       PASS recorded
09    91b8004          record     +63.4        0.0        +13.6 slow  none      0      revision 2 by metal-only ECO on
                                                          +6.1 fast                    run 08's layout, 19 spares, 42
                                                                                       nets rerouted; SIGNOFF PASS
                                                                                       recorded (dbf_rev2)
09    565ff4a          release    +63.4        0.0        +13.6 slow  none      0      the same layout rebuilt in a clean
                                                          +6.1 fast                    clone; SIGNOFF PASS with the
                                                                                       release bars
10    37611c3          record     +34.7        0.0        +7.4 fast   none      0      77,527 cells, 11,931 um2; full
                                                                                       re-spin with revision 2; SIGNOFF
                                                                                       PASS recorded
11    dd8ea54          record     +16.0        0.0        +7.4 fast   none      0      76,438 cells, 11,823 um2; the
                                                                                       accumulation repair; SIGNOFF OPEN
                                                                                       recorded, the grid search goal
                                                                                       listed
11    0dc53ea          release    +16.0        0.0        +7.4 fast   none      0      the same layout rebuilt in a clean
                                                                                       clone; SIGNOFF FAIL with the
                                                                                       release bars on the listed goal
                                                                                       alone
====  ===============  =========  ===========  =========  ==========  ========  =====  ==================================

* ``01-trial-placement.rst``: first whole-design synthesis and placement; SIGMA_COLS, the Vt choice and the
  deringing sum follow from it.
* ``02-lvt-placement.rst``: LVT mapping and the repipelined filter meet 941 ps at placement.
* ``03-routed.rst``: clock tree, routing and GDS, with the clock report.
* ``04-first-signoff.rst``: the first full sign-off run on the routed layout.
* ``05-signoff-pass.rst``: hold repair in shift by ECO, the sharper testbench and the first passing sign-off run.
* ``06-closure.rst``: the clock tree at one corner, spare cells, the crosstalk repair and the release 1.0 run.
* ``07-record.rst``: the recorded sign-off run of the release layout, the tests for control mutants 91 and 98,
  and the coupling estimate with a trial of double spacing.
* ``08-port-registers.rst``: the pixel-stream port registers fixed at their pins, with the west pins moved
  below the histogram macros, the port timing and the coupling estimate before and after, and the recorded
  sign-off run of release 1.1.
* ``09-revision2-eco.rst``: register interface revision 2 as a metal-only ECO of release 1.1's layout, its
  checks, the timing of the touched paths, the hold buffers of releases 1.0 and 1.1 by the end they serve,
  the port-paths sessions, and the recorded and release sign-off runs of release 1.2.
* ``10-release-1.3.rst``: revision 2 in the RTL, the clock tree changes of the re-spin, the recorded
  sign-off run of release 1.3 and the open coupling estimate.
* ``11-release-1.4.rst``: the grid's accumulation of a frame without blanking, the search figure per bin
  of the searched frame and its miss on small frames, and the recorded sign-off run of release 1.4.
* ``12-search-edges.rst``: the grid search's length counted from the engine, and the directed testbench of the
  edges around a search and the histogram clears (no layout run).

``signoff.csv`` is written by the sign-off command (``signoff run signoff/NAME.toml --record``) and holds the main
figures against which later runs are compared: release 1.1's layout of run 08 under ``dbf``, and release 1.2's ECO
layout of run 09 under ``dbf_rev2``; the ``dbf`` rows now hold release 1.3's record of run 10. Each was written in one recorded run.
