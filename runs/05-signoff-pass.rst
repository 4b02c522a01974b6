Run 05: shift hold ECO and the first passing sign-off
=====================================================

Commit c15c966, whose layout inputs are unchanged since 3057817. ``make final`` with 6 threads took 5 minutes from
RTL to the merged GDS and gave a final DEF byte-identical to a separate build of the same inputs. The sign-off
command then ran in full with ``signoff run signoff/dbf.toml -j 8 --record`` in 73 minutes, in both modes at SS, TT
and FF, with an empty ``signoff/pending``::

    figures: ... synth_cells=66140 die_area_um2=59720 core_area_um2=56771 cell_area_um2=11695 power_mw=97.735
             period_ns=0.941 setup_slack_ns=0.032618 hold_slack_ns=0.003385 timed_endpoints=62580 exceptions=5
    SIGNOFF PASS dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record is not applicable in a run that writes ``runs/signoff.csv``, and the file from this run is committed. The
other items not applicable are the frozen list and the committed views (neither is used), antenna rules (the kit
has none), hierarchy levels (the block is flat) and planted faults (none are listed).

``make signoff`` was then run as one command on commit f53ef2d (8 threads, 81 minutes with the flow up to date).
It passed the project's own checks and the hand-off check, and the sign-off command gave the same figures, now with
the record check held to ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What changed since run 04
-------------------------

Hold in shift. The routing stage repairs hold with the func constraints, and in shift the AXI inputs count from the
core_clk mean arrival with a minimum input delay of 0, so the paths from ``s_axi_araddr`` into the slave's read
word missed by up to 17 ps at FF. A new stage, ``flow/eco.tcl``, reads the routed DEF with the shift constraints
alone, repairs hold on extracted wires and routes the change incrementally. The timer inferred a clock gating check
from the divider output into the test mux, 5 ns short in shift, although with test_mode at 1 the mux passes core_clk
alone. The stage drops that inferred check, which no buffer can mend and which would otherwise stand as a 5 ns miss
in the stage's report. The stage added 483 buffers, most of them on scan chain hops (247 scan inputs) and register
data inputs (129), and routed them with 0 violations. Func timing did not move.

Mutants. The testbench gained directed checks (search results of three small frames worked out from the
specification, a search right after an aborted one, short last lines and the axi_clk_out rate). 28 of 30 drawn
mutants are now caught. The two survivors are proved equivalent by ``make proofs`` (see below).

Clock report. It used to time both corners in one session, which mixed the corners' axi_clk latencies (318.7 ps
at SS in run 03). It now runs once per corner and agrees with the sign-off command's clock arrivals.

Results
-------

===========================================  =================  =================  ================
figure                                       run 04             run 05             limit
===========================================  =================  =================  ================
setup slack, func SS / TT / FF               +32.6 ps (SS)      +32.6 / +124.9 /   0
                                                                +168.8 ps
hold slack, func SS / TT / FF                +8.3 ps (FF)       +23.3 / +13.8 /    0
                                                                +8.3 ps
hold slack, shift SS / TT / FF               -10.0 / -12.7 /    +23.3 / +13.8 /    0
                                             -17.0 ps           +3.4 ps
standard cells, routed                       75,340             75,823
hold buffers, share of cell area             2.55%              2.85%              under 10%
SLVT share                                   11.7%              11.6%              32%
core_clk insertion, SS (max)                 343.5 ps           343.5 ps           350 ps
axi_clk insertion, SS (max)                  318.7 ps (wrong)   372.7 ps           420 ps
skew over core_clk flops, SS                 41.9 ps            41.9 ps            80 ps
SRAM groups ahead of the mean flop, SS       39.8 to 48.5 ps    39.8 to 48.5 ps    20 to 50 ps
port registers, spread against the mean      236 ps (divider)   22.8 ps            47 ps
mutants caught                               24 of 30           28 of 30           85%
lines / branches covered                     90% or more        99.2% / 98.3%      90%
static IR drop                               1.03%              1.03%              3%
power, typical                               97.7 mW            97.7 mW
===========================================  =================  =================  ================

The SRAMs have a typical view only, so every slack through an SRAM, the power (75.6 mW of it in the macros) and the
IR drop are estimates. The port-register figure of run 04 counted the divider flop, which is clocked at the root on
purpose and is now listed under ``[[timing.offset]]``.

Checks of the project's own, on the same layout:

* ``make check-targets``: 8 of 8 targets pass (SLVT 11.6%, hold buffers 2.85%, starting utilization 51.70%, outline
  2:1, insertion delays, skew, SRAM lead).
* ``make scan-shift``: 16 chains of 907 and 908 flops (14,521 in all) traced in the routed netlist, 1,848 shifts in
  simulation without cell delays, every bit at its chain length and inversion, PASS in 20 s.
* ``make proofs``: the extra-lines event of mutant 13 and the SRAM capture of mutant 20 equal the design's, proved
  by k-induction on the input stage and the line buffer, the latter under two rules of the line reader that are
  proved there; three proofs PASS in 12 s.
* ``make handoff``: Liberty and SPEF at each corner, LEF, netlist, SDC and GDS written and read back (233 ports each,
  die 345.60 x 172.80 um).

Open points
-----------

* The flow balances axi_clk against core_clk in a session with both corners loaded, which misreads axi_clk in the
  same way as the old clock report. The mean axi_clk flop trails the mean core_clk flop by 51 ps at SS (17 ps at
  FF) instead of being level with it. Every crossing has a full core period and meets timing, so this costs margin
  only.
* The shift ECO leaves the worst shift hold at +3.4 ps at FF, inside the 5 ps margin that the repair aimed at.
* The scan simulation checks connectivity with zero cell delays. Capture cycles and shift timing are left to the
  sign-off command's timing of the shift mode.
* The sign-off command's DRC ran on 126 of the die's 630 windows, which it draws at random.
* Control mutants 91, 98 and 99 survive (17 of 20 caught, at the bar of 85%).
