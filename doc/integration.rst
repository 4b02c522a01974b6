Solapur-DBF integration notes
=============================

The block is hardened flat, with its clock tree, scan chains and power grid inside. The top sees one
hard macro of 345.60 x 172.80 um with its pins on M4 and M5 and its supply straps on M9. This document
gives what chip integration needs beyond the ports and registers, which are in the interface document.
Every figure below comes from the release 1.4 layout, a full layout of commit ec6f81b with release
1.3's flow and constraints, unless it names another run. The sign-off figures come from the recorded
run of ``runs/11-release-1.4.rst``.

Hand-off views
--------------

The views are written from the final layout and its GDS, so every view describes the database that
the sign-off command judges. ``make handoff`` writes them from ``build/dbf/final.def`` into
``build/dbf/handoff/``. The small views are committed under ``handoff/``, and the large ones are
represented there by their SHA-256 sums. Release 1.4's LEF differs from release 1.3's in the places
of 89 pins along their edges (section Pins and layers). The outline, the layers, the straps and the
keep-outs are unchanged.

==============================  ===========  =========  ==========================================================
file                            corner       committed  contents
==============================  ===========  =========  ==========================================================
``dbf.lef``                     both         yes        abstract with the pins, the M9 straps and the keep-outs
``dbf_slow.lib``                slow         yes        Liberty timing model of the functional mode
``dbf_fast.lib``                fast         yes        Liberty timing model of the functional mode
``dbf_func.sdc``                both         yes        constraints of the functional mode, with the port budgets
``dbf_shift.sdc``               both         yes        constraints of scan shift
``clock_report.txt``            both         yes        insertion delay per SRAM group, skew and hold buffers
``spares.txt``                  both         yes        spare cells by group, with their locations and use
``SHA256SUMS``                  both         yes        sums of the large views and of the layout's inputs
``dbf.gds``                     both         sum only   merged GDS of the final layout
``dbf.def``                     both         sum only   the final layout
``dbf.v``                       both         sum only   netlist of the final layout, without filler cells
``dbf_slow.spef``               slow         sum only   parasitics extracted from the final layout
``dbf_fast.spef``               fast         sum only   parasitics extracted from the final layout
==============================  ===========  =========  ==========================================================

The top normally needs the LEF, the two Liberty models and the GDS. The netlist, the SPEF files and
the two SDCs serve a flat timing run of the top with the block's own wires, and the DEF serves an ECO.

Pins and layers
---------------

Signal pins are 24 nm wide and stand at the die edge. The west and east pins run across the edge on M4,
and the south and north pins on M5.

=========  ======  ======  ==============================================================  ================
edge       layer   pins    ports                                                           span (um)
=========  ======  ======  ==============================================================  ================
west       M4      44      ``in_data``, ``in_sof``, ``in_eol``, ``in_valid``,              y 53.3 to 74.0
                           ``in_ready``
east       M4      44      ``out_data``, ``out_sof``, ``out_eol``, ``out_valid``,           y 89.7 to 114.0
                           ``out_ready``
south      M5      111     ``core_clk`` (x 173.1), ``core_rst_n``, every ``s_axi_*``,       x 2.0 to 173.1
                           ``irq`` and ``axi_clk_out`` (x 81.2)
north      M5      34      ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``         x 2.0 to 343.5
=========  ======  ======  ==============================================================  ================

The west pins stand 0.48 um apart, from ``in_ready`` at y 74.0 um through ``in_valid``, ``in_sof``,
``in_eol`` and ``in_data[0]`` down to ``in_data[39]`` at y 53.3 um. In release 1.0 they stood at y 102.8
to 112.7 um, beside the histogram macros; release 1.1 moves them down the edge, below those macros, so
that the port registers can stand beside them. The other pins are placed by the place-and-route
tool on their edges and within the spans above. In release 1.4 it moved 89 of them against release
1.3, each along its own edge:

=====  =====  ===========================================================================
edge   moved  pins and distance
=====  =====  ===========================================================================
west   0
east   43     every pin but ``out_data[29]``, by up to 20.8 um. The span was y 86.0 to
              110.0 um in release 1.3.
south  29     28 ``s_axi_*`` pins and ``axi_clk_out``, by up to 1.2 um
north  17     the 16 ``scan_out`` pins, by under 1 um except ``scan_out[1]`` and
              ``scan_out[3]``, which moved 41.1 and 42.3 um west, and ``test_mode``, 2.3 um
              west
=====  =====  ===========================================================================

Each pixel port register stands within 20 um of its pin (``make check-ports``), so a pixel bit is
registered at the block's edge.

The AXI4-Lite pins sit together in the western half of the south edge, next to ``axi_clk_out``, so
the register bus and its clock reach the SoC's master side by side. ``core_clk`` enters alone at the
middle of the south edge.

Power
-----

``VDD`` and ``VSS`` are 16 straps each on M9, 1.6 um wide and running north to south from y 2.151 to
170.649 um. The straps alternate, with a pitch of 21.6 um for each net, ``VSS`` starting at x 5.52 and
``VDD`` at x 8.12 (block coordinates). They are the block's only supply pins, and its own grid runs
from the M1 rails up to them.

The top connects on M9. The simplest way is to cross the straps with the top's horizontal straps on
the Pad layer and drop V9 vias onto every strap of each net. The abstract blocks M9 everywhere else
over the die, and the straps stop 2.15 um short of the north and south edges, so straps of the top on
M9 cannot reach them without crossing the blockage.

Keep-outs
---------

The abstract blocks every routing layer from M1 to M9, and the threshold-voltage layers, over the
whole die. The top cannot route over the block below the Pad layer and reaches the signal pins from
outside the die. The abstract holds no antenna data.

Clock entry and port budgets
----------------------------

``core_clk`` feeds one tree that reaches 14,233 flops and the 24 SRAMs. The SRAMs are clocked 28 to
44 ps ahead of the flops' mean at SS, and ``axi_clk`` is derived inside by a divider that the tree
clocks from its root net through delay buffers, so that the ``axi_clk`` flops come level with the
``core_clk`` flops at SS. ``axi_clk_out`` drives the divided clock out for the SoC's AXI master.

Insertion delays from the ``core_clk`` pin, with the port's driver as the SDC sets it
(``make clock-report``):

============================  ===================  ===================
clock, sinks                  SS min / mean / max  FF min / mean / max
============================  ===================  ===================
core_clk flops                253.1 / 269.3 /      162.0 / 174.8 /
                              281.0 ps             187.5 ps
pixel-stream port registers   269.1 / 270.9 /      178.4 / 180.7 /
                              272.6 ps             182.9 ps
core_clk SRAMs                223.6 to 242.5 ps    145.9 to 159.5 ps
axi_clk flops                 274.2 / 277.6 /      168.3 / 171.1 /
                              286.3 ps             179.8 ps
============================  ===================  ===================

The pixel-stream port registers are the 87 flops that capture ``in_data``, ``in_sof``, ``in_eol`` and
``in_valid`` and drive ``in_ready`` and the ``out_*`` outputs, each alone in its port's cone.
``out_ready`` has no register of its own: it steers the output FIFO through logic. The clock report's
count of registers on port paths (2,092) is wider: every register behind an input other than the
clock, the reset, AXI and test inputs among them, and every register ahead of an output.

The pixel, reset and test ports count from the clock at the block's own registers, that is from the
mean arrival of ``core_clk`` at its flops. The AXI ports and ``irq`` count from ``axi_clk_out``, at the
pin. The budgets are those of the project SDC, ``constraints/func.sdc``:

====================================================  ============  ==========  ==========  =========
ports                                                 clock         in, max     out, max    min
====================================================  ============  ==========  ==========  =========
``in_data``, ``in_sof``, ``in_eol``, ``in_valid``     core_clk      612 ps                  0
``in_ready``                                          core_clk                  612 ps      0
``out_ready``                                         core_clk      425 ps                  0
``out_data``, ``out_sof``, ``out_eol``,               core_clk                  425 ps      0
``out_valid``
``core_rst_n``                                        core_clk      470 ps                  0
``scan_in``, ``scan_en``, ``test_mode``               core_clk      470 ps                  0
``scan_out``                                          core_clk                  470 ps      0
AXI inputs                                            axi_clk_out   753 ps                  0
AXI outputs                                           axi_clk_out               753 ps      0
``irq``                                               axi_clk_out               941 ps      0
====================================================  ============  ==========  ==========  =========

In ``dbf_func.sdc`` each input budget has the clock arrival added as a number, the late arrival at SS
to ``-max`` and the early one at FF to ``-min``. For example, an ``in_data`` bit must reach its pin by
612 + 288.36 ps after the clock edge enters ``core_clk`` at SS (``-max``), and may change from
163.11 ps after it at FF (``-min``). The arrival counts the driver that the SDC puts on ``core_clk``.
The outputs keep ``-reference_pin``, as explained below. The registers and their arrival (``make
handoff``):

======  =======  ===============================================================  ======================  ===========
mode    use      register (clock pin)                                             arrival, early to late  mean of the
                                                                                                          registers
======  =======  ===============================================================  ======================  ===========
func    SS pick  ``u_output.store[16][22]``                                       250.19 to 288.36 ps     269.27 ps
func    FF pick  ``u_grid.u_detector.score_sol``                                  163.11 to 186.53 ps     174.82 ps
shift   SS pick  ``u_output.store[15][38]``                                       249.33 to 286.61 ps     267.97 ps
shift   FF pick  ``u_window.edge_first_x[10]``                                    165.77 to 189.64 ps     177.71 ps
======  =======  ===============================================================  ======================  ===========

The outputs of each mode refer to its SS pick, and their ``-min`` budgets add the gap between that
register's early arrival at FF and the FF pick's: 166.31 - 163.11 = +3.20 ps in func and +0.38 ps in
shift.

In shift, at 100 MHz, every port has 4000 ps for setup and 0 for hold against ``core_clk``, which
``axi_clk_out`` then carries undivided.

How the hand-off SDCs are written
---------------------------------

The project SDCs in ``constraints/`` take their references from a procedure of the sign-off installation,
which picks the register nearest the mean while the SDC is read. The hand-off SDCs are the same files
with those choices written out, so they stand alone. ``scripts/handoff_timing.tcl`` runs in OpenROAD,
the timer that the sign-off command uses, one mode and corner a session, on the wires that the clock
report extracted. It reads the project SDC and records the register that the SDC picked, the clock
arrival at every register and the clock-stop pins of the divider's test mux.
``scripts/write_handoff_sdc.tcl`` then copies the project SDC, drops the ``source`` line, writes the
budgets out as described above, states the registers and their arrival in a comment, and writes the
stop pins as plain ``set_sense`` lines. It fails if anything of the installation or of the flow's
variables is left in the file.

The two corners pick different registers, and OpenSTA keeps one reference pin for each port and clock
edge, so ``-max`` and ``-min`` of one port cannot name different registers. Inputs therefore take the
arrival as a number. No single register matched both picks within 1 ps on release 1.1's layout (the
best missed by 2 ps at FF), so the outputs take the SS pick, which keeps setup exact, and each ``-min``
budget moves by the gap between the two registers' early arrivals at FF, which is what an output's
hold check reads. Release 1.1 first took the late arrivals. That served while the two picks had the
same spread between early and late, and left 1.209 ps at the scan outputs on release 1.2's layout,
where they did not, so the SDCs take the early arrivals since release 1.2. The reference keeps its share of
the clock path with each launching register, so the timer's removal of common path pessimism still
applies. The place-and-route tool's own timer reads reference pins differently: there a reference
other than the pick moved output slacks by up to 35 ps in run 06, on the layout of release 1.0. Time
the outputs in OpenROAD or OpenSTA.

Hand-off SDC check
^^^^^^^^^^^^^^^^^^

``make handoff`` times the final layout under the project SDC and under the hand-off SDC, one session
each, for setup at SS and hold at FF in both modes. The worst slack of every path group and of every
input and output port must agree within 1 ps, and a port with no check in one must have none in the
other. Results of ``make handoff`` on release 1.4's layout, rounded to 0.001 ps:

======  =====  ======  ===========  =====  ==================  ================================
mode    check  corner  path groups  ports  largest difference  where
======  =====  ======  ===========  =====  ==================  ================================
func    setup  SS      3            233    0.001 ps            group ``core_clk`` and seven
                                                               ``in_data`` bits
func    hold   FF      3            233    0.000 ps            every port
shift   setup  SS      1            233    0.000 ps            every port
shift   hold   FF      1            233    0.001 ps            134 ports
======  =====  ======  ===========  =====  ==================  ================================

The worst slacks themselves are those of the sign-off run, for example +16.01 ps for setup of
``core_clk`` at SS and +7.37 ps for hold at FF in func.

``make handoff-broken`` shows the check failing when the ``in_data`` input budget of the func SDC is
moved 5 ps later. Every ``in_data``, ``in_sof``, ``in_eol`` and ``in_valid`` port then differs
by 5 ps. The same target shows the sums check failing on a changed sum and on stale inputs, and the
header check failing on a view that holds a path.

Timer correlation
-----------------

The figures of this section are release 1.2's up to the table of release 1.4 at its end, which
``make timer-correlation`` gave on release 1.4's layout against its recorded sign-off run.

``make port-paths`` and the sign-off command time the layout in the same OpenSTA, and on release
1.2's layout they read the same wires: the sign-off command's own extraction at FF matches
``final_fast.spef`` line for line, the date aside. Still the port paths put ``in_data[7]`` hold at
FF in shift at +5.2 ps and the sign-off tables at +8.9 ps. ``make timer-correlation`` repeats the
port-paths session at FF with one change at a time, compares the slack of every end with the
sign-off run's tables, and writes the ``in_data[7]`` path in full.

The whole gap lies in the clock arrival that the input budget counts from. Each input counts from
the register whose clock arrival is nearest the mean when the SDC is read. The port-paths session
reads the SDC before the wires, so the register is picked on arrivals without wire delay, and with
the wires read its early arrival is off from the sign-off pick. From the port pin to the capture
flop, every stage is the same in both:

==========================================  =====================  ==========================
in_data[7] hold, FF, shift (ps)             port paths             sign-off's setup
==========================================  =====================  ==========================
reference register                          ``spare_22_sdfhx1_1``  ``u_window.g_line[0]``
                                                                   ``.u_reader.u_buffer``
                                                                   ``.g_macro[0].u_sram``
                                                                   ``.rdata[7]``
early clock arrival at the reference        165.58                 169.26
input delay (``-min``)                      0                      0
port pin, BUFx4 driver (6.54 ps slew)       0.75                   0.75
port pin to D, six cells and their wires    53.71                  53.71
data arrival                                220.04                 223.72
late clock arrival at the capture flop      199.89                 199.89
uncertainty                                 8.00                   8.00
common path pessimism removed               0                      0
library hold time                           6.98                   6.98
slack                                       +5.17                  +8.86
==========================================  =====================  ==========================

In shift a second difference joins the first. The kit's clock gate has a condition on its falling
GCLK arc which, with the gate held open as in shift, makes the timer drop the gate's default arc,
so no rising edge passes. The sign-off command reads its own copies of the SEQ Liberty files
without that condition. With the kit's files 5,704 of the 14,523 registers drop out of the mean,
which moves from 180.93 ps to 188.41 ps, and in shift the open timer leaves their hold unchecked
(``u_filter.u_dering.reciprocal_q[27]`` and ``in_range_q[23]``, among sign-off's ten worst ends, have
no check). In func the kit's files already give sign-off's figures. Each step of the sessions:

==========================  ==============================  =============  ==========  ==========
session (FF)                reference register              early arrival  in_data[7]  sign-off
==========================  ==============================  =============  ==========  ==========
func, SDC before wires      ``u_filter.luma_q[250]``        180.94 ps      +20.52 ps   +8.82 ps
func, wires before SDC      ``...g_macro[0]...rdata[5]``    169.24 ps      +8.82 ps    +8.82 ps
shift, SDC before wires     ``spare_22_sdfhx1_1``           165.58 ps      +5.17 ps    +8.86 ps
shift, wires before SDC     ``u_grid.u_row_hist``           176.34 ps      +15.93 ps   +8.86 ps
                            ``.g_port[1]...rdata[3]``
shift, both changes         ``...g_macro[0]...rdata[7]``    169.26 ps      +8.86 ps    +8.86 ps
==========================  ==============================  =============  ==========  ==========

Every input shares its mode's reference, so the gap is the same at every input: the ten worst
inputs of sign-off (``in_data[7]``, ``[9]``, ``[16]``, ``[6]`` and so on, and ``in_valid``) stand
11.70 ps higher in the port paths than in sign-off in func and 3.68 ps lower in shift. All other
ends agree within 0.01 ps: the 300 worst hold ends of each path group (638 ends in func, 300 in
shift), and the ten worst of sign-off in each mode (+6.13 ps at ``u_filter.cr_q[221]``, SI), but for
the two in shift that the kit's files leave unchecked. The func session with the wires read first
and the shift session with both changes match sign-off at every one of these ends.

For this cause, a hold repair timed as the port paths are must keep 12 ps at FF in func on the
inputs that count from a reference register, and no more than its usual margin in shift or at
internal ends. The figure holds for release 1.2's picks only. A layout change that moves the mean
by a fraction of a picosecond can pick another register, whose early arrival may lie anywhere in
the spread of insertion delays at FF (158.3 to 198.8 ps), so the next layout must be checked again
with ``make timer-correlation``. A session that reads the wires before the SDC and takes the clock
gates as sign-off does needs no margin for it. Reading the wires first with the kit's files alone
would leave shift 7.08 ps optimistic. The repair stages run in the place-and-route tool, which
reads the references in its own way (see Crosstalk), and were not timed here.

On release 1.4's layout the picks moved as expected, and the sessions read the inputs as follows. The
gap is the same at every input of a session, and every other end agrees within 0.01 ps:

=================================  ==============================  ============  =============
session (FF)                       reference register              ``in_sof``    gap to
                                                                   hold          sign-off
=================================  ==============================  ============  =============
func, SDC before wires             ``u_grid.u_search.u_buckets``   +27.98 ps     -11.12 ps
                                   ``.g_row[11].g_column[4]``
                                   ``.value[0]``
func, wires before SDC             ``u_grid.u_detector``           +39.10 ps     0.00 ps
                                   ``.score_sol``
shift, SDC before wires            ``u_regs.u_slave``              +35.48 ps     -1.14 ps
                                   ``.read_word[3]``
shift, wires before SDC            ``u_window.edge_first_x[10]``   +41.76 ps     +5.14 ps
shift, both changes                ``u_grid.u_search``             +36.62 ps     0.00 ps
                                   ``.lane_first[6]``
=================================  ==============================  ============  =============

Here the sessions that read the SDC first are pessimistic at the inputs, and every input keeps at
least 28 ps of hold in each session.

The model at the top
--------------------

The model describes the block as one cell whose arcs count from the ``core_clk`` pin, with the clock
tree inside. Its setup and hold values at the inputs already include the block's 5% OCV, and its
delays (clock to output, and ``core_clk`` to ``axi_clk_out``) do not. Neither includes the SDC's
clock uncertainty. The top must therefore apply its own OCV and uncertainty to the model as to its
own cells, and it must be timed with propagated clocks. With ideal clocks, OpenSTA moves the checks
by the model's clock tree path, and hold at the inputs then reads hundreds of picoseconds better than
it is.

The model refers every AXI4-Lite port to ``core_clk``, since a Liberty cell cannot hold the divider.
The top declares the divided clock on the instance's ``axi_clk_out`` pin and gives the paths through
the AXI pins two cycles for setup and none for hold, as in this example for an instance ``u_dbf``::

    create_generated_clock -name axi_clk_out -source [get_ports core_clk] -divide_by 2 \
      [get_pins u_dbf/axi_clk_out]
    set axi_pins [get_pins {u_dbf/s_axi_* u_dbf/irq}]
    set_multicycle_path -setup -end 2 -from [get_clocks axi_clk_out] -through $axi_pins -to [get_clocks core_clk]
    set_multicycle_path -hold -end 1 -from [get_clocks axi_clk_out] -through $axi_pins -to [get_clocks core_clk]
    set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -through $axi_pins -to [get_clocks axi_clk_out]
    set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -through $axi_pins -to [get_clocks axi_clk_out]

Each model is written in a session that holds its own corner alone (``SESSION_CORNER``). With both
corners loaded, the fast model would take the slow corner's clock-to-output and hide hold misses at
the top. The session extracts the wires, writes the SPEF and reads it back, so the model is timed on
exactly the parasitics that are handed off. The model is timed from a copy of the functional SDC
without ``set_driving_cell``, because it would otherwise count the driver of the ``core_clk`` port into
every arc. The clock report does count that driver, so its insertion delays lie above the model's clock
tree path by the driver's delay, which was about 27 ps at SS and 10 ps at FF on the run 05 layout.

Scan chains
-----------

The block has 16 chains, with ``scan_in[i]`` feeding chain i and ``scan_out[i]`` ending it. The flops
are stitched by location after the first global placement, so the order within a chain follows the
layout and is listed only in the netlist. Every scan flop inverts, so a chain of odd length comes out
inverted.

======================  ======  ========
chains                  flops   inverted
======================  ======  ========
every chain but 9       914     no
9                       913     yes
======================  ======  ========

All 14,623 flops of the synthesized netlist are on chains (``make scan-shift`` flushes every chain),
and none of the 162 spare flops. Shift runs with ``test_mode``
and ``scan_en`` at 1, at up to 100 MHz, and ``test_mode`` then also opens every clock gate and passes
``core_clk`` to the AXI side.

Reset order
-----------

Both resets are synchronous and active low. At power-up ``core_rst_n`` is released first, while
``core_clk`` runs, and ``s_axi_aresetn`` at least 4 ``axi_clk_out`` cycles later. The divider has no
reset, so ``axi_clk_out`` has no defined phase until ``core_rst_n`` has been sampled low and then high.
After the core reset the histograms are cleared for 256 cycles, and a frame that starts before then
is filtered but not searched.

Estimates
---------

- The SRAM macros have a typical view only, which serves both corners under the SDC's 10% derate.
  Every figure of a path through an SRAM is therefore an estimate, in the model as in the block's own
  reports.
- Power is 98.65 mW at typical, 22.6 mW of it in the standard cells and the rest in the SRAMs, and
  static IR drop is 0.94% (recorded run, ``runs/11-release-1.4.rst``). Both rest on the SRAMs'
  typical view and are estimates.
- The kit's extraction rules hold a single RC model, so the two SPEF files carry the same values. The
  corners differ in their cell libraries alone.
- The SPEF files and the Liberty models come from the place-and-route tool's extraction, and the clock
  report, the SDC check and the sign-off command use OpenROAD's. Timed by the same tool, the hand-off
  SPEF put the registers' mean ``core_clk`` arrival at SS 3.8 ps earlier on the run 05 layout (315.4
  against 319.2 ps).
- The model covers the functional mode, with ``test_mode`` and ``scan_en`` held at 0. Those two
  ports, the address bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which the block ignores,
  and the constant ``s_axi_bresp`` and ``s_axi_rresp`` have no arcs. Scan shift is not modelled.
- The netlist keeps the tap cells, which have no logic and no Liberty view.
- No figure of the sign-off command and no arc of the Liberty models includes coupling between
  wires. The place-and-route tool's own figures with coupling are given under Crosstalk below.

Crosstalk
---------

The sign-off command times the layout without coupling between wires. The layout flow therefore has
a crosstalk stage of its own after the shift hold ECO (``flow/xtalk.tcl``), in which the
place-and-route tool times the routed layout with its coupling terms on, as described in
``tools/README.rst``. It repairs setup at SS in func with the slow corner alone, then hold at FF in
func and in shift with both corners loaded, and routes each change incrementally. ``make coupling``
then times the final layout with coupling at SS (setup) and FF (hold) in both modes and lists the
nets whose delay coupling moves most (``reports/coupling.txt``).

==================  ================  ================
check               plain             with coupling
==================  ================  ================
setup, SS, func     +44.1 ps          -33.5 ps
setup, SS, shift    +5412.1 ps        +5189.2 ps
hold, FF, func      +7.4 ps           +3.0 ps
hold, FF, shift     +7.4 ps           +5.7 ps
==================  ================  ================

With coupling, two ends of setup at SS in func miss by 33.5 ps each (-67.0 ps in all). Both are scan
inputs (SI) of line 0 SRAM capture flops, and the worst path starts at ``scan_in[15]``. Without
coupling the same two ends have +107.1 and +112.8 ps.

The place-and-route tool's timer and the sign-off timer differ by tens of picoseconds at some ends,
so ``make coupling-estimate`` adds the coupling change at each end to the sign-off command's own
slack there (``runs/11``):

==================  ===========  ====================================================
check               estimate     worst end
==================  ===========  ====================================================
setup, SS, func     -61.6 ps     the SI pin of ``u_window.g_line[0]`` SRAM capture flop
                                 ``rdata[23]`` of macro 0, from a scan hop
hold, FF, func      +5.1 ps      write-data pin 16 of a column histogram SRAM
hold, FF, shift     +5.1 ps      the same pin
==================  ===========  ====================================================

Hold holds at every end. Setup at SS in func does not: 28 ends fall below zero, 5 scan inputs (SI)
down to -61.6 ps and 23 data inputs down to -9.0 ps, among them ``u_output.fifo_count[2]``, the row
histogram's ``row_word`` and ten ``in_data`` port registers at -0.0 to -2.0 ps. At each of these ends
the place-and-route tool's plain slack stands about 28 ps above the sign-off slack, so the crosstalk
stage, which aims at 20 ps with coupling in that timer, left them short. The item is open in
``signoff/pending``. In func the SI pins take nothing while ``scan_en`` is 0, but they are timed as
any other end. The largest coupling delays at SS are on the outputs of the line buffers' SRAM capture
flops, which drive 37 to 66 um of wire.

Coupling stays outside the sign-off command's timing, so these figures come from the place-and-route
tool's own timer and are estimates.

Spare cells
-----------

The block holds 54 groups of spare cells for metal-only fixes, on a 9 x 6 grid over the core. Each
group was moved to the nearest free place within 20 um of its grid point, and the farthest logic cell
lies 24 um from a group. Every group has the same cells, all RVT:

=============  =====  ==================================================================
cell           count  use
=============  =====  ==================================================================
SDFHx1         3      scan flop, output QN; clock, D, SI and SE tied low
AO22x1         2      AND-OR, which with a spare inverter stands in for a 2:1 mux
NAND2x1        3
NOR2x1         3
INVx2          3
BUFx2          2
BUFx4          1
TIELOx1        1      holds the flops', AO22s' and buffers' inputs low
TIEHIx1        1      holds the inverters', NAND2s' and NOR2s' inputs high
=============  =====  ==================================================================

The 1,026 cells take 129.1 um2, 1.09% of the standard-cell area. All of them are free in release 1.4,
whose layout is new, and ``spares.txt`` lists them all. They are placed after the scan
chains are stitched, fixed and marked dont_touch in every later stage, so no repair moves or removes
them and none of their flops is on a chain or on the clock tree. With these ties every output rests
low, and the outputs are left open. They
drive nothing, so the equivalence check and the sign-off command need no entry for them.

``spares.txt`` lists each spare by group with its lower-left corner in um (block coordinates), from
the final DEF. ``make spares`` checks that every spare of every group is in the final layout, where
placement put it and with its tie connections. To use a spare in a metal-only fix, take its inputs off
the tie cell, connect them and its output on the metal layers, and, for a flop, connect its clock to
the nearest leaf net of the ``core_clk`` tree. The flop then also needs its SE and SI held low (or
taken into a chain by a new ``scan_in`` hop) and its timing checked at both corners.

Synthesis warnings
------------------

Synthesis ends with warnings of four kinds that the sections above do not cover. None of them needs a
change of the RTL or the constraints. The log lines and their codes are listed in Tools, section
Synthesis warnings.

Read past the end of the output FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The output FIFO keeps 23 entries behind its output register (``store`` in ``dbf_output``) and names
them with five-bit pointers, so synthesis warns that the read ``store[read_ptr]`` could pass entry 22.
Simulation would give x there and the netlist any value. The read never gets there, because reset
clears both pointers and each wraps from 22 to 0. ``make proofs`` proves this by k-induction on
the output FIFO alone, with every input free after a first cycle in reset
(``tb/formal/output_fifo.sby``). It passes in about a second. The planted fault
``output_fifo_late_wrap`` of the sign-off configuration makes the read pointer wrap one entry late, and the base case then finds it at 23 after 26 steps. The equivalence check takes the x
values of its reference as free (Tools, section Equivalence), and this read is one of their sources.

Divided clock and the registers of the same edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``axi_clk`` is the divider flop ``u_clock_div.q`` through the test mux, and ``core_clk`` clocks that
flop. A simulator updates ``q`` together with every other ``core_clk`` register of the edge and only
then raises ``axi_clk``, so an ``axi_clk`` register takes the new value of a ``core_clk`` register
written at that edge. Verilator, which runs the testbench for the sign-off command, and the
project's own simulator both order it so. On silicon the clock tree brings both clocks to their flops
together (section Clock entry and port budgets), and an ``axi_clk`` flop takes the value from before
the edge, which is what timing checks.

We keep the two orders from ever meeting. The divider gives ``q`` to the core side as ``axi_high``,
and every ``core_clk`` register that an ``axi_clk`` register reads is written only at edges where
``axi_high`` is 1 before the edge. ``axi_clk`` falls there, or stays low at the edge that releases
``core_rst_n``, so it never rises at such an edge. The value that an ``axi_clk`` edge takes has then
been stable for a whole core cycle, and RTL simulation, netlist simulation and silicon take it at the
same edge. The interface document gives the resulting latencies (section Clock crossings). The
crossings are these:

===================  ================================================  ========================================
direction            registers                                         how the data are held
===================  ================================================  ========================================
core_clk to axi_clk  ``u_event_hold.events_held``, read by             written where ``axi_clk`` falls. An
                     ``irq_status``, ``geom_status`` and ``irq``       event at a rising edge waits in
                                                                       ``events_owed`` for the next falling
                                                                       edge, so exactly one ``axi_clk`` edge
                                                                       takes each event
core_clk to axi_clk  ``u_core_settings.load_done_held``, read by       as ``events_held``, with ``load_owed``
                     ``update_pending``, ``irq_status`` and ``irq``
core_clk to axi_clk  ``u_status_hold.status_word``, read into          written where ``axi_clk`` falls, with
                     ``s_axi_rdata``                                   the status word (grid lock, pitch and
                                                                       phase, measured size, search cycles
                                                                       or busy) that ``read_word`` selects
axi_clk to core_clk  ``u_regs.settings``, ``update_pending`` and       written at ``axi_clk`` edges alone and
                     ``regs_dirty``, read by ``u_core_settings``,      read by the core before they change,
                     and ``u_regs.u_slave.read_word``, read by         in simulation as on silicon
                     ``u_status_hold``
===================  ================================================  ========================================

No other ``core_clk`` register is read by an ``axi_clk`` register. The status sources stay as they
were, because the core reads them too. ``status_word`` holds only the word of the read in flight,
32 flops in place of the 79 status bits. ``read_word`` is set by the ``axi_clk`` edge that takes the
address, and ``s_axi_rdata`` is loaded at an ``axi_clk`` edge after that, so at least one falling
edge comes between them and the word is always the one addressed. Besides ``status_word`` the
crossing needs one flop for each event (``events_owed``) and one for the acknowledge (``load_owed``),
which replace the flops that used to stretch them to two core cycles.

A core reset clears ``events_held`` and ``load_done_held`` at a falling edge as well, and clears the
two owed registers at once, so an event or acknowledge that no ``axi_clk`` edge has taken is dropped
with the reset. ``status_word`` has no reset and takes the status reset values at the next falling
edge. At power-up ``q`` is x until ``core_rst_n`` is released, so in four-state simulation the
crossing registers stay x until the second core edge after the release, and ``status_word`` until the
first read sets ``read_word``. No ``axi_clk`` register takes them before then, since ``s_axi_aresetn``
is held for at least four ``axi_clk_out`` cycles longer and a read waits for its word. In ``test_mode``
``axi_clk`` is ``core_clk`` and the rule does not hold, but no register access runs in test mode. The new flops are ordinary flops without an asynchronous reset, and scan takes them.

Synthesis still warns at the divider and at the same 20 registers of the AXI slave and the register
file, because it judges by structure alone. ``axi_clk`` comes from a ``core_clk`` flop, and each of
the 20 reads registers that a ``core_clk`` edge changes. Fifteen of them take data only from AXI
inputs and other ``axi_clk`` registers, which simulation and silicon order alike. The other five
(``s_axi_rdata``, ``irq``, ``irq_status``, ``geom_status`` and ``update_pending``) read the crossing
registers above, which hold at every edge that raises ``axi_clk``. Synthesis cannot see that, since
the hold comes from the enable ``axi_high`` and not from the clocks. Only an ``axi_clk`` that no flop
drives would silence the warnings, and the clock tree and the port timing of ``axi_clk_out`` are
built on the divider flop, so the warnings stay.

The assertion ``a_crossing_stable`` in ``dbf`` checks the rule: at every core edge that raises
``axi_clk`` the three crossing registers hold. Both simulators check it on every testbench run, and a
failure fails the run. It fired on a copy of ``dbf_event_hold`` that wrote ``events_held`` at every
edge. No timing exception is added. The crossing paths are timed as before, setup in one core
period and hold at the same edge.

Clock gates from the barred list
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The netlist holds 200 of the kit's clock gate ``ICGx1_ASAP7_75t_R``, each the one cell of a
``dbf_clock_gate``. 192 of them switch the columns of the bucket array, 4 the line buffers' SRAMs,
and one each the column histogram, the row histogram, the search engine and the deringing lanes. The
ASAP7 platform puts every ICG cell on its list of cells that no tool may choose, beside the scan
flops, and the flow keeps both there, so that neither comes into the design unless it is meant to.
The scan flops come in at the scan swap, and the clock gates where the RTL instantiates them. The
list only stops a tool from choosing a cell. Synthesis keeps the instantiated gates under
dont_touch, and no stage builds, adds or resizes a clock gate of its own. The gate is the kit's RVT
cell, and synthesis reads RVT for these gates alone. In layout the scan step checks that every gate
takes ``test_mode`` on its test enable, so that shift opens them all. The clock tree is built
through the gates, and the six in front of the 24 SRAMs are then moved along the tree, given delay
buffers or, where a gate lies far from the top of the tree, a feed buffer from the root net, until the
SRAMs are clocked the planned lead ahead of the flops. The final netlist holds the same 200 cells.

Generated clock on a stand-in pin
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The functional constraints define ``axi_clk`` on the output pin of whatever drives the net
``axi_clk``. Synthesis reads them before it maps the logic, when the net has two drivers in its
view, the output pin of the kept module ``u_clock_div`` and a stand-in for the still unmapped test
mux (``u_clock_div/_logic2068_/Y`` in release 1.4's log). The stand-in has no counterpart in the
netlist, hence the warning. In release 1.4's synthesized netlist the net is driven by pin Y of
``_122206_``, an OA222x2 that forms the test mux, and keeps its name because synthesis is told to keep
it. Synthesis still times ``axi_clk``. Queried after mapping on release 1.1's netlist, with ideal
clocks, it put the clock on 387 registers, the same 387 that that layout's clock report counted, with
these worst paths (the query was not repeated on the netlists of releases 1.3 and 1.4, whose clock
reports count 389 ``axi_clk`` flops):

=====================  ==========  ==========================================================================
clocks                 slack       worst path
=====================  ==========  ==========================================================================
core_clk to axi_clk    +454.8 ps   ``u_grid.u_search.u_col_lock.locked`` to ``u_regs.u_slave.s_axi_rdata[0]``
axi_clk to core_clk    +446.0 ps   ``u_regs.update_pending`` to ``u_core_settings.settings[31]``
axi_clk to axi_clk     +1252.3 ps  ``u_regs.u_slave.read_word[6]`` to ``u_regs.u_slave.s_axi_rdata[1]``, in a
                                   period of 1882 ps
=====================  ==========  ==========================================================================

The estimate report (``synth_estimate.txt``) gives the period of ``core_clk`` alone, and its latest
paths all lie in ``core_clk``, so it cannot show this by itself. Layout and sign-off read the same
constraint on the mapped netlist, where the query finds the one pin ``_122206_/Y``. The clock tree
stage finds the divider from that pin and levels ``axi_clk`` with ``core_clk``, and the sign-off
command's copy of the constraints defines ``axi_clk`` on the mux's output at SS, TT and FF, with
``core_clk`` stopped at the mux's two bypass inputs. The flow therefore needs no fix. A test mux
instantiated as a kit cell, as the clock gates are, would give synthesis a cell to keep by name, but
it changes the netlist and waits for a later release.

Determinism and renewal
-----------------------

Release 1.4's layout was built three times from committed files, twice in clean clones with an
empty build folder (the second in the release run). Each gave the same DEF and GDS, and the release
run's ``make handoff`` gave the committed sums of every large view. Earlier, three runs of
``make handoff`` on the run 05 layout gave the same bytes for every view, the Liberty
models and the SPEF files included, although the sign-off command allows the Liberty models to differ
by 1%. The hand-off SDCs took their present form in the last of the three. The writers' own header lines, which name the writing program and
its build, are replaced by one line saying that ``make handoff`` generated the file, and the target
fails if a committed view holds an absolute path, a date, a time of day or the host name. The GDS is
written without KLayout's timestamps, and two merges of the same DEF gave the same bytes.

``SHA256SUMS`` holds a hash of the layout's committed inputs (RTL, constraints, the synthesis and
layout scripts and the flow settings) beside the sum of each large view. ``make handoff`` compares the
built sums with the committed ones. It fails if a view differs while the inputs are the same, and it
reports the committed sums as stale when the inputs have changed. After a legitimate change of the
layout, check the new views and run ``make handoff-renew``, which copies the built views and their sums
into ``handoff/``. The sign-off command then holds every committed view to the built one
(``[[rebuilt]]`` in ``signoff/dbf.toml``).
