# Repair against crosstalk on the routed layout, one corner and mode a session

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(COUPLING_TERMS)

# Setup is repaired with the slow corner alone. Hold is repaired with both corners loaded, so that
# no hold buffer costs setup at the slow corner.
set mode $::env(TIMING_MODE)
set side [dict get {setup max hold min} $::env(XTALK_CHECK)]
set corner [dict get {max slow min fast} $side]
if {$side eq "max" && $corners ne "slow"} {
  error "xtalk: setup is repaired with the slow corner alone, not {$corners}"
}
if {$side eq "min" && [llength $corners] != 2} {
  error "xtalk: hold is repaired with both corners loaded, not {$corners}"
}

read_def $::env(XTALK_IN)
keep_spares
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  # the divider's test mux, as in the hold ECO stage
  set divider_mux [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]]
  set_disable_inferred_clock_gating $divider_mux
}
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)

# The coupling capacitances survive only a round trip through SPEF.
proc read_coupled_wires {name} {
  set spef $::env(RESULTS)/xtalk_${name}.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner -keep_capacitive_coupling $spef
  }
}

proc report_worst {label} {
  set slack [worst_slack -$::side -corner $::corner]
  set line [format "xtalk %s %s %s: worst %s slack %.1f ps" $::corner $::mode $label $::env(XTALK_CHECK) $slack]
  if {$::side eq "min"} {
    append line [format ", setup at slow %.1f ps" [worst_slack -max -corner slow]]
  }
  puts $line
  return $slack
}

read_coupled_wires ${corner}_${mode}_before
coupling_terms 0
report_worst "plain, before"
coupling_terms 1
set slack [report_worst "with coupling, before"]

# Rounds of repair at the ends that coupling makes miss, each routed and extracted again
set cells_before [llength [get_cells *]]
for {set round 1} {$round <= 3 && $slack < 0} {incr round} {
  global_route -start_incremental
  if {$side eq "max"} {
    repair_timing -setup -setup_margin $::env(XTALK_SETUP_MARGIN)
  } else {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -max_buffer_percent 1
  }
  legalize
  check_placement
  global_route -end_incremental
  connect_supplies
  detailed_route -output_drc $::env(REPORTS)/xtalk_${corner}_${mode}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set violations [detailed_route_num_drvs]
  if {$violations} {
    error "xtalk: $violations router violations in round $round"
  }
  read_coupled_wires ${corner}_${mode}_$round
  set slack [report_worst "with coupling, round $round"]
}
puts "xtalk $corner $mode: [expr {[llength [get_cells *]] - $cells_before}] cells added"
coupling_terms 0
report_worst "plain, after"

write_def $::env(XTALK_OUT)
