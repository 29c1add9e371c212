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
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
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
set tables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend fifo $name }
    fakeregfile_128x64 { lappend tables $name }
    fakeram_256x64 {
      regexp {bank\\?\[(\d+)} $name -> bank
      set record($bank) $name
    }
    fakeram7_256x32 {
      regexp {bank\\?\[(\d+)} $name -> bank
      set link($bank) $name
    }
  }
}
set fifo [lsort -dictionary $fifo]

# The tables pair up by the destination parity that ends their names.
set tables [lmap entry [lsort -index 0 [lmap name $tables { list [regsub {.*?(\d+)\D*$} $name {\1}] $name }]] {
  lindex $entry 1
}]
set banks [lsort -integer [array names record]]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

# Each group is a list of {instance orientation gap} placed west to east;
# the pins are on the west edge in R0 and on the east edge in MY.
set groups [list [list [list [lindex $fifo 0] R0 0]]]
foreach bank [lrange $banks 0 3] {
  lappend groups [list [list $record($bank) MY 0] [list $link($bank) R0 $bank_channel]]
}
foreach {first second} $tables {
  lappend groups [list [list $first MY 0] [list $second R0 $table_channel]]
}
foreach bank [lrange $banks 4 end] {
  lappend groups [list [list $record($bank) MY 0] [list $link($bank) R0 $bank_channel]]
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

# clk at the middle of the south edge and ring_clk next to it; place_pin
# centres the shape on its location, so the location stands half a pin
# inside the die
set x $middle
set clock_pin_size {0.048 0.48}
foreach clock $clock_pins {
  place_pin -pin_name $clock -layer [lindex $south_pin_layers 0] \
    -location [list $x [expr {[lindex $clock_pin_size 1] / 2}]] -pin_size $clock_pin_size
  set x [expr {$x + 1.0}]
}
place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers -exclude top:*

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
