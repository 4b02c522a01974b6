# Floorplan and scan targets, held against the DEFs in FLOORPLAN_DEF and PLACED_DEF (default: the build's)

set results $::env(RESULTS)
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$results/floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$results/placed.def"}]

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/common.tcl
read_def $placed_def

set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Pixel-stream port registers, and the gates between each and its pin, within PORT_REACH um of the
# pin (Manhattan, pin centre to cell centre). Every pixel port but out_ready must have a register.
proc check_port_registers {} {
  global pixel_inputs pixel_outputs
  set block [ord::get_db_block]
  set reach $::env(PORT_REACH)
  set registers [pixel_port_registers]
  set bad {}
  set farthest 0.0
  set gate_count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set pixel 0
    foreach pattern [concat $pixel_inputs $pixel_outputs] {
      if {[string match $pattern $port]} {
        set pixel 1
      }
    }
    if {!$pixel} continue
    if {$port eq "out_ready"} {
      if {[dict exists $registers $port]} {
        lappend bad "out_ready has a register of its own"
      }
      continue
    }
    if {![dict exists $registers $port]} {
      lappend bad "$port has no register of its own"
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [dict get $registers $port] flop gates
    incr gate_count [llength $gates]
    foreach name [concat [list $flop] $gates] {
      set box [[$block findInst $name] getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $reach} {
        lappend bad [format "%s %.1f um from %s" $name $distance $port]
      }
    }
  }
  verdict ports [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[join [lrange $bad 0 4] {; }][expr {[llength $bad] > 5 ? " and [expr {[llength $bad] - 5}] more" : ""}]" \
                          : [format "%d port registers and %d gates between them and their pins, the farthest %.1f um from its pin, within %s um" \
                               [dict size $registers] $gate_count $farthest $reach]}]
}

# On a later layout (PORTS_ONLY), the port registers alone
if {[info exists ::env(PORTS_ONLY)] && $::env(PORTS_ONLY)} {
  check_port_registers
  if {$failures} {
    error "floorplan check: the port registers of $placed_def failed"
  }
  puts "floorplan check: port registers of $placed_def passed"
  exit 0
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline, twice as wide as tall
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 2.0) < 0.005}] [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# Utilization at the floorplan: synthesized cells and macros over the core
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set file [open $floorplan_def]
set text [read $file]
close $file
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
set used 0.0
foreach {all master} [regexp -all -inline {\n\s*-\s+\S+\s+(\S+)} $components] {
  set used [expr {$used + [dict get $masters $master]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set target $::env(CORE_UTILIZATION)
verdict utilization [expr {abs($utilization - $target) <= 1.0}] [format "%.2f%% at the floorplan, target %s%%" $utilization $target]

# Macros: R0 and MY in pairs, back to back, flush with the north or south edge of the core
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend bad "[$inst getName] is $orient"
    continue
  }
  if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} {
    lappend bad "[$inst getName] is not flush with an edge"
  }
  set partner {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {($orient eq "R0" && [$other getOrient] eq "MY" && [$other_box xMin] == [$box xMax])
        || ($orient eq "MY" && [$other getOrient] eq "R0" && [$other_box xMax] == [$box xMin])} {
      lappend partner $other
    }
  }
  if {[llength $partner] != 1} {
    lappend bad "[$inst getName] ($orient) has no mirrored partner beside it"
  }
}
verdict macros [expr {[llength $bad] == 0 && [llength $macros] == 24}] \
  [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] macros in R0/MY pairs, flush with the core edge"}]

# Channels between pairs, and lines 0 and 1 north, 2 and 3 south, histograms north-west
set bad {}
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a yMin] != [$box_b yMin] || [$box_b xMin] <= [$box_a xMax]} continue
    set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
    if {$gap > 0 && $gap < $::env(MACRO_CHANNEL_MIN)} {
      lappend bad [format "%.2f um between %s and %s" $gap [$a getName] [$b getName]]
    }
  }
  set north [expr {[[$a getBBox] yMax] == [$core yMax]}]
  if {[[$a getMaster] getName] eq "fakeram_256x128"} {
    if {!$north} {
      lappend bad "[$a getName] is not on the north edge"
    }
  } elseif {[regexp {line[^.]*?(\d+)} [$a getName] -> line] && $north != ($line < 2)} {
    lappend bad "[$a getName] of line $line is on the wrong edge"
  }
}
verdict channels [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad "; "] : "channels of $::env(MACRO_CHANNEL_MIN) um or more, lines and histograms on their edges"}]

# Keep-outs: no standard cell within the halo of a macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells inside a macro keep-out of $::env(MACRO_PLACE_HALO) um"

# Pin sides
set sides {
  west  {in_*}
  east  {out_*}
  south {s_axi_* irq core_clk core_rst_n axi_clk_out}
  north {scan_* test_mode}
}
set bad {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} {
    lappend bad "$name is not placed"
    continue
  }
  set box [$box getBBox]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    lappend bad "$name on the $found edge"
  }
  if {$name eq "core_clk"} {
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$keep yMin] == [$core yMin] && [$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]} {
        lappend bad "core_clk is not in a gap of the south macro row"
      }
    }
  }
}
verdict pins [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "$signal_pins pins on their edges"}]

# Routing layers: signals on M1 to M7 at most, supply pins on M9
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
set signal_pins [lmap layer [dict keys $pin_layers] {expr {[dict exists $supply_pins $layer] ? [continue] : $layer}}]
set too_high [lmap layer $signal_pins {expr {[[$tech findLayer $layer] getRoutingLevel] > $limit ? $layer : [continue]}}]
verdict layers [expr {$lowest >= 1 && $highest == $limit && [llength $too_high] == 0 && [dict keys $supply_pins] eq "M9"}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), signal pins on [lsort $signal_pins], supply pins on [dict keys $supply_pins]"

# Scan: every flop a scan flop, each in one of the chains, the chains within one flop of each other
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  return $loads
}
proc chain_reaches {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [chain_reaches [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend plain [$inst getName]
  }
}
set lengths {}
set bad {}
set seen 0
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set net [$bterm getNet]
  set length 0
  while {$net ne "NULL" && $length <= $flops} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      if {![chain_reaches $net "scan_out\[$k\]"]} {
        lappend bad "chain $k ends after $length flops without reaching scan_out\[$k\]"
      }
      break
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  lappend lengths $length
  incr seen $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {[llength $plain]} {
  lappend bad "[llength $plain] flops without scan, such as [lindex $plain 0]"
}
if {$seen != $flops} {
  lappend bad "$seen of $flops scan flops are in the chains"
}
verdict scan [expr {[llength $bad] == 0 && $spread <= 1}] \
  "$::env(SCAN_CHAINS) chains of [lsort -integer -unique $lengths] flops [expr {[llength $bad] ? "; [join $bad {; }]" : ""}]"

# Spares: SPARE_GROUPS groups of exactly SPARE_GROUP_CELLS, fixed, every input on a tie cell of its
# own group and no spare flop in a chain
set expected {}
foreach entry $::env(SPARE_GROUP_CELLS) {
  lassign [split $entry :] name count
  dict incr expected $name $count
}
set groups {}
set counts {}
set bad {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  if {![regexp {^spare_(\d+)_} $name -> group]} {
    lappend bad "$name has no group number"
    continue
  }
  set master [[$inst getMaster] getName]
  dict lappend groups $group $master
  dict incr counts $group,$master
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp "^spare_${group}_tie_(low|high)\$" [$net getName]]} {
      lappend bad "$name/[[$iterm getMTerm] getName] is not on a tie net of group $group"
    }
  }
}
if {[dict size $groups] != $::env(SPARE_GROUPS)} {
  lappend bad "[dict size $groups] groups, not $::env(SPARE_GROUPS)"
}
dict for {group masters} $groups {
  foreach name [lsort -unique [concat $masters [dict keys $expected]]] {
    set found [expr {[dict exists $counts $group,$name] ? [dict get $counts $group,$name] : 0}]
    set wanted [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
    if {$found != $wanted} {
      lappend bad "group $group has $found $name, not $wanted"
    }
  }
}
verdict spares [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[join [lrange $bad 0 4] {; }][expr {[llength $bad] > 5 ? " and [expr {[llength $bad] - 5}] more" : ""}]" \
                        : "[dict size $groups] groups, $spare_count cells, fixed and tied off"}]

check_port_registers

if {$failures} {
  error "floorplan check: $failures checks failed"
}
puts "floorplan check: all passed"
