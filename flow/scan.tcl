# Scan insertion on the database

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, and the cells that drove only such nets
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} return
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      remove_dead_net $other
    }
  }
}

# Every DFFHQN becomes the SDFH of the same size and Vt, under its own name, with its scan enable
# on scan_en. Any other flop has no twin here and stops the run.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
      set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
      set pins {}
      foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
      }
      set instance [$inst getName]
      set location [$inst getLocation]
      set status [$inst getPlacementStatus]
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $twin $instance]
      dict for {pin net} $pins {
        if {$net ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      [$inst findITerm SE] connect $enable
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
      incr swapped
    } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
      error "scan: [$inst getName] ($name) has no scan twin"
    }
  }

  # Clock gates must open in shift, through their test enable.
  set test [port_net test_mode]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $test} {
      error "scan: clock gate [$inst getName] does not take test_mode"
    }
  }
  puts "scan: $swapped flops swapped"
}

# Chains by place: the flops are cut by x into equal strips, one strip a chain. Each chain runs
# down the west half of its strip and back up the east half, so that it starts and ends near the
# north edge, where the scan pins are, and strips take the scan ports in the order of their x.
proc scan_stitch {count report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total flops for $count chains"
  }

  set inputs {}
  set outputs {}
  for {set k 0} {$k < $count} {incr k} {
    set pin [lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0]
    lappend inputs [list [[$pin getBBox] xMin] $k]
  }
  set inputs [lsort -integer -index 0 $inputs]

  set file [open $report w]
  set start 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set end [expr {($strip + 1) * $total / $count}]
    set group [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $group] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $group $half end]]
    set chain [lindex $inputs $strip 1]

    set net [port_net "scan_in\[$chain\]"]
    foreach flop [concat $down $up] {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # The chain's end takes over scan_out from the RTL's tie-low.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_dead_net $old
    }
    $bterm connect $net
    puts $file "chain $chain flops [expr {$end - $start}] scan_in\[$chain\] scan_out\[$chain\]"
    set start $end
  }
  close $file
  puts "scan: $total flops in $count chains"
}
