# Clock report of the final layout: insertion delay, skew, SRAM clock lead and hold buffers

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
read_def $::env(RESULTS)/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# One corner a session: with both loaded, axi_clk takes the slow delays up to its divider at the fast
# corner too.
if {[llength $corners] != 1} {
  error "clock report: the session holds the corners {$corners}; set SESSION_CORNER"
}
set corner $corners

# Extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/final_$corner.spef
read_spef -corner $corner $::env(RESULTS)/final_$corner.spef

# Rising-edge arrival at a clock pin, midway between early and late, in ps
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "clock report: no $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Flops of each clock: register clock pins other than those of macros, clock gates and the
# dividers of generated clocks
proc flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macro_masters} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[get_full_name $cell] in $::dividers} continue
    lappend pins $pin
  }
  return $pins
}

# SRAM groups: the five macros of each line buffer and the four histogram macros
set block [ord::get_db_block]
set macros {}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set groups {}
foreach name $macros {
  set pin [get_pins $name/clk]
  if {[regexp {g_line\\?\[(\d+)} $name -> line]} {
    dict lappend groups "line $line" $pin
  } else {
    dict lappend groups "histogram" $pin
  }
}
foreach group [dict keys $groups] {
  set expected [expr {$group eq "histogram" ? 4 : 5}]
  if {[llength [dict get $groups $group]] != $expected} {
    error "clock report: $group has [llength [dict get $groups $group]] macros, $expected expected"
  }
}
if {[dict size $groups] != 5} {
  error "clock report: [dict size $groups] SRAM groups, 5 expected"
}

set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -startpoints_only -only_cells -flat] {
      lappend dividers [get_full_name $cell]
    }
  }
}

# Registers on port paths: those behind every input but the clocks, the reset, AXI, pixel and test
# inputs among them, and those ahead of every output. The pixel-stream port registers are a group of
# their own.
# The database escapes the brackets of a name, and the timer does not.
set pixel_registers [lmap entry [dict values [pixel_port_registers]] {string map {\\ {}} [lindex $entry 0]}]
if {[llength $pixel_registers] != 87} {
  error "clock report: [llength $pixel_registers] pixel-stream port registers, 87 expected"
}
set port_registers {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] {
  lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]

set report [open $::env(REPORTS)/clock_report_$corner.txt w]
set core_flops [flop_pins core_clk]
set axi_flops [flop_pins axi_clk]
set port_flops {}
set pixel_flops {}
foreach pin $core_flops {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {$name in $port_registers} {
    lappend port_flops $pin
  }
  if {$name in $pixel_registers} {
    lappend pixel_flops $pin
  }
}
if {[llength $pixel_flops] != [llength $pixel_registers]} {
  error "clock report: [llength $pixel_flops] of the [llength $pixel_registers] pixel-stream port registers are core_clk flops"
}
puts $report [format "core_clk flops %d (%d on port paths, %d pixel-stream port registers), axi_clk flops %d, SRAMs %d" \
  [llength $core_flops] [llength $port_flops] [llength $pixel_flops] [llength $axi_flops] \
  [llength [concat {*}[dict values $groups]]]]

puts $report "\n$corner corner (ps)"
puts $report [format "%-28s %8s %8s %8s" "insertion delay" min mean max]
set core_times [lmap pin $core_flops {rise_arrival $pin core_clk $corner}]
set sram_times {}
dict for {group pins} $groups {
  dict set sram_times $group [lmap pin $pins {rise_arrival $pin core_clk $corner}]
}
set axi_times [lmap pin $axi_flops {rise_arrival $pin axi_clk $corner}]
lassign [stats $core_times] core_min core_mean core_max
set core_all [concat $core_times {*}[dict values $sram_times]]
puts $report [format "%-28s %8.1f %8.1f %8.1f" "core_clk flops and SRAMs" {*}[stats $core_all]]
puts $report [format "%-28s %8.1f %8.1f %8.1f" "core_clk flops" $core_min $core_mean $core_max]
puts $report [format "%-28s %8.1f %8.1f %8.1f" "pixel-stream port registers" \
  {*}[stats [lmap pin $pixel_flops {rise_arrival $pin core_clk $corner}]]]
puts $report [format "%-28s %8.1f %8.1f %8.1f" "axi_clk flops" {*}[stats $axi_times]]
dict for {group times} $sram_times {
  puts $report [format "%-28s %8.1f %8.1f %8.1f" "SRAM $group" {*}[stats $times]]
}
puts $report [format "core_clk skew over flops %.1f" [expr {$core_max - $core_min}]]
lassign [stats [lmap pin $port_flops {rise_arrival $pin core_clk $corner}]] port_min - port_max
puts $report [format "core_clk registers on port paths from %.1f to %.1f" $port_min $port_max]
dict for {group times} $sram_times {
  lassign [stats $times] - mean
  puts $report [format "SRAM %-10s ahead of the flops' mean by %.1f" $group [expr {$core_mean - $mean}]]
}

# Hold buffers: the cells that hold repair added, by their name
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $::env(HOLD_BUFFER_NAMES) [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts $report [format "\nhold buffers %d, %.1f um2, %.2f%% of the standard-cell area (%.1f um2)" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
close $report
