# Global routing, repair on global routes, detailed routing

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/spares.tcl
read_def $::env(RESULTS)/cts.def
keep_spares
source $::env(LAYOUT_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)

# Global routing. It stops on overflow, and detailed routing never starts.
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing
report_corners global_route_before_repair

# Repair on global routes. test_mode and scan_en are constant in both modes, so the timer puts no
# slew on their nets and repair passes over them, while sign-off still holds them to the slew limit.
# They are freed for design repair alone; the func constraints hold both at 0.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
legalize
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repaired.rpt
connect_supplies
estimate_parasitics -global_routing
report_corners global_route

# Detailed routing waits for timing that is nearly met at both corners.
foreach corner {slow fast} {
  foreach side {max min} {
    if {[worst_slack -$side -corner $corner] < -$::env(ROUTE_START_SLACK)} {
      error "route: $side slack at the $corner corner is [worst_slack -$side -corner $corner] ps after global routing"
    }
  }
}
write_def $::env(RESULTS)/global_route.def

# Detailed routing
connect_supplies
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Hold on extracted wires. The new buffers are routed by an incremental pass.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners detailed_route
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
legalize
check_placement
global_route -end_incremental
connect_supplies
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]
set report [open $::env(REPORTS)/route_violations.txt w]
puts $report "violations $violations"
close $report
puts "route: $violations violations after detailed routing"

write_def $::env(RESULTS)/routed.def
