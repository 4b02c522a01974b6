# Slack of the final layout under one SDC at one corner, for the hand-off SDC check

set timing_corner $::env(SESSION_CORNER)
set side [dict get {slow max fast min} $timing_corner]
set sdc_file $::env(TIMING_SDC)

source $::env(FLOW_DIR)/corners.tcl
if {$corners ne [list $timing_corner]} {
  error "handoff timing: the session holds the corners {$corners}, not $timing_corner alone"
}
read_def $::env(RESULTS)/final.def
read_spef -corner $timing_corner $::env(SPEF)

# Clock-stop pins that the SDC sets once the tree is built, recorded for the hand-off SDC
set sense_pins {}
rename set_sense handoff_set_sense
proc set_sense {args} {
  set clocks {}
  for {set i 0} {$i < [llength $args] - 1} {incr i} {
    if {[lindex $args $i] eq "-clocks"} {
      set clocks [lmap clock [get_clocks [lindex $args $i+1]] {get_name $clock}]
    }
  }
  foreach pin [get_pins [lindex $args end]] {
    lappend ::sense_pins [list $clocks [get_full_name $pin]]
  }
  handoff_set_sense {*}$args
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set table [open $::env(TABLE) w]
puts $table "# $sdc_file at the $timing_corner corner, [dict get {max setup min hold} $side] slack in ps"

# Worst path of each group
with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -format end -digits 4]
set group ""
set groups 0
foreach line [split $text \n] {
  if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group]} {
    continue
  }
  if {$group ne "" && [regexp {^(\S+) .*\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
      $line -> endpoint required actual slack]} {
    puts $table [format "group {%s} %.4f" $group $slack]
    incr groups
    set group ""
  }
}
if {!$groups} {
  error "handoff timing: no path group in the report of $sdc_file"
}

# Worst path through each port. A port under case analysis or without a check has no slack.
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set slack [get_property [get_ports $port] slack_$side]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    puts $table [format "port {%s} %.4f" $port $slack]
  } else {
    puts $table "port {$port} none"
  }
}
close $table

# The reference register that the SDC picked in this session, with its clock arrival, and the stop
# pins, for the writer of the hand-off SDC
if {![info exists ::env(REFERENCES)]} {
  exit
}
set references [open $::env(REFERENCES) w]
puts $references "# $timing_corner corner, rising-edge clock arrival in ps"
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set reference_clocks {}
foreach {-> variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $sdc_text] {
  lappend reference_clocks $clock
  set at [lsearch -exact [set ::$variable] -reference_pin]
  if {$at < 0} {
    error "handoff timing: \$$variable names no reference pin: [set ::$variable]"
  }
  set pin [lindex [set ::$variable] $at+1]
  with_output_to_variable text [list report_arrival -scene $timing_corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "handoff timing: no rising $clock arrival at [get_full_name $pin]"
  }
  puts $references [format "reference %s {%s} %.3f %.3f %.3f" $clock [get_full_name $pin] $early $late \
    [mean_clock_arrival $clock $timing_corner]]
}

# Every other register of those clocks, as a candidate for a reference that serves both corners
foreach clock [lsort -unique $reference_clocks] {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    with_output_to_variable text [list report_arrival -scene $timing_corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      puts $references [format "arrival %s {%s} %.3f %.3f" $clock [get_full_name $pin] $early $late]
    }
  }
}
foreach sense $sense_pins {
  puts $references "sense [list {*}$sense]"
}
close $references
