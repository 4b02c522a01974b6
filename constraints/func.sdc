# Solapur-DBF, functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]

# axi_clk
# Defined on the output of the divider's test mux rather than on the divider flop, because the
# clock tree builder stops on a generated clock at a register output. The mux output drives the
# net axi_clk, which synthesis keeps under that name.
set axi_clk_pin [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 $axi_clk_pin

# In functional mode the test mux passes the divider alone, but the timer still takes core_clk
# through the mux's bypass inputs, which would give axi_clk an early latency one divider shorter
# than its late one. Once the clocks are propagated, core_clk stops at those inputs.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $axi_clk_pin] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      # bypass input of the test mux, unused with test_mode at 0
      set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $pin
    }
  }
}

# axi_clk_out, forwarded to the SoC's AXI master
create_generated_clock -name axi_clk_out -source $axi_clk_pin -master_clock axi_clk -divide_by 1 \
  [get_ports axi_clk_out]

# Paths between core_clk and axi_clk need no exception. axi_clk is derived from core_clk with a
# fixed edge relation, so the timer already takes the closest pair of edges, one core period
# (941 ps), both ways. Hold across them is repaired like any other.

# Margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% instead of 5%, on their delays and on
# their setup and hold times alike.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# Test inputs are held inactive in functional mode. test_mode then selects the divided clock and
# leaves the clock gates to their enables, and scan_en selects the functional data of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Pixel input, west edge
set_input_delay {*}$outside -max 612 [get_ports {in_data* in_sof in_eol in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data* in_sof in_eol in_valid}]
set_output_delay {*}$outside -max 612 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Pixel output, east edge
set_input_delay {*}$outside -max 425 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 425 [get_ports {out_data* out_sof out_eol out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* out_sof out_eol out_valid}]

# Core reset
set_input_delay {*}$outside -max 470 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Test ports while the block runs
set_input_delay {*}$outside -max 470 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI4-Lite and interrupt, south edge, counted from the axi_clk_out pin
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                            s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock axi_clk_out -max 753 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 753 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs
set_output_delay -clock axi_clk_out -max 941 [get_ports irq]
set_output_delay -clock axi_clk_out -min 0 [get_ports irq]
