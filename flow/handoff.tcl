# Hand-off views of the final layout at one corner

set view_corner $::env(SESSION_CORNER)
if {$view_corner ni {slow fast}} {
  error "handoff: SESSION_CORNER is '$view_corner', not slow or fast"
}
set view $::env(HANDOFF)/$::env(DESIGN_NAME)

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/corners.tcl

# With both corners loaded, the fast model would take the slow corner's clock-to-output.
set loaded [lmap scene [get_scenes] {get_name $scene}]
if {$loaded ne [list $view_corner]} {
  error "handoff: the session holds the corners {$loaded}, not $view_corner alone"
}

read_def $::env(RESULTS)/final.def
source $platform/setRC.tcl

# Extracted wires, timed as the top will read them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${view}_$view_corner.spef
read_spef -corner $view_corner ${view}_$view_corner.spef

# The model would count a port's driving cell into every arc from that port, the clock's included,
# so the views are timed from a copy of the functional SDC without set_driving_cell.
set sdc [open $::env(SDC_FUNC)]
set lines [split [read $sdc] \n]
close $sdc
set views_sdc $::env(REPORTS)/handoff_${view_corner}.sdc
set sdc [open $views_sdc w]
puts -nonewline $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $sdc

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $view_corner -library_name $::env(DESIGN_NAME)_$view_corner ${view}_$view_corner.lib

# Abstract and netlist, the same at both corners. M2 to M7 carry signals over the whole block and
# M8 and M9 the grid, so the abstract blocks every layer in use across the die.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $view.v
}

# Slack of the session that wrote the model
set report [open $::env(REPORTS)/handoff_${view_corner}_timing.txt w]
foreach {side check} {max setup min hold} {
  puts $report [format "%s %s wns %.2f tns %.2f" $view_corner $check \
    [worst_slack -$side -corner $view_corner] [total_negative_slack -$side -corner $view_corner]]
}
close $report
