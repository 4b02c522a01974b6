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
