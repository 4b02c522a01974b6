Solapur-DBF integration notes
=============================

The block is hardened flat, with its clock tree, scan chains and power grid inside. This document
gives what chip integration needs beyond the ports and registers, which are in the interface
document.

Hand-off views
--------------

Chip integration takes the block as a set of views written from the final layout
(``build/dbf/final.def``) and its GDS, so every view describes the database that the sign-off command
judges. ``make handoff`` writes them into ``build/dbf/handoff/``:

==============================  ===========  ====================================================================
file                            corner       contents
==============================  ===========  ====================================================================
``dbf.gds``                     both         merged GDS of the final layout
``dbf.lef``                     both         abstract of 345.60 x 172.80 um with 233 signal pins (44 on M4 at
                                             each of the west and east edges, 111 on M5 at the south edge and 34
                                             at the north edge) and the VDD and VSS straps on M9
``dbf.v``                       both         netlist of the final layout, without filler cells
``dbf_func.sdc``                both         constraints of the functional mode, with the port budgets
``dbf_shift.sdc``               both         constraints of scan shift
``clock_report.txt``            both         insertion delay per SRAM group, skew and hold buffers
                                             (``make clock-report``)
``dbf_slow.lib``                slow         Liberty timing model of the functional mode
``dbf_fast.lib``                fast         Liberty timing model of the functional mode
``dbf_slow.spef``               slow         parasitics extracted from the final layout
``dbf_fast.spef``               fast         parasitics extracted from the final layout
==============================  ===========  ====================================================================

How the views are written
-------------------------

``flow/handoff.tcl`` runs once for each corner, and each session loads the Liberty files of its own
corner alone (``SESSION_CORNER=slow`` or ``fast``, which ``flow/corners.tcl`` honours). The script
stops if the session holds any other corner. With both corners loaded, the fast model would take the slow
corner's clock-to-output and hide hold misses at the top. The session reads the final DEF, extracts
the wires with the kit's RC rules, writes the SPEF and reads it back, so the model is timed on exactly
the parasitics that are handed off. It then reads the functional SDC with the clock tree built and
propagated, and writes the model. The SDC that the model is timed with is a copy without
``set_driving_cell``, because the model would otherwise count the driver of the ``core_clk`` port into
every arc. The slow session also writes the abstract and the netlist.

``make handoff`` then reads every view back (``scripts/check_handoff.tcl``). Each Liberty model, the
abstract and each SPEF must list exactly the netlist's 233 ports with the same directions, the abstract
must have the size of the die in the DEF, and each SPEF must close every net that it opens. A missing
or empty view fails the check.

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

Caveats
-------

- The SRAM macros have a typical view only, which serves both corners under the SDC's 10% derate.
  Every figure of a path through an SRAM is therefore an estimate, in the model as in the block's own
  reports.
- The kit's extraction rules hold a single RC model, so the two SPEF files carry the same values
  (they differ only in how the nodes of a few nets are numbered). The corners differ in their cell
  libraries alone.
- The model covers the functional mode, with ``test_mode`` and ``scan_en`` held at 0. Those two
  ports, the address bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which the block ignores,
  and the constant ``s_axi_bresp`` and ``s_axi_rresp`` have no arcs. Scan shift is not modelled.
- The abstract blocks every layer from M1 to M9 over the whole die, so the top cannot route over the
  block. It holds no antenna data.
- The netlist keeps the tap cells, which have no logic and no Liberty view.
- The clock report counts the driver that ``dbf_func.sdc`` puts on ``core_clk``, so its insertion
  delays lie above the model's clock tree path by that driver's delay, about 27 ps at the slow corner
  and 10 ps at the fast one. Its own extraction adds another 3 to 4 ps.
