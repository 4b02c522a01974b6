# Fill, final DEF and netlist, and timing on extracted wires

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_def $::env(RESULTS)/xtalk.def
source $::env(LAYOUT_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Filler cells. Decap cells are left out because they can break spacing to the routed wires.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_supply_pins
check_placement

# Extraction drops the router's patches, so the DEF is written first.
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS)/final.v

# Reports at both corners, extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners final
report_clock_skew > $::env(REPORTS)/final_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS)/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $::env(REPORTS)/final_hold_paths.txt
report_design_area > $::env(REPORTS)/final_area.txt
puts [string trim [read [open $::env(REPORTS)/final_timing.txt]]]
