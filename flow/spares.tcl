# Spare cell groups for metal-only fixes

# Masters of one group, each as often as SPARE_GROUP_CELLS says
proc spare_masters {} {
  set masters {}
  foreach entry $::env(SPARE_GROUP_CELLS) {
    lassign [split $entry :] name count
    for {set k 0} {$k < $count} {incr k} {
      lappend masters $name
    }
  }
  return $masters
}

# True where a group whose rows have the given widths fits at x, its lowest row at y
proc spare_fits {rows blocked x y row_height widths} {
  foreach width $widths {
    if {![dict exists $rows $y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $rows $y] {
      lassign $span left right
      if {$x >= $left && $x + $width <= $right} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $blocked $y]} {
      foreach span [dict get $blocked $y] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
          return 0
        }
      }
    }
    incr y $row_height
  }
  return 1
}

# One group at each point of an even grid over the core, moved to the nearest place within
# SPARE_SEARCH um where it fits between the taps and outside the macro keep-outs. Points with no
# such place, under a macro, get no group. Every group must come out, so the grid, the search
# and SPARE_GROUPS change together.
proc insert_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]

  # Rows and fixed cells by the y of their row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }

  # Group shape: the widest cells first, each into the shortest of SPARE_GROUP_ROWS rows
  set count $::env(SPARE_GROUP_ROWS)
  set shape [lrepeat $count {}]
  set widths [lrepeat $count 0]
  set sized {}
  foreach name [spare_masters] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend sized [list [$master getWidth] $master]
  }
  foreach item [lsort -integer -decreasing -index 0 $sized] {
    lassign $item width master
    set shortest [lsearch $widths [tcl::mathfunc::min {*}$widths]]
    lset shape $shortest [concat [lindex $shape $shortest] [list $master]]
    lset widths $shortest [expr {[lindex $widths $shortest] + $width}]
  }
  set group_width [tcl::mathfunc::max {*}$widths]
  set group_height [expr {$count * $row_height}]

  # Moves from a grid point, nearest first, in steps of two rows so that rows keep their flip
  set step [expr {2 * $row_height}]
  set reach [expr {round($::env(SPARE_SEARCH) * $dbu / $step)}]
  set moves {}
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      lappend moves [list [expr {$i * $i + $j * $j}] [expr {$i * $step}] [expr {$j * $step}]]
    }
  }
  set moves [lsort -integer -index 0 $moves]

  lassign $::env(SPARE_GRID) columns grid_rows
  set group 0
  set cells 0
  set area 0.0
  for {set r 0} {$r < $grid_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
      set px [expr {[$core xMin] + ($c + 0.5) * [$core dx] / $columns - $group_width / 2}]
      set py [expr {[$core yMin] + ($r + 0.5) * [$core dy] / $grid_rows - $group_height / 2}]
      set px [expr {[$core xMin] + round(($px - [$core xMin]) / $site_width) * $site_width}]
      set py [expr {[$core yMin] + round(($py - [$core yMin]) / $step) * $step}]
      set found 0
      foreach move $moves {
        lassign $move distance dx dy
        set x [expr {$px + $dx}]
        set y [expr {$py + $dy}]
        if {[spare_fits $rows $blocked $x $y $row_height $widths]} {
          set found 1
          break
        }
      }
      if {!$found} continue

      # Cells of the group, with one tie-low and one tie-high cell for all their inputs
      set prefix [format "spare_%02d" $group]
      set ties {}
      set placed {}
      set serial {}
      for {set k 0} {$k < $count} {incr k} {
        set row_y [expr {$y + $k * $row_height}]
        foreach span [dict get $rows $row_y] {
          lassign $span left right orient
          if {$x >= $left && $x < $right} break
        }
        set left $x
        foreach master [lindex $shape $k] {
          set kind [string tolower [lindex [split [$master getName] _] 0]]
          dict incr serial $kind
          set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[dict get $serial $kind]"]
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          lappend placed $inst
          if {[string match TIE* [$master getName]]} {
            set level [expr {[string match TIEHI* [$master getName]] ? "high" : "low"}]
            set net [odb::dbNet_create $block "${prefix}_tie_$level"]
            foreach iterm [$inst getITerms] {
              if {[$iterm isOutputSignal]} {
                $iterm connect $net
              }
            }
            dict set ties $level $net
          }
          set left [expr {$left + [$master getWidth]}]
          set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
          incr cells
        }
        dict lappend blocked $row_y [list $x $left]
      }

      # Inverters and NAND and NOR gates take their inputs high, all others low, so that every
      # gate output rests low. The flops' clock pins are tied low, which keeps them off the tree.
      foreach inst $placed {
        set name [[$inst getMaster] getName]
        set level [expr {[regexp {^(INV|NAND|NOR)} $name] ? "high" : "low"}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $level]
          }
        }
      }
      incr group
    }
  }

  keep_spares

  if {$group != $::env(SPARE_GROUPS)} {
    error "spares: $group groups placed, SPARE_GROUPS is $::env(SPARE_GROUPS)"
  }
  puts [format "spares: %d groups, %d cells, %.1f um2" $group $cells $area]
}

# Spare cells and their tie nets under dont_touch. DEF does not carry the mark, so every stage that
# repairs sets it again after reading the layout. Without it, repair gives each spare input a tie
# cell of its own.
proc keep_spares {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  if {$count == 0} {
    error "spares: no spare cells in the layout"
  }
}
