# Clock tree and clock branch balance, at the slow corner alone

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/spares.tcl

# The branches are balanced against arrivals at the slow corner. With the fast corner loaded too,
# axi_clk would take fast delays up to its divider, so this session holds one corner and the repair
# that follows (cts_repair.tcl) reads the result with both.
if {$corners ne "slow"} {
  error "cts: the session holds the corners {$corners}; set SESSION_CORNER=slow"
}

read_def $::env(RESULTS)/placed.def
keep_spares
source $::env(LAYOUT_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at the slow layers' 51 ohm/um. The tree is routed on M4 and
# up, so it is estimated on M5. Note that once set_routing_layers has been given, the estimates of
# estimate_parasitics take the mean of the clock layers instead: the two settings gave the same
# arrivals to 0.1 ps on the routed tree.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# Port budgets follow the tree from here on: the SDC now refers them to a register near the mean
# clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# axi_clk level with core_clk, SRAM clocks ahead of the registers
balance_clock_branches $::env(SRAM_CLOCK_LEAD) $::env(REPORTS)/cts_branches.txt
buffer_divider_loads axi_clk
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency > $::env(REPORTS)/cts_tree_latency.txt

write_def $::env(RESULTS)/cts_tree.def
