source flow/settings.tcl
source flow/spare_groups.tcl
set_thread_count $thread_count

read_db $build_dir/scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# rows, and the boxes already taken: taps, macros with their halos, regions
# and blockages
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  lappend rows [list $row $x $y [$site getWidth] [$site getHeight] [$row getSiteCount]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The legalizer keeps a cell with pins or obstructions above M1 out from
# under the straps of that layer and the next one up (the flop's M2 pins
# under the M3 straps), so those straps are taken for such a cell.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps([[$box getTechLayer] getRoutingLevel]) \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc strap_levels {master} {
  global straps
  set top 1
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      lappend shapes {*}[$pin getGeometry]
    }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  set levels {}
  for {set level 2} {$level <= $top + 1 && $top > 1} {incr level} {
    if {[info exists straps($level)]} {
      lappend levels $level
    }
  }
  return $levels
}

# the free sites nearest a point that fit a cell of the given width
proc nearest_site {px py width near_rows near_taken} {
  set best {}
  set best_distance 1e30
  foreach entry $near_rows {
    lassign $entry row x0 y0 site_width height count
    set sites [expr {int(ceil(double($width) / $site_width))}]
    set spans {}
    foreach box $near_taken {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y0 + $height || $bx1 <= $x0 || $bx0 >= $x0 + $count * $site_width} {
        continue
      }
      lappend spans [list [expr {max(0, ($bx0 - $x0) / $site_width)}] \
        [expr {min($count, ($bx1 - $x0 + $site_width - 1) / $site_width)}]]
    }
    set start 0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $count $count]]] {
      lassign $span from to
      if {$from - $start >= $sites} {
        set ideal [expr {round(($px - $width / 2.0 - $x0) / $site_width)}]
        set index [expr {min(max($ideal, $start), $from - $sites)}]
        set x [expr {$x0 + $index * $site_width}]
        set distance [expr {hypot($x + $width / 2.0 - $px, $y0 + $height / 2.0 - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row $x $y0]
        }
      }
      set start [expr {max($start, $to)}]
    }
  }
  return $best
}

# groups
set created 0
set reach [expr {round($spare_reach * $micron)}]
dict for {group point} [spare_points] {
  lassign $point x y
  set px [expr {round($x * $micron)}]
  set py [expr {round($y * $micron)}]

  set near_rows {}
  foreach entry $rows {
    lassign $entry row x0 y0 site_width height count
    if {abs($y0 + $height / 2 - $py) <= $reach && $x0 <= $px + $reach && $x0 + $count * $site_width >= $px - $reach} {
      lappend near_rows $entry
    }
  }
  set near_taken {}
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    if {$x1 >= $px - 2 * $reach && $x0 <= $px + 2 * $reach && $y1 >= $py - 2 * $reach && $y0 <= $py + 2 * $reach} {
      lappend near_taken $box
    }
  }

  set near_straps {}
  foreach level [array names straps] {
    dict set near_straps $level [lmap box $straps($level) {
      lassign $box x0 y0 x1 y1
      expr {$x1 >= $px - 2 * $reach && $x0 <= $px + 2 * $reach && $y1 >= $py - 2 * $reach && $y0 <= $py + 2 * $reach ? $box : [continue]}
    }]
  }

  set members {}
  foreach {name master_name count} [spare_mix $group] {
    set master [$db findMaster $master_name]
    set blocked $near_taken
    foreach level [strap_levels $master] {
      lappend blocked {*}[dict get $near_straps $level]
    }
    for {set n 0} {$n < $count} {incr n} {
      set place [nearest_site $px $py [$master getWidth] $near_rows $blocked]
      if {![llength $place]} {
        error "spare group $group has no free site within $spare_reach um of ($x $y)"
      }
      lassign $place row sx sy
      set inst [odb::dbInst_create $block $master spare_${group}_$name$n]
      $inst setOrient [$row getOrient]
      $inst setLocation $sx $sy
      $inst setPlacementStatus LOCKED
      set box [$inst getBBox]
      lappend near_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend members $inst
    }
  }

  # inputs on the group's tie, flop clocks on the group's clock, outputs open
  set tie [odb::dbNet_create $block spare_${group}_tie]
  set clock_net [[$block findBTerm [spare_clock $group]] getNet]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getSigType] ne "SIGNAL"} {
        continue
      } elseif {[$mterm getIoType] eq "INPUT" || [$inst getName] eq "spare_${group}_tie0"} {
        $iterm connect $tie
      }
    }
  }

  # Connections come first, since odb refuses to change those of a dont_touch
  # cell or net.
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  incr created [llength $members]
  puts [format "spare group %-8s at (%.1f %.1f), %d cells on %s" $group $x $y [llength $members] [spare_clock $group]]
}

# the revision bits' tie cells stay as synthesis left them
set kept 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match TIE* [[$inst getMaster] getName]] && [string match $revision_tie_cells $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "spares: $created cells in [dict size [spare_points]] groups, $kept revision tie cells kept"

global_connect

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
