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
proc balance_branch {head pin_name measure target tolerance report {off_root 0}} {
  set step 18.0
  set trimmed 0
  for {set round 0} {$round < 6} {incr round} {
    set arrival [{*}$measure]
    set late [expr {$arrival - $target}]
    puts $report [format "%s round %d: %.1f ps, %+.1f ps off the target" [$head getName] $round $arrival $late]
    if {abs($late) <= $tolerance || $round == 5} {
      return
    }
    # A branch that a delay buffer has just taken a little past the target stays there. Extracted
    # wires put the SRAMs further ahead than the estimate does, so late is the better side to miss.
    if {$trimmed && $late > 0 && $late <= 2 * $tolerance} {
      puts $report "  kept late after the delay buffer"
      return
    }
    set trimmed 0
    # A delay buffer that would land further off than the branch is now is left out, so that a
    # branch cannot swing between a buffer and a move up the tree.
    if {$late < 0 && abs($late + $step) >= abs($late)} {
      puts $report [format "  left %.1f ps early: a delay buffer adds about %.1f ps" [expr {-$late}] $step]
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
        # Only the divider may hang on the root buffer's net. A gate's wire there slows the whole tree.
        if {$off_root && [driver_of [[[driver_of $upper] findITerm A] getNet]] eq ""} break
        set net $upper
        set moved 1
        if {$here - [rise_arrival [get_pins [$driver getName]/A] slow] >= $late - $tolerance} break
      }
      if {!$moved} {
        puts $report "  no tree buffer further up"
        return
      }
      set old_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      puts $report "  clock input moved to [$net getName]"
      remove_idle_delay_buffer $old_net $report
    } else {
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
        -load_pins [get_pins [$head getName]/$pin_name] -buffer_name clock_delay -net_name clock_delay]
      puts $report "  delay buffer [get_full_name $buffer] before the clock input"
      estimate_parasitics -placement
      set step [expr {max(5.0, [{*}$measure] - $arrival)}]
      set trimmed 1
      continue
    }
    estimate_parasitics -placement
  }
}

# A delay buffer that a branch has left drives nothing. It goes, with any delay buffers before it
# that drove only it.
proc remove_idle_delay_buffer {net report} {
  while {[llength [$net getITerms]] == 1} {
    set buffer [driver_of $net]
    if {$buffer eq "" || ![string match clock_delay* [$buffer getName]]} return
    set input [[$buffer findITerm A] getNet]
    puts $report "  delay buffer [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $input
  }
}

# The divider of axi_clk goes where axi_clk's registers meet core_clk's, so that paths between the
# two clocks see no skew. The SRAMs sit behind clock gates of their own, which then go where the
# SRAMs come the given lead ahead of the registers.
#
# A gate whose clock input moves up the tree hangs its wire on an upper net, which slows every
# register below that net, so the registers' mean moves with each pass. The passes repeat until the
# mean holds still and every branch is within the tolerance of its target.
proc balance_clock_branches {lead report_file} {
  set report [open $report_file w]
  set tolerance 6
  set divider [divider_of axi_clk]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend gates [gate_of_macro $inst] [get_pins [$inst getName]/clk]
    }
  }

  for {set pass 0} {$pass < 4} {incr pass} {
    set registers [mean_clock_arrival core_clk slow]
    puts $report [format "pass %d: core_clk registers' mean %.1f ps" $pass $registers]
    balance_branch $divider CLK [list mean_clock_arrival axi_clk slow] $registers $tolerance $report

    # A divider that is still late at the top of the tree takes the strongest SLVT flop of its kind,
    # because its clock-to-output delay lies on the whole of axi_clk.
    set late [expr {[mean_clock_arrival axi_clk slow] - $registers}]
    set master [[$divider getMaster] getName]
    if {$late > $tolerance && ![string match *x4_ASAP7_75t_SL $master]} {
      set faster [regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} $master x4_ASAP7_75t_SL]
      replace_cell [get_cells [$divider getName]] [get_lib_cells */$faster]
      puts $report [format "%s %+.1f ps off the target, %s becomes %s" [$divider getName] $late $master $faster]
      estimate_parasitics -placement
      balance_branch $divider CLK [list mean_clock_arrival axi_clk slow] $registers $tolerance $report
    }

    set registers [mean_clock_arrival core_clk slow]
    set target [expr {$registers - $lead}]
    puts $report [format "pass %d: mean %.1f ps, target for the SRAMs %.1f ps" $pass $registers $target]
    dict for {gate pins} $gates {
      balance_branch $gate CLK [list mean_arrival $pins] $target $tolerance $report 1
    }

    # Where the branches now stand against the mean that they have moved
    set after [mean_clock_arrival core_clk slow]
    set worst [expr {abs([mean_clock_arrival axi_clk slow] - $after)}]
    dict for {gate pins} $gates {
      set worst [expr {max($worst, abs([mean_arrival $pins] - ($after - $lead)))}]
    }
    puts $report [format "pass %d: mean now %.1f ps, worst branch %.1f ps off" $pass $after $worst]
    if {$worst <= $tolerance} break
  }

  # A gate that is still late on the highest net below the root buffer may take the root net
  # itself. Its wire slows the whole tree by a little, which the other branches can afford.
  set target [expr {[mean_clock_arrival core_clk slow] - $lead}]
  dict for {gate pins} $gates {
    if {[mean_arrival $pins] - $target > $tolerance} {
      puts $report [format "%s still late, the root net allowed" [$gate getName]]
      balance_branch $gate CLK [list mean_arrival $pins] $target $tolerance $report 0
    }
  }
  puts $report [format "after the late gates: mean %.1f ps" [mean_clock_arrival core_clk slow]]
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
