source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

# outline
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($micron)}]
    set row_height [expr {[$found getHeight] / double($micron)}]
  }
}
if {[file exists flow/outline.tcl]} {
  source flow/outline.tcl
} else {
  # The die is aspect_ratio times as wide as it is tall, so the core width is
  # that of the die less both margins, and the core area a quadratic in its height.
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set linear [expr {2 * $core_margin * ($aspect_ratio - 1)}]
  set core_height [expr {(sqrt($linear ** 2 + 4 * $aspect_ratio * $core_area) - $linear) / (2 * $aspect_ratio)}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {round(($aspect_ratio * ($core_height + 2 * $core_margin) - 2 * $core_margin) / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set outline [open $build_dir/outline.tcl w]
puts $outline [format "set core_width %.3f" $core_width]
puts $outline [format "set core_height %.3f" $core_height]
close $outline

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro row
set fifo {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend fifo $name }
    fakeregfile_128x64 {
      if {[regexp {g_walker\[(\d+)\].*u_head_table} $plain -> walker]} {
        set macro(head$walker) $name
      } elseif {[regexp {u_tail_table_(\d+)} $plain -> table]} {
        set macro(tail$table) $name
      }
    }
    fakeram_256x64 {
      regexp {bank\[(\d+)} $plain -> bank
      set macro(record$bank) $name
    }
    fakeram7_256x32 {
      regexp {bank\[(\d+)} $plain -> bank
      set macro(link$bank) $name
    }
  }
}
set fifo [lsort -dictionary $fifo]
set macro(fifo) [lindex $fifo 0]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

# Each group is a list of {instance orientation gap} placed west to east;
# the pins are on the west edge in R0 and on the east edge in MY.
set groups {}
foreach group $macro_row {
  set members {}
  foreach {key orientation gap} $macro_group($group) {
    lappend members [list $macro($key) $orientation [set $gap]]
  }
  lappend groups $members
}

set row_width 0.0
foreach group $groups {
  foreach member $group {
    lassign $member name orientation gap
    set row_width [expr {$row_width + $gap + [lindex [macro_size $name] 0]}]
  }
}
set spacing [expr {($core_width - $row_width) / ([llength $groups] + 1)}]
if {$spacing < 2 * $macro_halo} {
  error "macro row is [format %.1f $row_width] um wide and does not fit a core of [format %.1f $core_width] um"
}

# place_macro snaps upwards to the pin grid, so aim one M4 pitch lower
set macro_top [expr {$core_margin + $core_height - 0.048}]
set x [expr {$core_margin + $spacing}]
foreach group $groups {
  foreach member $group {
    lassign $member name orientation gap
    lassign [macro_size $name] width height
    set x [expr {$x + $gap}]
    place_macro -macro_name $name -orientation $orientation \
      -location [list $x [expr {$macro_top - $height}]]
    set x [expr {$x + $width}]
  }
  set x [expr {$x + $spacing}]
}

# The completion FIFO pair is stacked under the first one.
set upper [$block findInst [lindex $fifo 0]]
lassign [macro_size [lindex $fifo 1]] width height
place_macro -macro_name [lindex $fifo 1] -orientation R0 \
  -location [list [expr {[[$upper getBBox] xMin] / double($micron)}] [expr {$macro_top - 2 * $height - $fifo_gap}]]

# halos and taps
set halo [expr {round($macro_halo * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers

# station regions
# The placer closes a region to every cell that is not its member, so each
# region holds only the bus stations' registers, sized for them at the
# station density, and sits just below the middle of the logic band inside
# its bus-plan window. The credit stages share the west, middle and east
# boxes, which lie within the credit band.
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($micron)}]
set core_bottom [expr {[$core_box yMin] / double($micron)}]
set row_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($micron) - $macro_halo)}]
  }
}
set split [expr {$core_bottom + $station_split * ($row_bottom - $core_bottom)}]

set region_members {
  west {g_cpl_station* u_credit.credit_west*}
  middle {u_station_* u_credit.credit_middle*}
  east {u_credit.credit_east*}
}
foreach {region patterns} $region_members {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
        break
      }
    }
  }

  lassign $bus_window([expr {$region eq "middle" ? "mid" : $region}]) from to
  set margin [expr {0.1 * ($to - $from)}]
  set x0 [expr {$core_left + ($from + $margin) * $core_width}]
  set x1 [expr {$core_left + ($to - $margin) * $core_width}]
  set rows [expr {max(2, int(ceil($area / $station_density / ($x1 - $x0) / $row_height)))}]
  set y1 [expr {$core_bottom + floor(($split - $core_bottom) / $row_height) * $row_height}]
  set y0 [expr {$y1 - $rows * $row_height}]
  if {$y0 < $core_bottom} {
    set y0 $core_bottom
    set y1 [expr {$y0 + $rows * $row_height}]
  }
  if {$y1 > $core_bottom + $credit_band * $core_height} {
    error "the $region station region reaches above the credit band"
  }

  set placement_region [odb::dbRegion_create $block $region]
  odb::dbBox_create $placement_region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set group [odb::dbGroup_create $placement_region $region]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-6s %4d registers, %.1f um2, in (%.2f %.2f) to (%.2f %.2f)" \
    $region [llength $members] $area $x0 $y0 $x1 $y1]
}

# pins
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set half_height [expr {$die_height / 2}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:0-$half_height
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:0-$half_height
set_io_pin_constraint -pin_names [port_names $south_pins] \
  -region bottom:[expr {$middle - $south_pin_span / 2}]-[expr {$middle + $south_pin_span / 2}]

# The pins of release 1.2 were chosen by place_pins below from that release's
# netlist. A later base keeps them from its pin table, so that the top's
# wiring to the block stays as it was.
if {$pin_places ne ""} {
  proc pin_box {name layer x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
      [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
    $pin setPlacementStatus PLACED
  }
  source $pin_places
} else {
  # clk at the middle of the south edge and ring_clk next to it, each on the
  # nearest free track and at the layer's least size
  set x $middle
  foreach clock $clock_pins {
    place_pin -pin_name $clock -layer [lindex $south_pin_layers 0] -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 1.0}]
  }
  place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers -exclude top:*
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
