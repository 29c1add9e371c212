# The router drops a via onto a macro pin wherever an M5 track crosses it, and
# then pads the M4 inward onto the supply bars 24 nm behind the pins. A strip
# of M5 blockage along each pin edge moves those vias out into the channel.
# The strips are taken out again once the nets are routed.
proc add_pin_keepouts {} {
  global pin_via_keepout
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set outside [expr {round($pin_via_keepout(outside) * $micron)}]
  set inside [expr {round($pin_via_keepout(inside) * $micron)}]

  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set low [expr {[$box xMin] - $outside}]
      set high [expr {[$box xMin] + $inside}]
    } else {
      set low [expr {[$box xMax] - $inside}]
      set high [expr {[$box xMax] + $outside}]
    }
    lappend keepouts [odb::dbObstruction_create $block $layer $low [$box yMin] $high [$box yMax]]
  }
  return $keepouts
}

proc remove_pin_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
