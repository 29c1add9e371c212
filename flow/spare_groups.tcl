# point {x y} of each spare group in microns, by group name
proc spare_points {} {
  global spare_grid_origin spare_grid_pitch spare_grid_columns spare_grid_rows spare_extra_groups

  lassign $spare_grid_origin x0 y0
  lassign $spare_grid_pitch pitch_x pitch_y
  set points {}
  for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
      dict set points r${row}c$column [list [expr {$x0 + $column * $pitch_x}] [expr {$y0 + $row * $pitch_y}]]
    }
  }
  foreach {group point} $spare_extra_groups {
    dict set points $group $point
  }
  return $points
}

# {name master count} triples of a group
proc spare_mix {group} {
  global spare_cells spare_ring_groups spare_ring_cells
  expr {$group in $spare_ring_groups ? $spare_ring_cells : $spare_cells}
}

proc spare_clock {group} {
  global spare_clocks
  expr {[dict exists $spare_clocks $group] ? [dict get $spare_clocks $group] : "clk"}
}
