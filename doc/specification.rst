Solapur-DBF specification
=========================

Solapur-DBF removes blocking and ringing from decoded video whose 8x8 coding grid has been rescaled to an
unknown pitch and phase. One instance sits in the display path of the 4K TV SoC, between the scaler and the
display compositor. It takes two 4:2:2 pixels per cycle, finds the grid from the picture itself, and filters
across the grid lines that it finds. The block is hardened flat in ASAP7 at 1.0625 GHz with 24 SRAM macros and
about 66,000 standard cells at synthesis.

This document is the plan of the block: what it computes, how the work is pipelined, and how it is laid out and
clocked. Port-level behaviour, the register map and the reset rules are in the interface document
(``doc/interface.rst``). The executable form of the arithmetic below is the reference model
(``model/dbf_model.py``), which the testbench cases are generated from.

Throughput and frame timing
---------------------------

At 3840x2160 and 120 Hz with standard blanking (4400 x 2250 total) the scaler delivers 1.188 Gpixel/s. The block
accepts one pixel pair per core_clk cycle, 2.125 Gpixel/s at 1.0625 GHz, so a 4K stream fills about 56% of the
input slots and a pair arrives every 1.79 cycles on average. One 4K line lasts 3.70 us (3935 core cycles), and
vertical blanking is 90 lines, or 354,000 cycles.

Inside a frame the datapath never stalls. Every stage carries a valid bit, and in_ready falls only to pad a short
line, to complete a frame, during the drain at the end of a frame, and when the output FIFO could overflow.

Data format
-----------

A transfer carries one pixel pair of 40 bits: Y0 in bits [9:0], Cb in [19:10], Y1 in [29:20] and Cr in [39:30].
Pair p of a line holds luma pixels x = 2p and 2p+1 and one chroma sample of each kind, Cb(p) and Cr(p).
in_sof marks the first pair of a frame and in_eol the last pair of each line.

The programmed frame is W x H pixels (FRAME_SIZE), with W from 16 to 3840 in steps of 2 and H from 8 to 2160.
Out-of-range values are clamped to these limits when the core loads them. A line has P = W/2 pairs.

Geometry repair
~~~~~~~~~~~~~~~

The output always has the programmed geometry, whatever the input does. Short lines are completed by repeating
their last pair, long lines are cut, a frame that ends early is completed from the rows received, and extra lines
are dropped. The exact rules are in the interface document, because they are what a user of the block sees at the
ports.

Window and edges
----------------

Every filter works on a window around the output pair p of row y, taken from the repaired frame with the edges
repeated. With Yc(x, y) = F.Y(clamp(x, 0, W-1), clamp(y, 0, H-1)) and Cc(k, y) likewise for pair k in [0, P-1]:

* luma L[r][c] = Yc(2p-2+c, y-2+r) for rows r = 0..4 and columns c = 0..5 (the output pixels are c = 2 and 3),
* chroma B[r][k] = Cbc(p-2+k, y-2+r) and R[r][k] = Crc(p-2+k, y-2+r) for k = 0..4 (the output pair is k = 2).

Chroma is filtered at pair resolution, so a vertical grid line needs two chroma samples on each side of it. This is
why the chroma window spans pairs p-2 to p+2 (pixels 2p-4 to 2p+5) while luma only needs pixels 2p-2 to 2p+3.

Output row y is computed while input row y+2 arrives. Rows above the frame repeat row 0 and rows below repeat the
last row, so the line buffers never supply data from an earlier frame. After each in_eol the window makes two steps
by itself with the right edge repeated. They fall in the slots of the next line's first two pairs, which complete no
output, so the last pair of a line never waits for the next line and no input cycle is lost. After the last line the
block drains rows H-2 and H-1 from the line buffers with in_ready low, and the next frame starts only when the
previous frame has left the filter pipeline.

Latency
~~~~~~~

Output pair p of row y needs input pair min(p+2, P-1) of row y+2. From the transfer of that input pair to the
transfer of the output pair the block takes at most 20 cycles with out_ready high. The look-ahead of two pairs
takes about 4 cycles at the 4K rate and is outside the 20, so the pipeline from the window to the output FIFO is
held to 16 cycles. The compositor delays its syncs by a fixed count, which is why this bound matters. Rows H-2 and
H-1 leave during the drain, one pair a cycle.

Step score
----------

One function scores a step across a boundary, for the detector and for the deblocker alike. For a boundary with
pixels p1, p0 on one side and q0, q1 on the other, and two pixels oa, ob along the boundary on either side of q0:

.. code-block:: text

   step   = |q0 - p0|
   act    = max(|p1 - p0|, |q1 - q0|)
   orth   = |oa - ob|
   reject = step >= EDGE_THR  or  2*orth > step
   d      = step - 2*act - DET_THR
   score  = 0 if reject or d <= 0, else min(15, (d + 3) >> 2)

A step counts when it is large against the activity on both sides. The edge guard rejects steps at or above the edge
threshold, which are real picture edges, and steps whose gradient is not aligned with the axis. The second test bins
the gradient orientation by comparing the two gradient components instead of computing an angle, as in the gradient
stage of the detector in "A Novel Hardware Architecture for Human Detection using HOG-SVM Co-Optimization" (section
III): orth spans two pixels and step one, so the step is accepted only within about 14 degrees (atan 1/4) of the
boundary normal.

Operands, all from the clamped frame:

=====================================  ==========  ==========  ==========  ==========  ============  ============
boundary                               p1          p0          q0          q1          oa            ob
=====================================  ==========  ==========  ==========  ==========  ============  ============
luma column x (between x-1 and x)      Y(x-2,y)    Y(x-1,y)    Y(x,y)      Y(x+1,y)    Y(x,y+1)      Y(x,y-1)
luma row y (between y-1 and y)         Y(x,y-2)    Y(x,y-1)    Y(x,y)      Y(x,y+1)    Y(x+1,y)      Y(x-1,y)
chroma column k (pairs k-1 and k)      C(k-2,y)    C(k-1,y)    C(k,y)      C(k+1,y)    C(k,y+1)      C(k,y-1)
chroma row y at pair k                 C(k,y-2)    C(k,y-1)    C(k,y)      C(k,y+1)    C(k+1,y)      C(k-1,y)
=====================================  ==========  ==========  ==========  ==========  ============  ============

Histograms
----------

For every output pixel (x, y) of an accumulated frame, drain rows included, the detector adds the luma column
score at x to column bin x and the luma row score at (x, y) to row bin y. Column bins are 16 bits and saturate at
65535. Row bins are 24 bits, and since SEARCH_FRAMES is at most 15 a row bin reaches at most 3840 x 15 x 15 =
864,000, so it cannot overflow. Column bins do saturate at 4K when many frames are summed, which the requirements
accept.

The column histogram holds eight bins a word (bin 8k+i in bits [16i+15:16i] of word k) and the row histogram five
(bin 5k+i in bits [24i+23:24i], 120 bits). Word k lies in macro k mod 2 at address k div 2, so 4K needs 240 and
216 words a macro out of 256. Column scores are gathered in registers for one word (four pairs) and then written
by one read-modify-write. A row's score is summed in a register and added at the end of the line.

A frame is accumulated when SEARCH_EN is set and the histograms are idle at its in_sof, which means that no search
is pending, running or clearing. Before the batch is complete this includes a frame whose in_sof is taken while the
last scores of the frame before are still being written, right behind its last pair or cutting it short, so frames
that follow each other without blanking are summed alike. Frames are accumulated under BYPASS and with DEBLOCK_EN
off too, and a frame with SEARCH_EN off leaves the count of accumulated frames as it was. After SEARCH_FRAMES
accumulated frames (0 counts as 1) the search starts as soon as the last score is written, with the settings loaded
for the last of them. The block copies the frame size, SEARCH_RANGE and the SEARCH_CTRL fields when it accepts a
frame for accumulation, and the frame count, the histogram reads, the search and the lock update use that copy
until the search ends, so the next frame's settings never reach this search. After each search, and after a core
reset, a sweep clears both histograms in 256 cycles.

Grid search
-----------

The search runs in vertical blanking, first over the column histogram (L = W bins) and then over the row histogram
(L = H bins). It reads only the words that the programmed frame fills.

Scaling
   A first pass finds the largest bin. Every bin is shifted right by s = max(0, bitlen(max) - 12), so the folded
   values have 12 significant bits. T is the sum of the scaled bins.

Fold
   For each candidate pitch n, in eighths of a pixel from nlo = clamp(SEARCH_MIN, 48, 192) to
   nhi = max(nlo, clamp(SEARCH_MAX, 48, 192)), scaled bin x is added into bucket (8x mod n). A bucket collects at most
   640 bins of 12 bits, so 22 bits suffice.

Peak
   The circular window of eight buckets with the largest sum gives peak(n), and the smallest window start phi that
   reaches it gives the phase ph(n). The score is peak(n) x n, which is proportional to the peak over the mean
   because the total T is the same for every pitch of one axis.

Harmonic rule
   A pitch and its multiples score alike (every grid line of pitch n also lies on a grid of pitch kn, seen from the
   right phase), and half a pitch scores about half. Scanning from the smallest pitch up, the winner w starts at nlo
   and is replaced by a larger pitch n only when score(n) > score(w) + (score(w) >> HARMONIC_MARGIN). A true 8 px
   grid therefore wins over 16 px and 24 px, and a 12 px grid wins over 6 px because its score is about twice as
   high.

Strength
   The search is strong when T > 0 and score(w) >= T x STRENGTH_RATIO. A clean picture spreads its steps evenly,
   so its peak is 8T/n and every pitch scores about 8T. A perfect grid at pitch n scores T x n. The default ratio of
   16 asks for a peak of at least twice the mean. Only a strong search can lock a grid.

Locked score
   When the axis is locked at (nL, phiL) and nL lies in the range, the search also records the window sum at phiL
   for pitch nL, times nL. When nL lies outside the range, the locked score is 0. The lock logic compares the winner
   with this figure rather than with the winner's own score at the locked pitch, so that a shifted phase is seen as
   the weaker grid that it is.

A grid (n, phi) marks column x (the boundary between pixels x-1 and x), or row y, as a grid line when
(8x - phi) mod n < 8. The window of eight buckets is one pixel wide, so exactly one bin of each period falls in it.

Bucket array
~~~~~~~~~~~~

The fold reads one histogram word a cycle. Consecutive bins land 8 buckets apart, so the buckets are kept as 24
rows of 8 and one word normally updates a single bucket column, or two when it wraps past n. For n from 49 to 55 a
word of eight bins spans 56 eighths and can wrap twice (at n = 49 the word of bins 104 to 111 lands in buckets 48,
7, 15, 23, 31, 39, 47 and 6, in three columns), and below 64 two bins of one word can share a bucket (x and x+6 at
n = 48). The engine handles both exactly.

Search time
~~~~~~~~~~~

The engine reads one histogram word a cycle. Per axis it reads every word once in the scaling pass and once more
for each pitch, twice for the column pitches below 64, whose words it splits (see Bucket array). After each fold it
scans the buckets in ceil(n/8) + 1 cycles, and the evaluation at the end of each axis and the lock update take 80
cycles in all. With w = ceil(W/8) column words and v = ceil(H/5) row words, a search takes

.. code-block:: text

   SEARCH_CYCLES = 80 + w + v + sum over n = nlo..nhi of (k(n) w + v + 2 ceil(n/8) + 2)
   k(n)          = 2 for n < 64, else 1

cycles, which over the full range of 48 to 192 is 162 w + 146 v + 4,846. Every search in the testbench's runs, in
``make frame4k`` and in ``make edges`` reported exactly this length, over the full range and over the narrower
ranges of the lock, AXI reset and edges runs. The requirement allows 50 cycles per bin of the programmed frame, that
is W + H bins. By the formula over every frame size that FRAME_SIZE allows, the 4,846 cycles that do not grow with
the frame make SEARCH_CYCLES exceed this budget for every frame below 168 bins, for frames of 16:9 below about 185
bins and for narrow frames up to 235 bins (18 x 217 at 50.03 a bin; 16 x 200 at 11,010 cycles, 51.0 a bin). With
SEARCH_FRAMES = 1 and the full range:

=============  =============  =============  ==============  ==============
frame          bins (W + H)   SEARCH_CYCLES  cycles per bin  budget
=============  =============  =============  ==============  ==============
3840 x 2160    6000           145,678        24.3            300,000
256 x 144      400            14,264         35.7            20,000
160 x 90       250            10,714         42.9            12,500
128 x 72       200            9,628          48.1            10,000
96 x 54        150            8,396          56.0            7,500
64 x 36        100            7,310          73.1            5,000
16 x 8         24             5,462          227.6           1,200
=============  =============  =============  ==============  ==============

(Read from SEARCH_CYCLES in ``make frame4k`` at 3840 x 2160 and in the testbench's runs for the others.) The miss is
open. With out_ready high, the search of a frame starts W + 11 cycles after the edge that takes its last input pair
and ends SEARCH_CYCLES cycles later. An in_sof taken up to W + SEARCH_CYCLES + 10 cycles after that edge aborts the
search, and one taken before W + SEARCH_CYCLES + 268 cycles is not accumulated, because the histograms are cleared
in between. So with SEARCH_FRAMES = 1 every frame is searched and accumulated only when its last pair is followed by
W + SEARCH_CYCLES + 267 idle cycles, 5,745 at 16 x 8 and 149,785 at 3840 x 2160 (``make edges`` checks the abort and
accumulation edges at 16 x 8, 64 x 36 and 160 x 90). The 4K search fits in the 354,000 cycles of vertical blanking.
SEARCH_CYCLES reports the length of the last completed search. The testbench holds every search to the larger of the
budget and a coarser length of its own (per axis the words, and per pitch the words, ceil(n/8) and 8 cycles), which
lies above the engine's length for every W up to 968.

An in_sof accepted after the last pair of the frame that starts a search, and before that search ends, aborts it:
the lock stays as it was, SEARCH_ABORT is set, and the new frame is not accumulated because its time is used to
clear the histograms. An early in_sof that completes the frame counts as one accepted after its last pair. This
holds in every cycle of that interval, also while the frame's last scores are still being written and in the cycle
in which the search starts, so a frame that follows without blanking always aborts the search.

Small frames
~~~~~~~~~~~~

A pitch k times the true one catches ceil(N/k) of the N grid lines of a frame, so its score exceeds the true
pitch's by the factor k ceil(N/k) / N. At 4K this stays under 1% (N is 270 rows at 8 px), far inside the default
HARMONIC_MARGIN of 1/16. On a small frame it can reach 1/8 or more: at 160x90 a 6.125 px row grid has 14 or 15
lines and needs HARMONIC_MARGIN = 3 (1/8) to lock its true pitch. Pitches one or two eighths off the true one can
also catch the same few lines on a small frame and then win as the smaller pitch (95 for a 12 px grid at 90 rows).
They mark the same lines inside the frame, so the filtering is the same. Note also that the strength test has no
floor on T, so a picture with a few stray scores and nothing else can give a strong search.

Lock
----

Each axis keeps its own lock with hysteresis. The state is a locked flag with its grid (nL, phiL), a candidate
(nC, phiC) with a count, and a count of weak searches, all cleared by a core reset.

* A weak search clears the candidate count. On a locked axis it also counts towards UNLOCK_COUNT consecutive weak
  searches, after which the lock is dropped.
* A strong search clears the weak count. If its winner equals the locked grid, the candidate count is cleared.
  Otherwise the winner is a challenger when the axis is unlocked, when its score beats the locked score by
  HYST_MARGIN (score > locked + (locked >> HYST_MARGIN)), or when its pitch is smaller than the locked one. A
  smaller pitch is always a challenger, because the harmonic rule lets it win only when score + (score >>
  HARMONIC_MARGIN) is at least the locked score. A challenger that equals the candidate counts up, and any other
  challenger becomes the candidate with a count of one. After LOCK_COUNT wins in a row it becomes the locked grid.
* A winner that is no challenger clears the candidate count.

LOCK_COUNT and UNLOCK_COUNT of 0 count as 1. Every change of a locked flag or grid sets LOCK_CHANGE.

The second rule is what lets a lock follow the picture. A 16 px lock from an upscaled 1080p source moves to 8 px
when native 4K content follows, because 8 px is preferred by the harmonic rule, and a grid that moves by 4 px at the
same pitch moves the lock, because the locked phase then scores far below the new one.

The grid that a frame uses is taken at its in_sof, per axis: the manual grid when MANUAL_x.EN is set (the axis then
has no grid if its pitch is outside 48 to 192 or its phase is not below the pitch), else the locked grid, else none.
An axis without a grid is not deblocked.

Grid-phase generators
---------------------

Two generators mark the grid lines for the output pair in the same cycle as the window. The column generator keeps
a = (16p - phi) mod n, loads (n - phi) mod n at the start of every row, and adds 16 modulo n per pair in one cycle.
Because n >= 48, the four columns 2p to 2p+3 that the deblocker needs are read from a alone:

=========  ===========================  =================
column     grid line when               mark
=========  ===========================  =================
2p         a < 8                        col_mark[0]
2p+1       a >= n-8                     col_mark[1]
2p+2       n-16 <= a < n-8              col_mark[2]
2p+3       n-24 <= a < n-16             col_mark[3]
=========  ===========================  =================

The row generator keeps r = (8y - phi) mod n and adds 8 per row. Row y is a grid line when r < 8 (row_mark[0]) and
row y+1 when r >= n-8 (row_mark[1]).

Deblocking
----------

The deblocking filter works on luma and chroma across every marked column and row boundary that touches the output
pair, scoring each boundary from the unfiltered window with the step score. For a boundary with score s:

.. code-block:: text

   t     = 0 if reject, else STRENGTH[s]             (4-bit table entry)
   tc    = 4 * t
   D     = ((q0 - p0) * 4 + (p1 - q1) + 4) >> 3      (arithmetic shift)
   delta = clip(D, -tc, tc)
   p0 += delta,  q0 -= delta

Luma pixel x of the pair gets -delta from a marked boundary at x (it is q0 there), +delta from one at x+1 (p0),
-delta from a marked row boundary at y and +delta from one at y+1. The sum is added once and the result clipped to
0..1023, so a pixel at a grid crossing receives both corrections. It counts as modified when any applied delta is
non-zero. Chroma is filtered per component with the chroma table. Its left boundary (pairs p-1 and p) is marked
when column 2p or 2p+1 is a grid line, its right boundary when 2p+2 or 2p+3 is. Only p0 and q0 change, so every row
that the filter needs lies inside the 5-row window. The deblocker does not reuse the detector's scores because
those cover only boundaries above and left of the newest pixels and would arrive a line late for the p0 row.

Deringing
---------

The deringing filter is a 5-row by SIGMA_COLS-column sigma filter on luma, centred on each output pixel. With
c the centre and h = (SIGMA_COLS - 1) / 2:

.. code-block:: text

   edge  = |Y(x+1,y) - Y(x-1,y)| + |Y(x,y+1) - Y(x,y-1)| > DR_EDGE_THR
   sum, count over v = Y(x+i, y+j), i = -h..h, j = -2..2, with |v - c| <= SIGMA   (count >= 1)
   out   = c on an edge, else min(1023, (sum * Rtab[count] + 32768) >> 16)
   Rtab[n] = floor((65536 + floor(n/2)) / n),  n = 1..25

The division by the count goes through the 25-entry reciprocal table. Pixels on a strong edge pass unchanged.
SIGMA_COLS is 3 in this design (see Size below). Both filters read the same unfiltered window, because deringing
the deblocked rows would need two more lines of latency.

Output
------

With BYPASS set the pair leaves unchanged. Otherwise luma takes the deblocked value where DEBLOCK_EN is set and the
deblocker changed the pixel, else the deringed value when DERING_EN is set, else the input. Chroma takes the
deblocked value when DEBLOCK_EN is set. The output stage writes into a 24-entry FIFO at the east edge. in_ready is a
registered credit that counts the pairs in flight between the window and the FIFO.

Memories
--------

============================  ================  =====  ==========================================================
use                           macro             count  word layout
============================  ================  =====  ==========================================================
line buffers                  fakeram_256x64    20     line k uses five macros; word w holds pixels 3w..3w+2, 20
                                                       bits each ({C, Y}), in macro w mod 5 at address w div 5
column histogram              fakeram_256x128   2      eight 16-bit bins a word, word k in macro k mod 2
row histogram                 fakeram_256x128   2      five 24-bit bins a word, word k in macro k mod 2
============================  ================  =====  ==========================================================

A line of 3840 pixels needs 1280 words of 60 bits, which five macros of 256 words hold exactly. The four line
buffers form a ring: row r is written into line r mod 4 after row r-4 has been read from it for the window. Reads
run ahead of the current column and writes follow it. Per three pairs each line is read twice and the line being
replaced is also written twice, so a macro is busy at most two cycles in 7.5, and the scheduler never sends a read
and a write to one macro in one cycle.

The macros have only a typical Liberty view (218 ps access, 50 ps setup and hold), so sign-off derates them by 10%.
Every macro sits behind a wrapper (``dbf_sram_256x64``, ``dbf_sram_256x128``), whose capture register takes the read
data in the cycle after the read. The kit's model drives X when ce_in is low, so the capture register loads only
after a read. Our simulation model of the macros overwrites on a write (the kit's model ORs).

Clocks, resets and modes
------------------------

================  ==================================  ========  ==========================================
clock             source                              period    used by
================  ==================================  ========  ==========================================
core_clk          input port                          941 ps    everything except the register file
axi_clk           core_clk divided by two in the      1882 ps   AXI4-Lite slave, register file, interrupt
                  block (``dbf_clock_div``)
axi_clk_out       axi_clk forwarded to an output      1882 ps   the SoC's AXI master; AXI port timing
                  port                                          refers to this pin
================  ==================================  ========  ==========================================

Both clocks are synchronous. Paths between them are timed at one core period, and hold across them is repaired in
the flow. The divider is a flop and a test multiplexer beside the clock root. It runs through both resets and is
forced to a known phase in the cycle where core_rst_n is first sampled high, which may stretch one axi_clk low
phase to two core cycles but never shortens a pulse. So the register file stays clocked during a core reset, and a
four-state simulation sees a known axi_clk once core_rst_n has been released.

Both resets are active low and synchronous: core_rst_n on core_clk and s_axi_aresetn on axi_clk. No input is
asynchronous, so the block has no synchronizers. Events from the core (frame done, search done or aborted, lock
change, geometry errors) are held for two core cycles, so that the next axi_clk edge samples each of them.

The modes are func and shift. In func, test_mode and scan_en are 0. In shift both are 1, the divider is bypassed so
that every flop runs on core_clk at 10 ns (100 MHz), and every clock gate is held open through its test enable.
Scan uses 16 chains balanced to within one flop, stitched by location after global placement. Plain flops are
swapped for their scan twins (SDFH) after the floorplan. SDFH has only an inverted output, so a chain of an odd
number of flops inverts its data. The SRAMs are outside the chains, and the scan ports stand in the RTL with
scan_out tied low until insertion. ``make scan-shift`` traces the chains in the routed netlist and shifts random
data through all of them at once in simulation, with zero cell delays.

Clock gates (``dbf_clock_gate``, the kit's integrated clock-gating cell with its test enable on test_mode) switch
each line buffer, the histogram macros, the search engine and the deringing lanes.

Size
----

The planned size is about 66,000 cells at synthesis, with 14,521 flops, and the sizing parameter is SIGMA_COLS
(3 to 5). The first estimate of about 50,000 cells was corrected by the first synthesis of the whole design, which
gave 66,140 cells at SIGMA_COLS = 3 (runs/02). The deringing window width leaves the throughput unchanged. Each
lane compares 5 x SIGMA_COLS window pixels with its centre, 15 at 3 columns against 25 at 5, and the narrow window
saves about 1,300 cells (runs/01). The sign-off limit stays at 100,000 cells, twice the first estimate.

The bucket array of the search engine is the largest single structure, and synthesis reports its cells separately.
The flops were counted on the synthesized netlist of release 1.0, and the breakdown below is synthesis's own
count per module for the same netlist (66,140 cells, as in runs/02):

======================================  ==================================================  ======
part                                    modules                                             cells
======================================  ==================================================  ======
grid search engine (u_grid.u_search)    dbf_grid_search, dbf_fold_buckets, dbf_peak_scan,   19,868
                                        two dbf_grid_lock
of which the bucket array               dbf_fold_buckets                                    8,962
line-buffer read queues, four lines     dbf_line_fifo                                       6,563
output FIFO, 24 pairs                   dbf_output                                          3,722
the rest                                                                                    35,987
total                                                                                       66,140
======================================  ==================================================  ======

The 200 clock gates (491 cells), one per bucket and eight elsewhere, are counted with the rest. Most of the rest is
the deblocking filter (8,183 cells, 6,355 of them in its 15 boundary units), the window with its line readers and
the capture registers of the line-buffer macros, and the detector with the two histograms.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall, at 52% starting utilization over the core (standard cells
at synthesis plus macros). The macros take 19,663 um2 (20 x 16.72 x 42 um and 4 x 16.72 x 84 um). With
about 8,000 um2 of standard cells the core is (8,000 + 19,663) / 0.52 = 53,200 um2, about 326 x 163 um. The outline
is fixed at RTL freeze from the measured area.

.. code-block:: text

    north: scan and test pins
    +------------------------------------------------------------------+
    | HIST HIST HIST HIST |  LB LB  |  LB LB  |  LB LB  |  LB LB  |  LB LB |
    |  (84 um tall)       |  lines 0 and 1, 42 um tall, pin channels   | out
    in  detector, histogram accumulators, search engine, window,        | port
    ports  deblocking, deringing, output FIFO                           | regs
    |  AXI slave, registers, divider |  LB LB  |  LB LB  |  LB LB  |  LB LB |
    +------------------------------------------------------------------+
    south: AXI pins, irq, core_clk (gap in the macro row), core_rst_n, axi_clk_out

The line-buffer macros lie flush with the north and south edges in mirrored pairs (R0 beside MY), so that each
channel between pairs serves the pins of two macros. Their pins are on horizontal M4 along one vertical edge.
Channels are at least 8 um wide, for the pins, the capture flops and hold buffers. The window and filters sit in the
centre strip between the two macro rows, where 256 bits a cycle from twenty macros converge. The four histogram
macros stand along the north edge of the west section, above the detector and the search engine. Input port
registers stand at the west edge and output port registers at the east edge.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 straps (which also cross the macros' M4 supply pins),
M6 and M7 straps, and an M8 and M9 mesh that carries power only. The block's supply pins are its M9 straps. Static
IR drop must stay within 3% per rail, with the macros counted at 2.0 mW (256x64) and 3.5 mW (256x128), 54 mW in all.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit f0b63e0. Its synthesized standard cells take 9,686 um2, so at 52% starting utilization
with the macros the core needs 56,440 um2. Rounded to the 2.16 um step at which the 0.27 um rows meet the M4 tracks,
the core is 336.96 x 168.48 um (56,771 um2, 51.70%) and the die, with margins of 4.32 um at the sides and 2.16 um
at top and bottom, is 345.60 x 172.80 um (59,720 um2). The flow takes this height from its settings from now on.
Later RTL changes need a reason from a report, a review or a failing test.

Clock tree
~~~~~~~~~~

core_clk enters on the south edge through a gap in the macro row near the middle, and the divider sits next to the
clock root, so axi_clk flops are clocked about one divider delay after core_clk flops. axi_clk_out is driven from a
leaf of the axi_clk tree beside the AXI pins, so the pin edge and the AXI registers' clock differ by little and the
AXI input hold is checked at the block. Targets: insertion delay at most 350 ps for core_clk and 420 ps for axi_clk
(to flops and SRAM clock pins), skew at most 80 ps across core_clk flops, port registers included. The SRAM clock
pins arrive 20 to 50 ps before the mean flop arrival at the slow corner. An early SRAM clock eases the 55 ps
derated hold on the SRAM inputs, where hold buffers would otherwise go, and the read path gains the same time.

Timing budgets
--------------

=================================  =================================================================================
path                               budget
=================================  =================================================================================
SRAM read to capture flop          941 less 240 (access with derate) and 28 (uncertainty), plus the early SRAM
                                   clock: about 600 ps spare after setup
register to SRAM input             941 less 55 (setup with derate), 28 and the early clock: about 700 ps spare
west input to port register        941 less 612 and 28: about 300 ps for the pin wire, clock OCV and setup
in_ready from its flop             about 300 ps, so the flop stands at the pin
out_ready to the output register   941 less 425 and 28: about 490 ps
AXI port paths                     1882 less 753 and 28, counted from the axi_clk_out pin
core_clk to axi_clk and back       one core period
=================================  =================================================================================

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and 28 ps of uncertainty, must be within
5% of the period (47 ps) before the first full pass. SLVT is limited to 32% of cells, hold buffers to under 10% of
the standard-cell area, and LVT is used freely.

Verification
------------

The reference model comes first and the generator ``tests/cases/generate.py`` writes stimulus and expected output
for each testbench run into ``tests/cases/``. The self-checking testbench (``tb/dbf_tb.sv``) is written from this
specification and the interface document, independently of the RTL. Its workload run streams 256x144 frames with
native 8 px grids and grids rescaled to 12 px, 16 px and 9.625 px, some with gaps between and within lines, with a
vertical blanking of 50 cycles per bin, and checks that each locks to the true pitch and phase. It prints
``FIGURE pixels_per_cycle`` over a frame sent at full rate with out_ready high and ``FIGURE
latency_over_two_lines``, the worst over every frame. The other runs cover backpressure, each reset alone in
mid-traffic, register collisions and the UPDATE rule, geometry errors, an aborted search, the 160x90 search, manual
override and the bypass modes.

A directed testbench (``tb/dbf_edges_tb.sv``, ``make edges``) checks at the ports the edges that integrators size
their blanking by: SEARCH_CYCLES against the formula of section Search time for three sizes and several ranges,
the abort and accumulation edges after a frame's last pair, the histogram clear after a core reset and after a
search in both clock phases, and in_ready after the drain.
