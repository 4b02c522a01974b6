# Pixel-stream port paths of a final layout at one corner and in one mode: the worst path of each group

proc fail {message} {
  error "port paths: $message"
}

set session_corner $::env(SESSION_CORNER)
set mode $::env(TIMING_MODE)
if {$session_corner ni {slow fast}} {
  fail "SESSION_CORNER is '$session_corner', not slow or fast"
}
if {$mode ni {func shift}} {
  fail "TIMING_MODE is '$mode', not func or shift"
}
set side [dict get {slow max fast min} $session_corner]
set check [dict get {max setup min hold} $side]
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set spef $::env(RESULTS)/final_$session_corner.spef
foreach file [list $::env(RESULTS)/final.def $spef $sdc] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
if {$corners ne [list $session_corner]} {
  fail "the session holds the corners {$corners}, not $session_corner alone"
}
read_def $::env(RESULTS)/final.def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  # the divider's test mux, as in the hold ECO stage
  set divider_mux [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]]
  set_disable_inferred_clock_gating $divider_mux
}
source $platform/setRC.tcl
read_spef -corner $session_corner $spef

# Port registers by side, and the hold buffers between them and their pins
set registers [pixel_port_registers]
set input_registers {}
set output_registers {}
set hold_buffers {}
dict for {port entry} $registers {
  lassign $entry flop gates
  # The database escapes the brackets of a name, and the timer does not.
  set flop [string map {\\ {}} $flop]
  if {[string match in_ready $port] || [string match out_* $port]} {
    lappend output_registers $flop
  } else {
    lappend input_registers $flop
  }
  foreach gate $gates {
    if {[string match $::env(HOLD_BUFFER_NAMES) $gate]} {
      lappend hold_buffers $gate
    }
  }
}
if {[llength $input_registers] != 43 || [llength $output_registers] != 44} {
  fail "[llength $input_registers] input and [llength $output_registers] output port registers, 43 and 44 expected"
}
# Names with brackets match no pattern, so the cells are found by their full names.
set input_cells {}
set output_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {$name in $input_registers} {
    lappend input_cells $cell
  } elseif {$name in $output_registers} {
    lappend output_cells $cell
  }
}
if {[llength $input_cells] != 43 || [llength $output_cells] != 44} {
  fail "[llength $input_cells] input and [llength $output_cells] output port registers found by name"
}

proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![regexp {/(CLK|SI|SE)$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set input_data [data_pins $input_cells]
set output_data [data_pins $output_cells]

# Register and macro pins that out_ready reaches through logic
set block [ord::get_db_block]
set nets [list [[$block findBTerm out_ready] getNet]]
set seen {}
set ready_ends {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      dict set ready_ends [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] 1
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend nets [$other getNet]
      }
    }
  }
}
set ready_data {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![dict exists $ready_ends $name]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $ready_ends $name [get_property $pin lib_pin_name]]} {
      lappend ready_data $pin
    }
  }
}
if {![llength $ready_data]} {
  fail "out_ready reaches no register"
}

# Every search from a port names its ends. The pixel inputs end at their registers' data pins, by
# the cone that found the registers.
set groups [list \
  "in_data, in_sof, in_eol, in_valid"  [list -from [get_ports {in_data* in_sof in_eol in_valid}] -to $input_data] \
  "in_ready"                          [list -to [get_ports in_ready]] \
  "out_data, out_sof, out_eol, out_valid" [list -to [get_ports {out_data* out_sof out_eol out_valid}]] \
  "out_ready"                         [list -from [get_ports out_ready] -to $ready_data] \
  "input port registers into the core" [list -from $input_cells] \
  "core into the output port registers" [list -to $output_data]]

# At the fast corner in shift, a first search with -from or -through did not end, even with its ends
# named: it was stopped after four hours, and in trials after 3 to 15 minutes. Once a search without
# either has brought the timing up to date, the same searches take seconds, so the session's worst
# path is found first.
set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  fail "no $check path in the session"
}

set report [open $::env(REPORTS)/port_paths_${session_corner}_$mode.txt w]
puts $report [format "%s %s, %s (ps): %d input and %d output port registers, %d hold buffers between them and their pins" \
  $session_corner $mode $check [llength $input_registers] [llength $output_registers] [llength $hold_buffers]]
set points [get_property $worst points]
puts $report [format "  %-40s %8.1f  %s -> %s" "worst of the session" [get_property $worst slack] \
  [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
set details {}
foreach {name arguments} $groups {
  # one path for each path group, the worst first
  set path_ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    fail "no $check path for $name"
  }
  set path_end [lindex $path_ends 0]
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  puts $report [format "  %-40s %8.1f  %s -> %s" $name [get_property $path_end slack] $start $end]
  lappend details $name $arguments
}
close $report

# The worst path of each group in full
set full [open $::env(REPORTS)/port_paths_${session_corner}_${mode}_full.txt w]
close $full
foreach {name arguments} $details {
  set full [open $::env(REPORTS)/port_paths_${session_corner}_${mode}_full.txt a]
  puts $full "\n=== $name"
  close $full
  report_checks {*}$arguments -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(REPORTS)/port_paths_${session_corner}_${mode}_full.txt
}
puts [string trim [read [open $::env(REPORTS)/port_paths_${session_corner}_$mode.txt]]]
