# Timing repair after the clock tree, at both corners

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/spares.tcl
read_def $::env(RESULTS)/cts_tree.def
keep_spares
source $::env(LAYOUT_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Repair, setup first, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
legalize
check_placement

connect_supplies
check_supply_pins

# Reports at both corners, placement parasitics
estimate_parasitics -placement
report_corners cts
report_clock_skew > $::env(REPORTS)/cts_skew.txt
report_clock_latency > $::env(REPORTS)/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS)/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS)/cts_hold_paths.txt
report_design_area > $::env(REPORTS)/cts_area.txt
puts [string trim [read [open $::env(REPORTS)/cts_timing.txt]]]
puts [string trim [read [open $::env(REPORTS)/cts_area.txt]]]

write_def $::env(RESULTS)/cts.def
write_verilog $::env(RESULTS)/cts.v
