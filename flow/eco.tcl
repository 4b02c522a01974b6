# Hold repair in scan shift on the routed design, routed incrementally

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/spares.tcl
read_def $::env(RESULTS)/routed.def
keep_spares
source $::env(LAYOUT_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

# The routing stage repairs hold with the func constraints only. In shift, test_mode sends core_clk
# straight into the axi_clk tree and the AXI inputs count from core_clk, so some AXI input paths
# gain no margin there. The shift constraints are read alone in this session.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]

# With test_mode at 1 the divider's test mux passes core_clk alone, yet the timer infers a clock
# gating check from the divider output into the mux and finds it 5 ns short. The check means nothing
# in shift, and the repair would otherwise spend buffers on it.
set divider_mux [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]]
set_disable_inferred_clock_gating $divider_mux
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)

# Extracted wires before the change
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners eco_shift_before
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS)/eco_shift_hold_before.txt

# Hold buffers. Only the routed cells stay put; the new buffers are legalized around them.
set cells_before [llength [get_cells *]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
legalize
check_placement
global_route -end_incremental
connect_supplies
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]
puts "eco: [expr {[llength [get_cells *]] - $cells_before}] cells added, $violations violations after detailed routing"
if {$violations} {
  error "eco: $violations router violations"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners eco_shift
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS)/eco_shift_hold.txt
puts [string trim [read [open $::env(REPORTS)/eco_shift_timing.txt]]]

write_def $::env(RESULTS)/eco.def
