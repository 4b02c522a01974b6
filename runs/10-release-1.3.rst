Run 10: release 1.3, revision 2 in the RTL and a full re-spin
=============================================================

Release 1.3 puts register interface revision 2 into ``rtl/``, writes every core_clk register that an
axi_clk register reads only at core edges where axi_clk falls (interface document, section Clock
crossings), removes the redundant lock clause with its register (specification, section Lock), and
lays the design out again with release 1.1's flow. The review findings of the change are C1 to C6 in
``doc/design_review.rst``.

Releases 1.1 and 1.2 from commit 8472cbe
----------------------------------------

A clean clone of 8472cbe with an empty build folder ran ``make final eco-final`` in 13 minutes and gave
release 1.1's DEF and GDS (8a24aafa..., b0043039...) and release 1.2's (a929d0d0..., b5352cb3...).

Synthesis
---------

===========================  ==================  ==================
figure                       release 1.2         release 1.3
===========================  ==================  ==================
cells at synthesis           66,493 (reference)  66,385
registers                    14,523              14,623
===========================  ==================  ==================

The 100 registers more are the crossing's 32 status flops with its owed flags, the twin of the divider
flop and the grid's 68 flops of held search settings, less the harmonic register.

Clock tree
----------

The first full build missed the SRAM lead of line 1: the final clock report put it 12.0 ps ahead of the
mean flop, and ``cts_branches.txt`` showed its gate +25.9 ps late with no tree buffer further up. Three
changes to ``flow/clocks.tcl`` were tried, each judged on the routed clock report at SS:

===========================================  ===============  ===========  ======  ==================
trial                                        core_clk mean    max          skew    SRAM leads
===========================================  ===============  ===========  ======  ==================
before (commit 8f058f5)                      292.9 ps         312.9 ps     37.4    12.0 to 38.3 ps
late gates moved onto the root net           332.0 ps         350.8 ps     29.5    50.9 to 90.3 ps
feed buffer from the root net, late band     292.8 ps         316.3 ps     43.0    22.0 to 36.3 ps
feed buffer, SLVT trim buffer (90cdd3b)      285.9 ps         299.6 ps     27.0    27.0 to 42.3 ps
===========================================  ===============  ===========  ======  ==================

Moving gates onto the root net hung their long wires on it and slowed every register by 54 ps. A
strong buffer beside the root buffer now drives a far gate's wire (line 1), and an SLVT BUFx2 of about
11 ps trims a branch that the LVT delay buffer of 18 ps would overshoot. The final build meets every
aim of release 1.1: axi_clk mean 284.2 ps against 285.9 ps, axi_clk at most 286.6 ps.

Layout of 90cdd3b
-----------------

Two builds of the same inputs gave the same DEF (35b78de8...) and GDS (0e598e73...).
``make check-targets`` passed 8 of 8, ``make check-ports`` put the 87 port registers within 9.7 um of
their pins, ``make scan-shift`` flushed all 16 chains (913 to 914 flops, 14,623 in all, every flop
of the netlist), ``make spares`` found the 54 groups, and ``make handoff`` matched the hand-off SDCs to
the project's within 0.001 ps. The LEF changed: 121 of the 235 pins moved along their edges
(integration notes, section Pins and layers). 77,527 standard cells against release 1.2's 79,922,
SLVT share 13.4%.

Hold buffers, by ``make hold-buffers``:

===============================  ===========  ===========
end served                       release 1.1  release 1.3
===============================  ===========  ===========
pixel ports                      200          194
SRAM capture                     762          727
scan hops                        3,361        2,478
core_clk and axi_clk crossings   1,034        1,041
other                            436          189
total                            5,793        4,629
===============================  ===========  ===========

Record run
----------

``signoff run signoff/dbf.toml -j 14 --record`` on the build of commit 37611c3 (layout of 90cdd3b, views
renewed in 890a397) ended in SIGNOFF PASS, 30 checks passed, among them bench 15 of 15, mutants (29 of
30, control 19 of 20, survivors 20 and 91, both proven equivalent in ``tb/formal``), equiv, gatesim 24
of 24, slack 36 of 36, drc, lvs, ir and the planted faults.

================================  ==================  ==================
figure                            release 1.2         release 1.3
================================  ==================  ==================
setup slack, SS                   +63.4 ps            +34.7 ps
hold slack, FF                    +6.1 ps             +7.4 ps
timed ends                        62,584              62,988
cell area                         12,032 um2          11,931 um2
wire length                       675,775 um          657,342 um
power (estimate)                  99.26 mW            99.31 mW
grid search, worst per bin        42.86 cycles        42.86 cycles
================================  ==================  ==================

Testbench
---------

The bench's simulation time (the sign-off command's ``rtl_simulation_s``) fell from 39.3 s to 19.95 s
in a partial run on this machine, then rose by about 7% in simulated cycles with the tests for
mutants 23, 32 and 109; the runs shortened are listed in commit ada8d11's message (workload,
small_search, hysteresis, lock), each keeping its checks.

Coupling, open
--------------

``make coupling-estimate`` on the record run's tables gave hold at FF +0.7 ps (func) and +3.7 ps
(shift), but setup at SS in func -120.1 ps, 559 ends below zero. The crosstalk stage left +16.2 ps
with coupling after its setup session, and the shift hold session that follows it cost 19.9 ps of
plain setup. A trial with a fourth session, setup at SS in func again last, left -2.4 ps at 4 ends with
coupling in ``make coupling``, and the shift hold with coupling fell to -3.7 ps at one end. It is not
in this release. The item stands in ``signoff/pending``.

Not run
-------

The release run with the release bars in a clean clone was not run, nor ``make timer-correlation``
on this layout, so the correlation figures of the integration notes are release 1.2's.
