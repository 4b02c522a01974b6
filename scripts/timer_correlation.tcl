# Hold at the fast corner with the parasitics read after the SDC (as in the flow's sessions) or before it (as in sign-off)

proc fail {message} {
  error "timer correlation: $message"
}

set session_corner $::env(SESSION_CORNER)
set mode $::env(TIMING_MODE)
set order $::env(SPEF_ORDER)
if {$order ni {after before}} {
  fail "SPEF_ORDER is '$order', not after or before"
}
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set spef $::env(RESULTS)/final_$session_corner.spef
set prefix $::env(REPORTS)/correlation_${session_corner}_${mode}_$order
if {[info exists ::env(CORRELATION_LIBERTY)]} {
  append prefix _mended
}
set ends_file $::env(CORRELATION_ENDS)
foreach file [list $::env(RESULTS)/final.def $spef $sdc $ends_file] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Sign-off reads its own copies of the kit's SEQ Liberty files, without the condition on the clock
# gate's falling GCLK arc. Where a gate is held open, as in shift, the timer otherwise drops the
# gate's rising arc, and its flops get no clock. A folder of such copies replaces the kit's files of
# the same name.
set copies 0
if {[info exists ::env(CORRELATION_LIBERTY)]} {
  rename read_liberty read_kit_liberty
  proc read_liberty {args} {
    set copy [file join $::env(CORRELATION_LIBERTY) [file tail [lindex $args end]]]
    if {[file readable $copy]} {
      incr ::copies
      lset args end $copy
    }
    read_kit_liberty {*}$args
  }
}
source $::env(FLOW_DIR)/corners.tcl
if {[info exists ::env(CORRELATION_LIBERTY)] && !$copies} {
  fail "no Liberty file of the corner in $::env(CORRELATION_LIBERTY)"
}
read_def $::env(RESULTS)/final.def
set ::clock_tree_built 1

# The SDC picks the reference pin of every port budget from the arrivals that the session holds
# when it is read, so the parasitics come first in sign-off's order. Sign-off reads them again after
# the SDC, and so do we.
if {$order eq "before"} {
  read_spef -corner $session_corner $spef
}
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  set divider_mux [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]]
  set_disable_inferred_clock_gating $divider_mux
}
source $platform/setRC.tcl
read_spef -corner $session_corner $spef

set summary [open $prefix.txt w]
puts $summary "$copies Liberty files from sign-off's copies"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $summary "reference pin $key"
}
lassign [::clock_arrival::measure core_clk] clock sinks
puts $summary [format "mean clock arrival %.2f ps over %d registers" [mean_clock_arrival core_clk] [dict size $sinks]]

# Register clock pins that no clock reaches, the spare flops among them
set unclocked [open ${prefix}_unclocked.txt w]
set count 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    puts $unclocked [get_full_name $pin]
    incr count
  }
}
close $unclocked
puts $summary "$count register clock pins without a clock"

# Worst hold ends, one path each
set paths [find_timing_paths -path_delay min -group_path_count $::env(CORRELATION_COUNT) -endpoint_path_count 1 -sort_by_slack]
set table [open ${prefix}_ends.tsv w]
foreach path $paths {
  set points [get_property $path points]
  puts $table [format "%.3f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property [lindex $points end] pin]] [get_full_name [get_property [lindex $points 0] pin]]]
}
close $table

# Slack at the ends that the other timer names
set named [open $ends_file]
foreach name [split [string trim [read $named]] \n] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts $summary "slack at $name: no such pin"
    continue
  }
  puts $summary [format "slack at %s: %.3f ps" $name [get_property $pin slack_min]]
}
close $named
close $summary

report_checks -to [sta::find_pin {u_input.port_data[7]$_DFFE_PP_/D}] -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 2 > ${prefix}_in_data_7.txt
puts [string trim [read [open $prefix.txt]]]
