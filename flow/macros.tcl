# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros by kind; line-buffer macros by line, in name order within a line
set lines {}
set histograms {}
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    # The first number after "line" in the instance path, as in u_line_buffer2 or g_line[2]
    if {![regexp {line[^.]*?(\d+)} [$inst getName] -> line]} {
      error "macros: no line number in [$inst getName]"
    }
    dict lappend lines $line $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend histograms $inst
  } else {
    error "macros: unexpected macro [$inst getName] ($master)"
  }
}
foreach line {0 1 2 3} {
  if {![dict exists $lines $line] || [llength [dict get $lines $line]] != 5} {
    error "macros: line buffer $line needs 5 macros, found [expr {[dict exists $lines $line] ? [llength [dict get $lines $line]] : 0}]"
  }
}
if {[llength $histograms] != 4} {
  error "macros: 4 histogram macros expected, found [llength $histograms]"
}
set north [concat [dict get $lines 0] [dict get $lines 1]]
set south [concat [dict get $lines 2] [dict get $lines 3]]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# x positions go on a 0.432 um grid (sites of 0.054 and M5 tracks of 0.048 from the die's origin)
proc on_grid {x} {
  expr {0.432 * round($x / 0.432)}
}

# A pair is R0 then MY, back to back, so both pin edges face outwards into the channels.
proc place_pair {first second x y} {
  lassign [macro_size $first] width
  place_macro -macro_name [$first getName] -location [list $x $y] -orientation R0 -exact
  place_macro -macro_name [$second getName] -location [list [expr {$x + $width}] $y] -orientation MY -exact
}

lassign [macro_size [lindex $north 0]] line_width line_height
lassign [macro_size [lindex $histograms 0]] histogram_width histogram_height
set pair_width [expr {2 * $line_width}]

# The north row is the wider: seven pairs and eight channels (both ends, between the pairs, and
# between histograms and line buffers). Channels shrink from their setting to fit, down to the
# least that the macro pins need.
set channel [expr {min($::env(MACRO_CHANNEL), ($core_right - $core_left - 2 * 2 * $histogram_width - 5 * $pair_width) / 8 - 0.432)}]
if {$channel < $::env(MACRO_CHANNEL_MIN)} {
  error [format "macros: the core is too narrow for the north row (channels of %.2f um)" $channel]
}

# Histograms: two pairs from the west channel on, flush with the north edge
set y [expr {$core_top - $histogram_height}]
set x [on_grid [expr {$core_left + $channel}]]
place_pair [lindex $histograms 0] [lindex $histograms 1] $x $y
set x [on_grid [expr {$x + 2 * $histogram_width + $channel}]]
place_pair [lindex $histograms 2] [lindex $histograms 3] $x $y

# Lines 0 and 1: five pairs flush with the north edge, ending one channel short of the east edge
set y [expr {$core_top - $line_height}]
set x [on_grid [expr {$core_right - $channel - 5 * $pair_width - 4 * $channel}]]
foreach {first second} $north {
  place_pair $first $second $x $y
  set x [on_grid [expr {$x + $pair_width + $channel}]]
}

# Lines 2 and 3: flush with the south edge, two pairs west of a gap at the middle and three east
# of it. core_clk enters through the gap.
set gap $::env(CLOCK_GAP)
set middle [expr {($core_left + $core_right) / 2}]
set y $core_bottom
set x [on_grid [expr {$middle - $gap / 2 - 2 * $pair_width - $channel}]]
set pair 0
foreach {first second} $south {
  place_pair $first $second $x $y
  incr pair
  set space [expr {$pair == 2 ? $gap : $channel}]
  set x [on_grid [expr {$x + $pair_width + $space}]]
}

# Keep-out around every macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Legality: inside the core, on the manufacturing grid, every signal pin on an M4 track and
# crossed by an M5 track, and apart by a channel at least
set macros [concat $histograms $north $south]
set least $::env(MACRO_CHANNEL_MIN)
set manufacturing [[[ord::get_db] getTech] getManufacturingGrid]
set m4_offset [expr {round(0.012 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  if {$x0 % $manufacturing != 0 || $y0 % $manufacturing != 0} {
    error "macros: [$inst getName] is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set track [expr {$m4_offset + $m4_pitch * int(ceil(double([$pin xMin] - $m4_offset) / $m4_pitch))}]
    if {($middle - $m4_offset) % $m4_pitch != 0 || $track > [$pin xMax]} {
      error "macros: pin [$inst getName]/[[$iterm getMTerm] getName] is off track"
    }
  }
  $inst setPlacementStatus FIRM
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set dx [expr {max([$box_a xMin] - [$box_b xMax], [$box_b xMin] - [$box_a xMax])}]
    set dy [expr {max([$box_a yMin] - [$box_b yMax], [$box_b yMin] - [$box_a yMax])}]
    if {$dx < 0 && $dy < 0} {
      error "macros: [$a getName] overlaps [$b getName]"
    }
    if {$dy < 0 && $dx > 0 && $dx < $least * $dbu} {
      error "macros: channel between [$a getName] and [$b getName] is [expr {double($dx) / $dbu}] um"
    }
  }
}
puts "macros: [llength $macros] placed"
