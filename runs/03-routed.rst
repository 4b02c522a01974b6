Run 03: clock tree, routing and GDS
===================================

Commit 854ddc4, ``make final`` with 8 threads: 7 minutes from RTL to the merged GDS, at most 3.3 GB. The same
commit built twice gave byte-identical final DEFs.

The clock tree is LVT BUFx12 with skew capped at 30 ps. The divider's clock input sits on the first tree net, and
each SRAM group's clock gate was moved up the tree or given delay buffers until its macros arrived about 35 ps
before the mean flop. Timing was repaired at both corners after the tree and again after global routing, with the
SDC sourced again once the clock tree was built.

The first tree run showed 217 ps of hold skew inside axi_clk. The timer traced core_clk through the bypass inputs
of the test multiplexer in front of axi_clk, so axi_clk had an early latency one divider shorter than its late one.
The func SDC now stops core_clk at those inputs once the clocks are propagated, and the false skew went away.

Slack (ps), TNS 0 at every point:

===============================  ==========  =========  ==========  =========
point                            slow setup  slow hold  fast setup  fast hold
===============================  ==========  =========  ==========  =========
after the tree                   +5.9        +12.3      +133        +5.5
global route, before repair      -14.4       +11.6      +165        +3.5
global route, after repair       +24.5       +20.7      +162        +7.7
final, filled and extracted      +27.6       +23.3      +174        +8.4
===============================  ==========  =========  ==========  =========

The router reported 0 violations, also after the hold repair of 201 buffers that followed global routing. Global
routing left 58 gcell edges over the adjusted capacity (75% of the tracks) by 61 tracks in all and none over the
physical track count. No signal wire lies on M8 or M9.

Clock report (``make clock-report``, extracted wires):

==============================================  ===============  ===============  ==========
figure                                          slow             fast             target
==============================================  ===============  ===============  ==========
core_clk insertion to flops and SRAMs, max      343.5 ps         209.4 ps         350 ps
axi_clk insertion to flops, max                 318.7 ps         269.1 ps         420 ps
skew over core_clk flops                        41.9 ps          36.2 ps          80 ps
port registers                                  301.7 to 341.9   174.8 to 207.5   in range
SRAM groups ahead of the mean flop              39.8 to 48.5 ps  17.3 to 31.4 ps  20 to 50
hold buffers, share of cell area                2.55%            .                under 10%
==============================================  ===============  ===============  ==========

The axi_clk row is wrong. The clock report then loaded both corners in one session, so axi_clk took the slow
delays up to its divider at the fast corner too and the two corners' figures were mixed. Run 05 times each corner
in its own session and reads 372.7 ps (slow) and 204.5 ps (fast) on the layout that follows the shift ECO, still
inside 420 ps. The mean axi_clk flop there trails the mean core_clk flop by 51 ps (slow) and 17 ps (fast), not by
the 82 ps given at the end of this record.

Hold repair added 3,648 buffers (296.8 um2). The SLVT share is 11.7% of 75,340 standard cells. Not done here: decap cells and metal fill (the platform has no
fill rules), and the SRAMs' GDS, which the kit lacks, so the macros stay black boxes in the GDS with their LEF pins.
At the fast corner axi_clk lands 82 ps after core_clk, and hold repair covers those crossings.
