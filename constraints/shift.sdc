# Solapur-DBF, scan shift at 100 MHz (times in ps, loads in fF)

# core_clk, the only clock in shift
create_clock -name core_clk -period 10000 [get_ports core_clk]

# axi_clk_out, which carries core_clk through the divider's test mux in shift
create_generated_clock -name axi_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk_out]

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

# In shift, test_mode passes core_clk to the AXI side in place of the divided clock and opens every
# clock gate, and scan_en selects the scan input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port at 40% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set outputs [get_ports {in_ready out_data* out_sof out_eol out_valid s_axi_awready s_axi_wready s_axi_bresp*
                        s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq scan_out*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
