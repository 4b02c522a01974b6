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
  set trim_step 11.0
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
    # A delay buffer that would take the branch past the target gives way to a faster one. One that
    # would land further off than the branch is now is left out, so that a branch cannot swing
    # between a buffer and a move up the tree.
    set cell $::env(CLOCK_DELAY_BUFFER)
    if {$late < 0 && $late + $step > $tolerance} {
      if {$late + $trim_step > max($tolerance, abs($late))} {
        puts $report [format "  left %.1f ps early: the faster delay buffer adds about %.1f ps" \
          [expr {-$late}] $trim_step]
        return
      }
      set cell $::env(CLOCK_TRIM_BUFFER)
    }
    set clock_pin [$head findITerm $pin_name]
    set here [rise_arrival [get_pins [$head getName]/$pin_name] slow]
    if {$late > 0} {
      set net [$clock_pin getNet]
      set moved 0
      while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        # A feed buffer stays: above it lies the root net or the first feed's wire.
        if {[string match clock_feed* [$driver getName]]} break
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
      set buffer [insert_buffer -buffer_cell $cell \
        -load_pins [get_pins [$head getName]/$pin_name] -buffer_name clock_delay -net_name clock_delay]
      puts $report "  delay buffer [get_full_name $buffer] ($cell) before the clock input"
      estimate_parasitics -placement
      set added [expr {max(3.0, [{*}$measure] - $arrival)}]
      if {$cell eq $::env(CLOCK_DELAY_BUFFER)} {
        set step $added
      } else {
        set trim_step $added
      }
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

# The net that the root buffer drives, above a clock net
proc root_net_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "clocks: no root buffer above [$net getName]"
    }
    set upper [[$driver findITerm A] getNet]
    if {[driver_of $upper] eq ""} {
      return $net
    }
    set net $upper
  }
}

# The feed buffers between a branch's head and the root net
proc feeds {head} {
  set count 0
  set driver [driver_of [[$head findITerm CLK] getNet]]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    if {[string match clock_feed* [$driver getName]]} {
      incr count
    } elseif {![string match clock_delay* [$driver getName]]} {
      break
    }
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $count
}

# A gate that is late even on the highest tree net lies far from the tree's top. Hung on the root
# net, its long wire would slow every register, and the gate would still see the slow edge at the end
# of it. A strong buffer beside the root buffer takes that wire instead: the root net gains one pin
# and no length, and the gate sees a sharp edge. Where one buffer still leaves the gate late, a second
# one halfway along the wire splits it.
proc feed_branch {head report} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set clock_pin [$head findITerm CLK]
  set pin [get_pins [$head getName]/CLK]
  lassign [$head getLocation] head_x head_y
  if {[feeds $head] == 0} {
    set old_net [$clock_pin getNet]
    set root [root_net_of $old_net]
    set from [driver_of $root]
    lassign [$from getLocation] x y
    $clock_pin disconnect
    $clock_pin connect $root
    remove_idle_delay_buffer $old_net $report
  } else {
    # The second buffer goes halfway between the first one and the gate, after any delay buffers
    # have gone.
    set net [$clock_pin getNet]
    while {[string match clock_delay* [[driver_of $net] getName]]} {
      set upper [[[driver_of $net] findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      remove_idle_delay_buffer $net $report
      set net $upper
    }
    set from [driver_of $net]
    lassign [$from getLocation] x y
    set x [expr {($x + $head_x) / 2}]
    set y [expr {($y + $head_y) / 2}]
  }
  set feed [insert_buffer -buffer_cell $::env(CLOCK_FEED_BUFFER) -load_pins $pin \
    -location [list [expr {$x / $unit}] [expr {$y / $unit}]] -buffer_name clock_feed -net_name clock_feed]
  estimate_parasitics -placement
  puts $report [format "  %s from %s's net at (%.1f, %.1f) um: %.1f ps at the clock input" \
    [get_full_name $feed] [$from getName] [expr {$x / $unit}] [expr {$y / $unit}] [rise_arrival $pin slow]]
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
      # A gate that stays late with no tree buffer further up takes a feed from the root net
      if {[mean_arrival $pins] - $target > $tolerance && [feeds $gate] < 2} {
        feed_branch $gate $report
        balance_branch $gate CLK [list mean_arrival $pins] $target $tolerance $report 1
      }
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
