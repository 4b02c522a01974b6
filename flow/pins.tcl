# Pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# core_clk in the middle of the gap in the south macro row
set south_spans {}
set north_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set span [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  if {[$box yMin] == [[$block getCoreArea] yMin]} {
    lappend south_spans $span
  } else {
    lappend north_spans $span
  }
}
set south_spans [lsort -real -index 0 $south_spans]
set north_spans [lsort -real -index 0 $north_spans]
set widest 0
for {set i 1} {$i < [llength $south_spans]} {incr i} {
  set left [lindex $south_spans $i-1 1]
  set right [lindex $south_spans $i 0]
  if {$right - $left > $widest} {
    set widest [expr {$right - $left}]
    set clock_x [expr {($left + $right) / 2}]
  }
}
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

# No pins in front of a macro
set exclude {}
foreach span $north_spans {
  lappend exclude -exclude [format "top:%.3f-%.3f" {*}$span]
}
foreach span $south_spans {
  lappend exclude -exclude [format "bottom:%.3f-%.3f" {*}$span]
}

# The register bus goes west of the south macro row, beside the AXI slave.
set bus_end [format %.3f [lindex $south_spans 0 0]]
set_io_pin_constraint -region left:* -pin_names [port_names {in_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {out_*}]
set_io_pin_constraint -region bottom:0-$bus_end -pin_names [port_names {s_axi_* irq core_rst_n axi_clk_out}]
set_io_pin_constraint -region top:* -pin_names [port_names {scan_* test_mode}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 {*}$exclude

# The pixel input pins then move down the west edge, below the histogram macros, into the open
# strip where their registers stand: from WEST_PIN_TOP down at WEST_PIN_PITCH, each on an M4 track.
# Placed last, they leave every other pin where place_pins puts it.
set west_pins [concat in_ready in_valid in_sof in_eol [lsort -dictionary [port_names {in_data*}]]]
set y $::env(WEST_PIN_TOP)
foreach name $west_pins {
  set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer M4 -location [list 0 $track] -force_to_die_boundary
  set y [expr {$y - $::env(WEST_PIN_PITCH)}]
}
