# Procedures of the clock tree and the later stages

# Worst and total slack, setup and hold, at each corner
proc report_corners {stage} {
  set report [open $::env(REPORTS)/${stage}_timing.txt w]
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      puts $report [format "%s %s wns %.2f tns %.2f" $corner $check \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
  close $report
}

# Arrival of the rising clock edge at a pin, midway between early and late, in ps
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

# The instance that drives a net, or an empty string
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock gate that drives a macro's clock pin, through the tree's buffers
proc gate_of_macro {inst} {
  set iterm [$inst findITerm clk]
  while 1 {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      error "clocks: nothing drives the clock of [$inst getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      error "clocks: [$driver getName] ($master) stands between [$inst getName] and its clock gate"
    }
    set iterm [$driver findITerm A]
  }
}

# The register that divides a generated clock, ahead of the gate that drives the clock's net
proc divider_of {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set block [ord::get_db_block]
  set mux [$block findInst [get_full_name [get_cells -of_objects $source]]]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    for {set step 0} {$step < 3 && $driver ne ""} {incr step} {
      if {[[$driver getMaster] isSequential]} {
        return $driver
      }
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} break
      set driver [driver_of [[lindex $inputs 0] getNet]]
    }
  }
  error "clocks: no register divides $clock"
}

# Mean rising arrival at a list of pins at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin slow]}]
  }
  expr {$total / [llength $pins]}
}

# Moves the clock input of a branch's head (a clock gate or a divider) until the branch's arrival,
# from the measure command, lies within the tolerance of the target at the slow corner. A branch
# that comes late takes its clock from the input net of a tree buffer further up, and one that
# comes early gets delay buffers before its head.
proc balance_branch {head pin_name measure target tolerance report} {
  for {set round 0} {$round < 6} {incr round} {
    set arrival [{*}$measure]
    set late [expr {$arrival - $target}]
    puts $report [format "%s round %d: %.1f ps, %+.1f ps off the target" [$head getName] $round $arrival $late]
    if {abs($late) <= $tolerance || $round == 5} {
      return
    }
    set clock_pin [$head findITerm $pin_name]
    set here [rise_arrival [get_pins [$head getName]/$pin_name] slow]
    if {$late > 0} {
      set net [$clock_pin getNet]
      set moved 0
      while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        # The port's own net stays as it is: a load there slows the whole tree.
        set upper [[$driver findITerm A] getNet]
        if {[driver_of $upper] eq ""} break
        set net $upper
        set moved 1
        if {$here - [rise_arrival [get_pins [$driver getName]/A] slow] >= $late - $tolerance} break
      }
      if {!$moved} {
        puts $report "  no tree buffer further up"
        return
      }
      $clock_pin disconnect
      $clock_pin connect $net
      puts $report "  clock input moved to [$net getName]"
    } else {
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
        -load_pins [get_pins [$head getName]/$pin_name] -buffer_name clock_delay -net_name clock_delay]
      puts $report "  delay buffer [get_full_name $buffer] before the clock input"
    }
    estimate_parasitics -placement
  }
}

# The divider of axi_clk goes where axi_clk's registers meet core_clk's, so that paths between the
# two clocks see no skew. The SRAMs sit behind clock gates of their own, which then go where the
# SRAMs come the given lead ahead of the registers.
proc balance_clock_branches {lead report_file} {
  set report [open $report_file w]
  set tolerance 10

  set registers [mean_clock_arrival core_clk slow]
  puts $report [format "core_clk registers' mean %.1f ps" $registers]
  balance_branch [divider_of axi_clk] CLK [list mean_clock_arrival axi_clk slow] $registers $tolerance $report

  set registers [mean_clock_arrival core_clk slow]
  set target [expr {$registers - $lead}]
  puts $report [format "core_clk registers' mean %.1f ps, target for the SRAMs %.1f ps" $registers $target]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend gates [gate_of_macro $inst] [get_pins [$inst getName]/clk]
    }
  }
  dict for {gate pins} $gates {
    balance_branch $gate CLK [list mean_arrival $pins] $target $tolerance $report
  }
  close $report
}

# The divider's output also feeds the next scan input. A buffer takes that input off the clock's
# source net, which hold repair leaves alone, so that the chain can be delayed there.
proc buffer_divider_loads {clock} {
  set divider [divider_of $clock]
  foreach iterm [$divider getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pin \
        -buffer_name divider_load -net_name divider_load
    }
  }
}
