# Floorplan: outline, rows, tracks, macros, pins and power grid

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/common.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FUNC)

# Cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline. The core is sized for the target utilization at the given aspect, with its height a
# multiple of 2.16 um, where the 0.27 um rows meet the 0.048 um M4 tracks, so that macros flush
# with either edge have their pins on track. The margins keep the die at the same aspect.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set step 2.16
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_height [expr {$step * round(sqrt($core_target * $aspect) / $step)}]
}
set core_width [expr {$core_height / $aspect}]
set margin_y $step
set margin_x [expr {$margin_y / $aspect}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $core_util]
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" $core_util]
close $report

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl

write_def $::env(RESULTS)/floorplan.def
