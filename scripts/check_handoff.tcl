# Hand-off views read back and held to the netlist's ports and the layout's die

set handoff $::env(HANDOFF)
set design $::env(DESIGN_NAME)
set failures 0

proc fail {message} {
  puts "handoff check: $message"
  incr ::failures
}

# Every view present
foreach file [list $design.gds $design.lef $design.v ${design}_func.sdc ${design}_shift.sdc clock_report.txt \
    ${design}_slow.lib ${design}_fast.lib ${design}_slow.spef ${design}_fast.spef] {
  if {![file exists $handoff/$file] || [file size $handoff/$file] == 0} {
    error "handoff check: $handoff/$file is missing or empty"
  }
}

# Port bits of the hand-off netlist
set ports {}
set netlist [open $handoff/$design.v]
set text [read $netlist]
close $netlist
foreach {-> direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
unset text
if {![dict size $ports]} {
  error "handoff check: no ports in $handoff/$design.v"
}
puts "netlist: [dict size $ports] port bits"

# Names with their directions, against the netlist's
proc compare_ports {view found} {
  foreach name [lsort [dict keys $::ports]] {
    if {![dict exists $found $name]} {
      fail "$view lacks port $name"
    } elseif {[dict get $found $name] ne [dict get $::ports $name]} {
      fail "$view has $name as [dict get $found $name], the netlist as [dict get $::ports $name]"
    }
  }
  foreach name [lsort [dict keys $found]] {
    if {![dict exists $::ports $name]} {
      fail "$view has port $name, which the netlist lacks"
    }
  }
}

# Liberty model of each corner
foreach corner {slow fast} {
  set library ${design}_$corner
  read_liberty $handoff/$library.lib
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$library.lib has no cell $design"
    continue
  }
  set found {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} continue
    dict set found [get_full_name $pin] [get_property $pin direction]
  }
  compare_ports $library.lib $found
  set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
  if {!$arcs} {
    fail "$library.lib has no timing arcs"
  }
  puts "$library.lib: [dict size $found] pins, $arcs arc sets"
}

# Abstract, against the die of the final layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff check: $design.lef has no macro $design"
}
set def [open $::env(RESULTS)/final.def]
set die {}
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    break
  }
}
close $def
if {![llength $die]} {
  error "handoff check: no DIEAREA in $::env(RESULTS)/final.def"
}
set size [list [$master getWidth] [$master getHeight]]
if {$size ne $die || [$master getType] ne "BLOCK"} {
  fail "$design.lef: [$master getType] of $size, the die is $die"
}
set found {}
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set found [$mterm getName] [string tolower [$mterm getIoType]]
}
compare_ports $design.lef $found
if {[lsort $supplies] ne {VDD VSS}} {
  fail "$design.lef has the supply pins {$supplies}, not VDD and VSS"
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "%s.lef: %.2f x %.2f um, %d signal pins, supplies %s" $design \
  [expr {double([lindex $size 0]) / $microns}] [expr {double([lindex $size 1]) / $microns}] \
  [dict size $found] [join $supplies ", "]]

# SPEF of each corner: its ports, and one *END for every net, so that a cut file fails
set directions {I input O output B inout}
set net_counts {}
foreach corner {slow fast} {
  set file $handoff/${design}_$corner.spef
  set spef [open $file]
  set header ""
  set section ""
  set found {}
  set nets 0
  set ends 0
  while {[gets $spef line] >= 0} {
    if {$section eq "nets" && [string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*DESIGN "(.*)"} $line -> name]} {
      set header $name
    } elseif {$line eq "*PORTS"} {
      set section ports
    } elseif {[string equal -length 7 $line "*D_NET "]} {
      set section nets
      incr nets
    } elseif {$line eq "*END"} {
      incr ends
    } elseif {$section eq "ports" && [regexp {^\*?(\S+) ([IOB])} $line -> name direction]} {
      dict set found $name [dict get $directions $direction]
    }
  }
  close $spef
  if {$header ne $design} {
    fail "${design}_$corner.spef is for design '$header'"
  }
  compare_ports ${design}_$corner.spef $found
  if {!$nets || $nets != $ends} {
    fail "${design}_$corner.spef has $nets nets and $ends ends"
  }
  lappend net_counts $nets
  puts "${design}_$corner.spef: [dict size $found] ports, $nets nets"
}
if {[llength [lsort -unique $net_counts]] != 1} {
  fail "the corners' SPEF files hold different numbers of nets ($net_counts)"
}

if {$failures} {
  error "handoff check: $failures faults"
}
puts "handoff check: passed"
