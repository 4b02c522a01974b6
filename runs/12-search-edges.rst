Run 12: the search length and the edges around it
=================================================

This run changes no RTL and no layout. The specification gave a planned search length that integrators could
not size their blanking by, and several edges of the interface were not written down. We read the engine's
sequencer in ``dbf_grid_search`` and counted its cycles per state: the scaling pass reads every word once,
each pitch folds every word once more (twice for column pitches below 64, whose words are split) and scans
the buckets in ceil(n/8) + 1 cycles, and the two axis evaluations with the commit add 80 cycles. Over the
full range that is 162 ceil(W/8) + 146 ceil(H/5) + 4,846 cycles. The planned length in the specification
left out the split passes and the fixed 80 cycles, and it was above the real length on small frames and
below it at 4K (139,948 against 145,678).

Every search of the testbench runs in the record run of release 1.4 and of its ``make frame4k`` (run 11) fits
the formula, 19 distinct figures over 13 frame sizes and 8 pitch ranges, among them:

==============  ===========  =============
frame           range        SEARCH_CYCLES
==============  ===========  =============
3840 x 2160     48 to 192    145,678
160 x 90        48 to 192    10,714
16 x 8          48 to 192    5,462
64 x 32         56 to 72     734
64 x 32         72 to 80     426
48 x 24         48 to 72     908
16 x 8          122          122
==============  ===========  =============

A directed testbench (``tb/dbf_edges_tb.sv``) now checks the formula and the edges around a search at the
ports, from the specification and the interface document. On commit 2fd6ea4 ``make edges`` passes 158
checks in about one second:

.. code-block:: text

   check a 64x36 range 120..192 SEARCH_CYCLES: expected 4320, saw 4320: pass
   check b 16x8 T+W+SC+10 search of frame A: expected SEARCH_ABORT alone, saw SEARCH_ABORT: pass
   check b 16x8 T+W+SC+268 in_sof taken: expected T+5746, saw T+5746: pass
   check d 16x8 S+255 (search ends at a mid edge) frame B accumulated: expected a search after it, saw SEARCH_DONE at TB+5492: pass
   dbf_edges_tb: PASS, 158 checks

``make edges-broken`` moves every expected edge and figure by one cycle and fails 141 of the 158 checks.
The 17 that still pass do not depend on the moved edge, and three of them are the clear after a search.
The interface leaves S+253 and S+254 open (a frame is accumulated from S+255 and never before S+253), and
the design sits inside that gap, so the edge within it is not pinned by this testbench.

A probe of the input stage in a short directed simulation, outside the project's checks, found that an
early in_sof that ends a line of W/2 pairs or more without in_eol sets EARLY_SOF twice in two consecutive
core cycles. GEOM_STATUS is sticky, so software sees one set bit, but the event reaches the register file
twice. The interface document now says so, and no check of the project covers it.
