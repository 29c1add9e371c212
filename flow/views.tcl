source flow/settings.tcl
set_thread_count 4

set views_dir $::env(VIEWS_DIR)
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "repair"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
proc microns {value} {
  global micron
  format %.10g [expr {double($value) / $micron}]
}

# straps above the signal layers, for the top to continue
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend straps [list [$net getName] [[$wire getTechLayer] getName] [microns [$wire xMin]] \
          [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
      }
    }
  }
}
set file [open $views_dir/straps.rpt w]
puts $file [join [lsort -unique $straps] \n]
close $file

# abstract
set raw $views_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# The abstract blocks every occupied layer over its shapes' bounding box,
# which reaches below the die and covers M8 and M9 whole. The top routes
# and joins its grid above the signal layers, so the signal layers are
# blocked over the die, the straps above them stay as they are and the
# pin layer keeps only its pins.
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set obstructions {}
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {[$layer getRoutingLevel] <= $top_level} {
    lappend obstructions "    LAYER $name ;" \
      "     RECT [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
    lappend blocked $name
    continue
  }
  if {$name in $pin_layers} {
    continue
  }
  set rects {}
  foreach strap $straps {
    lassign $strap net layer_name x0 y0 x1 y1
    if {$layer_name eq $name} {
      lappend rects "     RECT $x0 $y0 $x1 $y1 ;"
    }
  }
  if {[llength $rects]} {
    lappend obstructions "    LAYER $name ;" {*}[lsort -unique $rects]
  }
}

set file [open $raw]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $design\n" $text]
if {$start < 0 || $end < 0} {
  error "$raw has no obstructions or no end of its macro"
}
set file [open $views_dir/$design.lef w]
puts -nonewline $file [string range $text 0 $start]
puts $file "  OBS"
puts $file [join $obstructions \n]
puts -nonewline $file "  END"
puts -nonewline $file [string range $text $end end]
close $file
file delete $raw

# netlists, with and without the physical cells and supplies
write_verilog -remove_cells $physical_only_cells $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/$design.pg.v

puts "views: abstract [microns [$die dx]] x [microns [$die dy]] um, [llength [$block getBTerms]] pins,\
  [join $blocked ,] blocked whole"
