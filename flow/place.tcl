# Placement: scan, taps, global placement, chains, repair and detailed placement

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
read_def $::env(RESULTS)/floorplan.def
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Scan flops
scan_swap

# Taps and end caps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
connect_supplies

# Global placement, then the chains by the places found
global_placement -timing_driven -density $::env(PLACE_DENSITY)
scan_stitch $::env(SCAN_CHAINS) $::env(REPORTS)/scan_chains.txt

# Spare cells, fixed and kept out of the chains
insert_spares

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over inputs under case analysis, but these switch in the other mode.
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${port}_input
}
repair_design
detailed_placement

# Setup repair at placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

connect_supplies
check_supply_pins
check_constraints

# Reports at the slow corner, ideal clocks, placement parasitics
estimate_parasitics -placement
report_wns > $::env(REPORTS)/place_wns.txt
report_tns > $::env(REPORTS)/place_tns.txt
report_worst_slack -max > $::env(REPORTS)/place_worst_slack.txt
report_worst_slack -min >> $::env(REPORTS)/place_worst_slack.txt
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS)/place_paths.txt
report_design_area > $::env(REPORTS)/place_area.txt
foreach name {place_wns place_tns place_worst_slack place_area} {
  set file [open $::env(REPORTS)/$name.txt]
  puts [string trim [read $file]]
  close $file
}

write_def $::env(RESULTS)/placed.def
write_verilog $::env(RESULTS)/placed.v
