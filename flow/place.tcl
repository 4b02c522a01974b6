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

# Pixel-stream port registers in the row nearest their pin, fixed for global placement. A row
# already holding a tap or another register there passes the register to the next row out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($::env(PORT_REGISTER_INSET) * $dbu)}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach other $fixed {
    if {[lindex $other 1] < [$box yMax] && [lindex $other 3] > [$box yMin]} {
      lappend taken [list [lindex $other 0] [lindex $other 2]]
    }
  }
  lappend rows [list $row $taken]
}
set port_registers {}
dict for {port entry} [pixel_port_registers] {
  set inst [$block findInst [lindex $entry 0]]
  lappend port_registers $inst
  set pin [[$block findBTerm $port] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west [expr {[$pin xMax] < ([$core xMin] + [$core xMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set target [expr {$west ? [$core xMin] + $inset : [$core xMax] - $inset - $width}]
  set order [lsort -integer -index 0 [lmap item $rows {
    set box [[lindex $item 0] getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $item
  }]]
  set done 0
  foreach candidate $order {
    lassign [lindex $candidate 1] row taken
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + $site * (($target - [$box xMin]) / $site)}]
    for {set step 0} {$step < 40} {incr step} {
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] + $site && $x + $width + $site > [lindex $span 0]} {
          set free 0
        }
      }
      if {$free} break
      set x [expr {$west ? $x + $site : $x - $site}]
    }
    if {!$free} continue
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set index [lsearch -exact -index 0 $rows $row]
    lset rows $index 1 end+1 [list $x [expr {$x + $width}]]
    set done 1
    break
  }
  if {!$done} {
    error "place: no room for the port register of $port"
  }
}
puts "place: [llength $port_registers] pixel-stream port registers fixed beside their pins"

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
legalize

# Setup repair at placement
estimate_parasitics -placement
repair_timing -setup
legalize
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
