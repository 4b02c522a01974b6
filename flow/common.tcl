# Procedures shared by the stages

# Supply pins of every cell, taps and macros included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Every supply pin of every instance on a net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# No endpoint without a check and no clock pin without a clock. A port that carries a generated
# clock is listed as an endpoint without a delay, and is left out here, and so are the clock pins of
# the spare flops, which are tied low.
proc check_constraints {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
    -generated_clocks -loops > $::env(REPORTS)/check_setup.txt
  set report [open $::env(REPORTS)/check_setup.txt]
  set gaps 0
  set listed 1
  foreach line [split [read $report] \n] {
    if {[regexp {^\s+(\S+)} $line -> name]} {
      set listed 1
      if {$name ni $clock_ports && ![regexp {^spare_\d+_sdfh\w*/CLK$} $name]} {
        puts "constraints: $line"
        incr gaps
      }
    } elseif {[string trim $line] ne ""} {
      if {!$listed} {
        incr gaps
      }
      puts "constraints: $line"
      set listed 0
    }
  }
  if {!$listed} {
    incr gaps
  }
  close $report
  if {$gaps} {
    error "the constraints leave $gaps gaps, see check_setup.txt"
  }
}

# Pixel-stream port registers: the flop that captures each pixel input and the flop that drives
# each pixel output, found through the gates between port and flop. A port whose cone reaches more
# than one flop has no register of its own (out_ready, which steers the output FIFO) and is left
# out. Returns a dict of port name to {flop, the cells between port and flop}.
set pixel_inputs {in_data* in_sof in_eol in_valid out_ready}
set pixel_outputs {in_ready out_data* out_sof out_eol out_valid}

proc is_register {inst} {
  regexp {^(DFF|SDF|fakeram)} [[$inst getMaster] getName]
}

# Flops and gates of the cone behind a net, forward from a port's input or back from its output.
# The search ends as soon as the cone holds a second flop or more than 64 gates.
proc port_cone {net forward} {
  set flops {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[is_register $inst]} {
        if {$name ni $flops} {
          lappend flops $name
        }
        if {[llength $flops] > 1} {
          return [list $flops $gates 0]
        }
        continue
      }
      if {$name in $gates} continue
      lappend gates $name
      if {[llength $gates] > 64} {
        return [list $flops $gates 0]
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  list $flops [lsort $gates] 1
}

proc pixel_port_registers {} {
  global pixel_inputs pixel_outputs
  set block [ord::get_db_block]
  set registers {}
  foreach {patterns forward} [list $pixel_inputs 1 $pixel_outputs 0] {
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      set listed 0
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set listed 1
        }
      }
      if {!$listed || [$bterm getNet] eq "NULL"} continue
      lassign [port_cone [$bterm getNet] $forward] flops gates complete
      if {$complete && [llength $flops] == 1} {
        dict set registers $port [list [lindex $flops 0] $gates]
      }
    }
  }
  return $registers
}

# Legalizing with the port registers free. They stay fixed otherwise, since setup repair moves
# cells far towards their logic, and here a resized one moves a site or two at most.
proc legalize {} {
  set block [ord::get_db_block]
  set registers [lmap entry [dict values [pixel_port_registers]] {$block findInst [lindex $entry 0]}]
  foreach inst $registers {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $registers {
    $inst setPlacementStatus FIRM
  }
}
