Run 02: LVT mapping and the repipelined filter
==============================================

Commit f0b63e0 (every RTL unit committed, SIGMA_COLS = 3, LVT-only synthesis), ``make place check-floorplan`` with
4 threads: 3 minutes from RTL to the placed DEF.

Synthesis gave 66,140 cells (65,940 LVT and the 200 instantiated clock gates), 9,686 um2. The outline came to a
die of 345.60 x 172.80 um with a core of 336.96 x 168.48 um, 51.70% at the floorplan. Timing-driven placement with
scan stitched (16 chains of 907 or 908 flops) and repair met the clock::

    [INFO RSZ-0099] Repairing 43 out of 43 (100.00%) violating endpoints...
        0 | ... |  -64.788 |  -804.6 |  43 | u_filter.u_deblock...offset_q[9]/D
    final | ... |  +18.262 |     0.0 |   0 | u_filter.u_deblock...score_q[0]/D
    worst slack max 29.35
    worst slack min 5.99

Repair resized 10,437 cells, 8,789 of them by Vt, so the placed design has 14,468 LVT, 50,996 RVT and 5,750 SLVT
cells besides 7,796 taps and end caps. SLVT is 8.1% of the 71,214 placed cells, inside the 32% allowed. The placed
count is 42% over the planned 50,000. The largest contributors are the search engine (21,900 cells, of which the
bucket array is 13,600), the line-buffer read queues (about 6,800) and the output FIFO (3,700).

The floorplan check passed every item (outline, utilization, macro rows and orientation, channels, pin sides,
routing layers, 16 chains). Not run here: clock tree, routing, hold at the fast corner, IR drop.

==================  =========  =========
figure              run 01     run 02
==================  =========  =========
WNS                 -500 ps    +29 ps
TNS                 -58.2 ns   0
cells at synthesis  64,227     66,140
LVT share           6%         99.7%
==================  =========  =========
