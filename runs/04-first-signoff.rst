Run 04: first full sign-off run
===============================

The sign-off command ran in full (``signoff run signoff/dbf.toml -j 8``) on the routed layout of run 03, with the
testbench of commit fc00473, in both modes at the SS, TT and FF corners. It is the first run of the whole list, so
three items failed on configuration alone: the structure check wanted the always-OKAY AXI responses and the
undecoded byte address bits listed under ``[[allow]]``, and the bench check found rows of an old ``tb/pending``
under which nothing failed any more. Both are mended in the configuration (``[[allow]]`` entries with their reasons,
and no ``tb/pending``).

The verdict was SIGNOFF FAIL, with 23 checks passed and bench, mutants, structure, slack, clocks and record
failed::

    figures: ... die_area_um2=59720 core_area_um2=56771 cell_area_um2=11658 power_mw=97.733
             setup_slack_ns=0.032618 hold_slack_ns=-0.016968 ir_drop_pct=1.034 ...
    SIGNOFF FAIL dbf (not signed off): 23 passed; failed: bench, mutants, structure, slack, clocks, record


===========  ======  ===========================================================================================
check        result  lines from the report
===========  ======  ===========================================================================================
lock         PASS    2 of 2 items
size         PASS    2 of 2 items
design       PASS    14 of 14 items
structure    FAIL    constant outputs s_axi_bresp, s_axi_rresp and unread inputs s_axi_awaddr[1:0],
                     s_axi_araddr[1:0], now listed under ``[[allow]]``
crossings    PASS    2 of 2 items (shift mode only shifts scan chains and was not searched)
equiv        PASS    6 of 6 items, compared with scan_en = 0 and test_mode = 0
bench        FAIL    every run passed; four stale pending rows, since removed
coverage     PASS    3 of 3 items (90% of lines and branches)
lvs          PASS    7 of 7 items; the SRAMs are black boxes taken as their LEF pins
placement    PASS    4 of 4 items
electrical   PASS    13 of 13 items
parasitics   PASS    3 of 3 items
slack        FAIL    hold/shift/SS -9.98 ps, TT -12.7 ps, FF -17.0 ps: s_axi_araddr[9] to
                     u_regs.u_slave.read_word[7], 12 or 13 of 31,192 endpoints; func passes at every corner
corners      PASS    11 of 11 items
rtl          PASS    7 of 7 items; 329 of 45,712 compare points rest on 20,000 random cycles
grid         PASS    7 of 7 items
exceptions   PASS    3 of 3 items
constrained  PASS    19 of 19 items
clocks       FAIL    port_skew/func/SS/core_clk 236 ps (at most 47 ps): the divider flop u_clock_div.q, clocked
                     at the root on purpose, counts as a port register; now listed under ``[[timing.offset]]``
sdc          PASS    20 of 20 items
power        PASS    3 of 3 items
gatesim      PASS    24 of 24 items (the bench on the synthesized and the final netlist, from random starts)
macros       PASS    11 of 11 items
routing      PASS    6 of 6 items
ir           PASS    2 of 2 items, 1.03% (7.2 mV) static drop at 97.7 mW, of which 75.6 mW in the macros
drc          PASS    3 of 3 items
mutants      FAIL    24 of 30 caught (80%, bar 85%); control mutants pass; listed in signoff/pending
goals        PASS    2 of 2 items (pixels_per_cycle 2.0, latency_over_two_lines 11)
record       ERROR   runs/signoff.csv has no row yet; it needs a run with --record
levels       N/A     one flat level, so flat timing across a hierarchy does not apply
antenna      N/A     the kit has no antenna rules
===========  ======  ===========================================================================================

Causes and next steps:

* Hold in shift mode. The flow repairs hold with the func constraints only, and in shift the AXI inputs carry a
  4 ns budget with a minimum input delay of 0, so a few short paths from s_axi_araddr into the slave's read word
  miss by up to 17 ps. The fix is to repair hold with the shift constraints as well, or to add delay cells on those
  inputs by a scripted ECO on the routed database.
* Mutants stay below the bar (24 of 30 in CI) until directed tests kill the survivors.
* The next full run, after these fixes, is to be made with --record so that runs/signoff.csv holds its figures.
