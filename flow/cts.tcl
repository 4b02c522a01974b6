# Clock tree, SRAM clock timing and timing repair at both corners

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_def $::env(RESULTS)/placed.def
source $::env(LAYOUT_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at the slow layers' 51 ohm/um. The tree is routed on M4 and
# up, so it is estimated on M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# Port budgets follow the tree from here on: the SDC now refers them to a register near the mean
# clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# axi_clk level with core_clk, SRAM clocks ahead of the registers
balance_clock_branches $::env(SRAM_CLOCK_LEAD) $::env(REPORTS)/cts_branches.txt
buffer_divider_loads axi_clk
detailed_placement
estimate_parasitics -placement

# The reference pins may move with the branches, so the SDC is read once more.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair, setup first, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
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
