# Worst paths of the final layout at one corner and in one mode, each with its class

proc fail {message} {
  error "worst paths: $message"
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

# Five paths of each kind, but only the worst of shift setup, which has ten times the period
set count [expr {$mode eq "shift" && $side eq "max" ? 1 : 5}]

source $::env(FLOW_DIR)/corners.tcl
if {$corners ne [list $session_corner]} {
  fail "the session holds the corners {$corners}, not $session_corner alone"
}
read_def $::env(RESULTS)/final.def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# In shift the divider's test mux passes core_clk alone, and the clock gating check that the timer
# infers on it is dropped, as in the hold ECO stage.
if {$mode eq "shift"} {
  set divider_mux [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]]
  set_disable_inferred_clock_gating $divider_mux
}
source $platform/setRC.tcl
read_spef -corner $session_corner $spef

# Path classes, from the scan inputs, the ports, the clocks, the SRAMs and the RTL unit of the
# endpoint. A path into a scan input is a scan hop in either mode, since hold is timed there in func too.
set unit_classes {
  u_grid          "search datapath"
  u_filter        "filter datapath"
  u_regs          "register file"
  u_core_settings "register file"
  u_event_hold    "register file"
  u_status_hold   "register file"
  u_input         "pixel path"
  u_window        "pixel path"
  u_output        "pixel path"
}

proc is_sram {instance} {
  if {$instance eq ""} {
    return 0
  }
  string match fakeram* [get_property $instance ref_name]
}

proc instance_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return ""
  }
  get_cells [file dirname $pin_name]
}

proc classify {start end launch capture} {
  if {[string match */SI $end]} {
    return "scan hop"
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return "port"
  }
  if {$launch ne $capture} {
    return "crossing"
  }
  if {[is_sram [instance_of $start]] || [string match *.u_sram.* $start]} {
    return "SRAM read"
  }
  set unit [lindex [split $end .] 0]
  if {![dict exists $::unit_classes $unit]} {
    fail "no class for the path to $end"
  }
  dict get $::unit_classes $unit
}

# Clock pin of a register or an SRAM
proc clock_pin_of {instance} {
  set name [get_full_name $instance]
  foreach pin_name {CLK clk} {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin ne ""} {
      return $pin
    }
  }
  fail "no clock pin on $name"
}

# Arrival of a clock's rising edge at a pin, late for setup and early for hold, in ps
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene $::session_corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    fail "no $clock arrival at [get_full_name $pin]"
  }
  expr {$::side eq "max" ? $late : $early}
}

# Stages of a path: {kind name cell delay}, a cell arc or a wire
proc stages {points} {
  set result {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_name previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      set instance [instance_of $name]
      if {$instance ne "" && $instance eq [instance_of $previous_name]} {
        lappend result [list cell [get_full_name $instance] [get_property $instance ref_name] $delay]
      } else {
        # a port's own pin has no net of the block, so the wire takes the port's name
        set net [get_nets -quiet -of_objects $pin]
        set wire [expr {$net eq "" || $net eq "NULL" ? $name : [get_full_name $net]}]
        lappend result [list wire $wire "" $delay]
      }
    }
    set previous [list $name $arrival]
  }
  return $result
}

proc largest {stages kind count} {
  set chosen [lsearch -all -inline -index 0 $stages $kind]
  set chosen [lrange [lsort -real -decreasing -index 3 $chosen] 0 [expr {$count - 1}]]
  if {![llength $chosen]} {
    return none
  }
  join [lmap stage $chosen {
    lassign $stage - name cell delay
    if {$cell ne ""} {
      format "%s %s %.1f" $name $cell $delay
    } else {
      format "%s %.1f" $name $delay
    }
  }] ", "
}

set path_ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set path_ends [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $path_ends]
set path_ends [lrange $path_ends 0 [expr {$count - 1}]]
if {[llength $path_ends] != $count} {
  fail "[llength $path_ends] $check paths found, $count expected"
}

# Everything is read off the path ends before any other report, which may free them.
set records {}
# A path from an input without a clock, such as a held test input, has no launching clock, and the
# timer then has no object to give.
proc path_clock {path_end property} {
  if {[catch {get_property $path_end $property} clock] || $clock eq "NULL" || $clock eq ""} {
    return "none"
  }
  get_name $clock
}

foreach path_end $path_ends {
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    fail "a $check path of fewer than two points"
  }
  lappend records [dict create \
    start [get_full_name [get_property [lindex $points 0] pin]] \
    end [get_full_name [get_property [lindex $points end] pin]] \
    launch [path_clock $path_end startpoint_clock] \
    capture [path_clock $path_end endpoint_clock] \
    slack [get_property $path_end slack] \
    stages [stages $points] \
    data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}] \
    capture_latency [sta::time_sta_ui [$path_end target_clk_delay]]]
}

set title [expr {$count == 1 ? "the worst path" : "the $count worst paths"}]
set lines [list [format "%s %s, %s: %s (ps)" $session_corner $mode $check $title]]
set rank 0
foreach record $records {
  incr rank
  dict with record {}

  # Clock latency at the launching register's clock pin (late for setup, early for hold) and at the
  # capturing one, and the register's own clock-to-output
  set start_instance [instance_of $start]
  set clock_to_q ""
  if {$start_instance ne ""} {
    set clock_pin [clock_pin_of $start_instance]
    set launch_latency [clock_arrival $clock_pin $launch]
    set clock_line [format "clock launch %.1f capture %.1f (skew %.1f)" $launch_latency $capture_latency \
      [expr {$capture_latency - $launch_latency}]]
    set arcs [get_timing_edges -from $clock_pin -to [get_pins $start]]
    if {![llength $arcs]} {
      fail "no clock arc from [get_full_name $clock_pin] to $start"
    }
    set delays {}
    foreach arc $arcs {
      foreach edge {rise fall} {
        set delay [get_property $arc delay_${side}_$edge]
        if {$delay ne ""} {
          lappend delays $delay
        }
      }
    }
    set clock_to_q [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$delays]
  } else {
    set clock_line [format "input delay, clock capture %.1f" $capture_latency]
  }

  lappend lines [format "%d. slack %.1f, %s, %s to %s" $rank $slack [classify $start $end $launch $capture] \
    $launch $capture]
  lappend lines "   from $start"
  lappend lines "   to   $end"
  lappend lines [format "   %s, data %.1f in %d cells" $clock_line $data [llength [lsearch -all -index 0 $stages cell]]]
  if {$clock_to_q ne ""} {
    set label [expr {[is_sram $start_instance] ? "SRAM clock-to-q" : "clock-to-q"}]
    lappend lines [format "   %s %.1f (%s)" $label $clock_to_q [get_property $start_instance ref_name]]
  }
  lappend lines "   cells: [largest $stages cell 3]"
  lappend lines "   wires: [largest $stages wire 2]"

  # What limits setup at the worst path
  if {$rank == 1 && $side eq "max" && $mode eq "func"} {
    set cells [lsearch -all -inline -index 0 $stages cell]
    set top [lindex [lsort -real -decreasing -index 3 $cells] 0]
    if {$start_instance eq ""} {
      lappend lines [format "   Limit: the input budget, as the port's delay leaves little of the period. The path inside takes %.1f ps, %.1f ps of it in %s (%s)." \
        $data [lindex $top 3] [lindex $top 1] [lindex $top 2]]
    } else {
      lappend lines [format "   Limit: logic depth. %d cells take %.1f ps after a clock-to-q of %.1f ps, and the capture clock is %.1f ps early." \
        [llength $cells] $data $clock_to_q [expr {-($capture_latency - $launch_latency)}]]
    }
  }
}

set report [open $::env(REPORTS)/worst_paths_${session_corner}_$mode.txt w]
puts $report [join $lines \n]
puts $report ""
close $report
puts [join $lines \n]
