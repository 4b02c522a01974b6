Run 01: trial synthesis and placement
=====================================

The first synthesis of the whole design ran on the RTL as it stood before the units were committed, with
SIGMA_COLS = 5 and synthesis free to mix LVT, RVT and SLVT. It gave 64,251 cells (14,207 registers, 9,473 um2 of
standard cells), about 28% over the planned 50,000. The search engine's bucket array (``dbf_fold_buckets``) came to
7,990 cells on its own.

Placement on the designed floorplan (die 341.28 x 170.64 um, 52.66% at the floorplan) missed the clock by far::

    wns max -500
    tns max -58200
    383 failing endpoints

==========================  =================  ==============
module                      failing endpoints  worst slack
==========================  =================  ==============
u_grid.u_search             187                -332 ps
u_filter.u_deblock          87                 -344 ps
u_filter.u_dering           66                 -543 ps
u_grid.u_row_hist           50                 -88 ps
u_grid.u_detector           16                 -330 ps
in_ready port               1                  -41 ps
==========================  =================  ==============

Synthesis mapped 88% of the cells to RVT. It reported the clock out of reach (by 785 ps on an LVT-only trial) and
then aims only at what is in reach, so one far-missed path degrades every other. The worst path was the deringing
sum, written as a serial accumulation of 25 terms, which synthesis kept as a ripple of adders.

What followed:

* The deringing sum became explicit row and column adder trees over two stages, the reciprocal multiply was split
  in two halves, and the filter got a window register. Its latency went from 4 to 5 cycles.
* Synthesis maps to LVT only, which the specification allows without limit (commit b26b97b).
* SIGMA_COLS was set to 3. Both widths leave the design above 50,000 cells, and 3 columns save about 1,300 cells,
  so 3 comes nearest the plan (commit 12df0f5).
