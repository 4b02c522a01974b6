Run 11: release 1.4, the accumulation repair and the search budget on small frames
==================================================================================

Release 1.4 is release 1.3's RTL and flow with one repair in the grid, laid out again. Release 1.3 was
recorded (run 10) but never released.

Frames without blanking in a batch
----------------------------------

With SEARCH_FRAMES = 2, a frame B whose in_sof came right behind the last pair of the first frame A, or
cut A short, was never accumulated. B's frame_load came while A's last scores were still being written,
so ``dbf_grid`` was in ACCUM. Once those scores were written with the batch incomplete, ACCUM went to
WAIT, which leaves only on a new frame_load, so B was dropped and the batch waited for a third frame.
An in_sof one cycle later, after in_ready had fallen, found the grid in WAIT and was accumulated. The
branch that completes a batch already looked at the pending load (the early abort). We went through
the other states: each drops a frame_load only where the specification says that the histograms are
busy (a search pending, running or clearing), so the incomplete-batch branch was the only place where
a load could be lost. It now goes to DECIDE when a load is pending (commit ec6f81b).

The abort case of the testbench gained two batches of two 32 x 10 frames, the second in_sof in the
cycle after the first frame's last pair and after the first frame's fifth line, each followed by a
deblocked frame on the new lock (commit bfeca53). On the RTL before the repair both fail:

.. code-block:: text

   BENCH FAIL [abort] cycle 63560 phase 2: check 6: 050 reads 00000021, (read & 0000003f) should be 0000002b
   BENCH FAIL [abort] cycle 63639 phase 3: output 12 of 160: got sof=0 eol=0 data=792587d658, expected sof=0 eol=0 data=782487c658
   BENCH FAIL [abort] cycle 72820 phase 4: check 6: 050 reads 00000031, (read & 0000003f) should be 0000003b

With the repair they pass. The phase with the in_sof right behind the last pair passed on the old RTL
when one idle cycle was put before that in_sof, so it depends on the block taking the in_sof in the
cycle in which in_ready falls. The testbench does not check that timing, and a change of in_ready's
timing could leave the phase passing without reaching the case. Two new simulation assertions in
``dbf_grid`` (an accumulated frame enters the detector from its first window, and the grid stays in
ACCUM while one is open) fired in no run. They do not see a frame that is dropped whole, which only
the new phases catch.

Search time of small frames
---------------------------

The testbench used to count a frame below 160 x 90 as 160 x 90, both in its budget and in the figure
that the goal ``bench_max_search_cycles_per_bin`` reads. The figure now divides by W + H of the searched
frame, and four phases of small_search search 16 x 8, 64 x 36, 96 x 54 and 128 x 72. SEARCH_CYCLES with
SEARCH_FRAMES = 1 over the full pitch range:

===========  ============  ==============  ==============
frame        bins (W + H)  SEARCH_CYCLES   cycles per bin
===========  ============  ==============  ==============
16 x 8       24            5,462           227.58
64 x 36      100           7,310           73.10
96 x 54      150           8,396           55.97
128 x 72     200           9,628           48.14
160 x 90     250           10,714          42.86
256 x 144    400           14,264          35.66
3840 x 2160  6000          145,678         24.28
===========  ============  ==============  ==============

About 4,700 cycles of the search do not grow with the frame (145 pitches on each axis, each with its
bucket scan and pipeline), so small frames miss 50 cycles a bin (run 12 counts that part exactly, 4,846
cycles, and the specification's Search time section says which frames miss). Meeting it at 16 x 8 would
take about 4 cycles a pitch, which the engine's structure does not allow, so the miss is listed:
``signoff/pending`` holds the goal with 227.58, and the specification's Search time section gives the
table. The testbench's per-search check now takes the larger of 50 cycles a bin and the planned length,
so it still fails a search that runs longer than planned (seen failing on 16 x 8 with the bound cut to
70%). The planned length assumes the full pitch range, so a search over a narrow range is bounded
loosely.

Layout of ec6f81b
-----------------

Synthesis gave 66,760 cells with 14,623 registers (release 1.3: 66,385 and 14,623). The flow ran from
synthesis to GDS in 3 minutes, and a second build in a clean clone gave the same DEF (32d1a6fb...) and
GDS (8b6193b6...). ``make check-targets`` passed 8 of 8, ``make check-ports`` put the 87 port registers
within 9.9 um of their pins, ``make scan-shift`` flushed the 16 chains (913 to 914 flops, 14,623 in
all), ``make spares`` found the 54 groups, and ``make handoff`` matched the hand-off SDCs within
0.001 ps. ``make fourstate``, the nine proofs and the equivalence of the placed netlist passed.
``make frame4k`` passed on two 4K frames (0 mismatches, 145,678 cycles a search). The LEF moved 89 of
the 235 pins along their edges (integration notes, section Pins and layers).

=================================  ===============  ===============  ================
figure (SS unless named)           release 1.3      release 1.4      aim or limit
=================================  ===============  ===============  ================
core_clk flops, mean / max         285.9 / 299.6    269.3 / 281.0    350 ps
skew over core_clk flops           27.0 ps          28.0 ps          80 ps
mean axi_clk against core_clk      -1.7 ps          +8.3 ps          within 15 ps
SRAM groups ahead of the mean      27.0 to 42.3     28.3 to 43.7     20 to 50 ps
standard cells                     77,527           76,438           .
SLVT share                         13.4%            10.8%            32%
hold buffers                       4,629 (3.11%)    3,860 (2.66%)    10%
router violations                  0                0                0
=================================  ===============  ===============  ================

Hold buffers by the end that each serves (``make hold-buffers``): pixel ports 264, SRAM capture 599,
scan hops 2,028, clock crossings 624, other 345.

Record run
----------

``signoff run signoff/dbf.toml -j 10 --record`` on commit dd8ea54 (layout of ec6f81b, views
of a2fd6e5) ended in SIGNOFF OPEN after 33 minutes: 29 checks passed, among them bench 15 of 15,
gatesim 24 of 24, mutants (29 of 30, control 19 of 20, survivors 20 and 91), slack 36 of 36, drc, lvs,
ir and 9 planted faults, and goals failed on the listed item alone.

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_max_search_cycles_per_bin: 227.58 (at most 50) [open: ...]
   SIGNOFF OPEN dbf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

================================  ==================  ==================
figure                            release 1.3         release 1.4
================================  ==================  ==================
setup slack, SS                   +34.7 ps            +16.0 ps
hold slack, FF                    +7.4 ps             +7.4 ps
cells at synthesis (sign-off)     66,361              66,736
cell area                         11,931 um2          11,823 um2
wire length                       657,342 um          645,486 um
power (estimate)                  99.31 mW            98.65 mW
IR drop (estimate)                .                   0.94%
grid search, worst per bin        42.86 cycles        227.58 cycles
================================  ==================  ==================

The worst setup paths are the ``in_data`` inputs into their port registers (``in_data[31]``, +16.0 ps),
whose input budget leaves 329 ps of the period and whose path holds a hold buffer each. The grid search
row of release 1.3 counted small frames as 160 x 90.

Coupling, open
--------------

``make coupling`` puts setup at SS in func at -33.5 ps with coupling in the place-and-route tool's own
timer (two scan-input ends), and ``make coupling-estimate`` on the record run's tables gives -61.6 ps at
worst with 28 ends below zero: 5 scan-input (SI) ends down to -61.6 ps and 23 data ends down to
-9.0 ps (``u_output.fifo_count[2]``, the row histogram's ``row_word``, ``in_data`` port registers near
-2 ps). Hold at FF stays at +5.1 ps in both modes. Release 1.3 read -120.1 ps at 559 ends. At every end
below zero the tool's plain setup slack stands about 28 ps above the sign-off slack, although over all
5,963 ends of the table the median gap is -0.2 ps, so the crosstalk stage's aim of 20 ps with coupling
leaves these ends short. The cause of the gap was not investigated, and the flow was not changed in
this release. The item stays in ``signoff/pending``.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` in a clean clone of commit 0dc53ea with an
empty build folder took 45 minutes. The layout came out as in the work build (DEF 32d1a6fb..., GDS
8b6193b6..., a third build alike), ``make handoff`` found the five large views equal to the committed
sums, and the project's checks passed: check-targets 8 of 8, check-ports, scan-shift, four-state,
the nine proofs, equivalence of the placed netlist and two 4K frames. The sign-off command then applied
the release bars, under which an open item fails:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_max_search_cycles_per_bin: 227.58 (at most 50) [open: ...]
   PASS  faults       11 of 11 items passed, 505 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL dbf (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

Every other check passed, the two release faults and the comparison with the recorded figures
included, so release 1.4 is not released with the release bars.

Timer correlation
-----------------

``make timer-correlation`` against the record run's tables put every internal hold end within 0.01 ps
of sign-off in all five sessions. At the inputs the sessions that read the SDC before the wires stand
11.12 ps (func) and 1.14 ps (shift) below sign-off, and the shift session with the wires first but
the kit's clock gate files 5.14 ps above it; every input keeps at least 27.98 ps of hold in each
session (integration notes, section Timer correlation).

Not run
-------

``make port-paths`` was not run on this layout.
