Release 1.4
===========

Release 1.4 of Solapur-DBF is a full layout of the RTL with register interface revision 2 (ID 0x44424602)
by release 1.1's flow, with the clock tree changes of release 1.3 and one repair in the grid search. It
replaces release 1.2 for integration. Release 1.3 went through a recorded sign-off run but was never
released, so this document covers every change since release 1.2. The block is not signed off: the
recorded sign-off run of the layout of commit ec6f81b ended in SIGNOFF OPEN, with every check passed but
the goal on the grid search, which small frames miss (``runs/11-release-1.4.rst``).
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 0dc53ea rebuilt the same layout and
views, passed the project's checks and every check of the sign-off command but that goal, and ended in
SIGNOFF FAIL, since the release bars fail an open item.

What changed since release 1.2
------------------------------

* Revision 2 of the register interface is in ``rtl/dbf_regs.sv`` rather than in a metal-only ECO, so the
  layout is made from the RTL again and release 1.2's ECO steps run only at commit 8472cbe.
* Every core_clk register that an axi_clk register reads is written only at core edges where axi_clk
  falls, so RTL simulation, netlist simulation and silicon take each crossing at the same edge
  (interface document, section Clock crossings; integration notes, section Synthesis warnings).
* The grid holds the search settings of the last accumulated frame through the search, an in_sof after
  a searched frame's last pair aborts its search in every cycle, and the lock takes a smaller pitch
  without the harmonic register. The review findings behind these changes, and the reset edges that
  the interface document now defines, are C1 to C6 in ``doc/design_review.rst``.
* A frame whose in_sof comes while the frame before is still being finished, right behind its last
  pair or cutting it short, now joins a batch of SEARCH_FRAMES above 1. It used to be dropped, and the
  batch then waited for one more frame (specification, section Histograms).
* The testbench's search figure divides by the bins of the frame that was searched. It used to count a
  frame below 160 x 90 as 160 x 90, which hid the miss on small frames.
* The clock tree gives a far SRAM gate a feed buffer from the root net and trims an SRAM branch with a
  faster delay buffer (``runs/10-release-1.3.rst``).
* The LEF moves 89 of the 235 pins along their edges against release 1.3, and more against release 1.2
  (integration notes, section Pins and layers). The outline, the layers, the straps and the keep-outs
  are those of release 1.1.

Results
-------

==============================  ==============================  ============================================
target                          specification                   release 1.4
==============================  ==============================  ============================================
core_clk at SS, 5% OCV          941 ps                          +16.0 ps setup, hold +7.4 ps at FF
scan shift at 100 MHz           hold met at every corner        +7.4 ps hold at FF
throughput                      2 pixels per cycle              2.0, also over two 4K frames
latency beyond two lines        20 cycles or fewer              11
grid search                     50 cycles per bin               24.3 at 3840 x 2160, missed on small
                                                                frames (227.58 at 16 x 8), open
outline                         2:1, 52% at start               345.60 x 172.80 um, 51.89%
cells                           about 66,000 at synthesis       66,760 at synthesis, 76,438 routed
port registers                  at the west and east edges      87, within 9.9 um of their pins
SLVT share                      32% of cells at most            10.8%
insertion delay, SS             core_clk 350 ps, axi_clk 420    281.0 ps and 286.3 ps
skew over core_clk flops        80 ps                           28.0 ps
SRAM clock lead                 20 to 50 ps                     28.3 to 43.7 ps
hold buffers                    under 10% of cell area          2.66%
static IR drop                  3% per rail                     0.94% at 98.65 mW
coupling estimate               not in the specification        -61.6 ps setup (28 ends), +5.1 ps hold
mutants, coverage               85%, 90% lines and branches     29 of 30, control 19 of 20; 99.2% and 98.5%
sign-off                        SIGNOFF PASS                    SIGNOFF OPEN, recorded, 29 checks passed
==============================  ==============================  ============================================

Paths through the SRAMs, the power and the IR drop rest on the SRAMs' typical view and are estimates, and
so is the coupling estimate, which comes from the place-and-route tool's coupling terms.

What is open
------------

* The grid search misses 50 cycles a bin on every frame below 168 bins, on frames of 16:9 below about 185
  bins and on narrow frames up to 235 bins, because 4,846 cycles of the search do not grow with the frame.
  Such a frame needs W + SEARCH_CYCLES + 267 idle cycles after its last pair (specification, section
  Search time), or each search is aborted and the grid never locks. The goal stands in
  ``signoff/pending``.
* With coupling, setup at SS in func is estimated at -61.6 ps at worst, 5 scan-input ends down to that
  figure and 23 data ends down to -9.0 ps. The sign-off command does not time coupling, and the item
  stands in ``signoff/pending``.
* Mutants 20 and 91 survive in the sign-off command's count. The project's proofs in ``tb/formal`` show
  that neither changes an output.

Views and sums
--------------

The views are in ``handoff/`` (integration notes, section Hand-off views). The large ones are given by
their sums, which two builds from committed files gave alike:

========================  ====================================================================
view                      SHA-256
========================  ====================================================================
``dbf.gds``               8b6193b6a6ce975936eee809c8a18244f76e87321915b4456df747000ed9ed07
``dbf.def``               32d1a6fb839c5566b95a8c71760f5bd59b97835eb4d78c027366b8017a554f0b
``dbf.v``                 c275ed64c6175525a81c2c3b614bfe56bf9b067e30131a41ab3e1cc52248a18c
``dbf_slow.spef``         93b0fb9b0cd97abffa209b9ed8c5fb80f1c17bbf91e531538c7df0eb8651acc4
``dbf_fast.spef``         0576081c8b8946c2a0184bd306b9d0ad0238d12d5e815702ed193f70338c8787
========================  ====================================================================

Building a release
------------------

``make final`` builds release 1.4's layout from main, and ``make handoff`` writes its views and compares
their sums with ``handoff/SHA256SUMS``. Earlier releases are built from the commits that the README names:
release 1.3 from b4cf16b, releases 1.1 and 1.2 from 8472cbe (``make final eco-final``) and release 1.0 from
2043b55.
