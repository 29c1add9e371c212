source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/spares.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $func_sdc
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# home places
# Every unit's registers start at the place that the floorplan gives the
# unit, and placement goes on from there. Started from nothing, the placer
# put the vectors of banks 0 and 1 under banks 6 and 7 and drew every bank
# bus across the middle of the block.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_length [expr {$core_right - $core_left}]
set row_bottom 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match fake* $master] && $master ne "fakeregfile_32x46"} {
    set row_bottom [expr {min($row_bottom, [$box yMin] / $micron)}]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_walker\[(\d+)\].*u_head_table} $name -> walker]} {
    # the walker's box leans towards the edge that carries the table's pins
    set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    set head_middle($walker) [expr {([$box xMin] + [$box xMax]) / 2 / $micron + $side * $walker_home_offset}]
  } elseif {[regexp {^g_bank\[(\d+)\]} $name -> bank] && [string match fake* $master]} {
    foreach edge {xMin xMax} {
      lappend bank_edges($bank) [expr {[$box $edge] / $micron}]
    }
  }
}
set split [expr {$core_bottom + $band_split * ($row_bottom - $core_bottom)}]

# unit, name pattern and home box {x0 y0 x1 y1}
# The walkers' order buffers are the densest logic of the block, so each
# walker starts under its own head table, and the rest of the walk unit
# between the two.
set walk_west [expr {min($head_middle(0), $head_middle(1))}]
set walk_east [expr {max($head_middle(0), $head_middle(1))}]
set reach [expr {$walker_home_width / 2}]
set order_top [expr {$core_bottom + $order_home_top * ($row_bottom - $core_bottom)}]
set homes [list \
  order0 {u_walk.g_walker\[0\].u_walker.u_order*} [list [expr {$head_middle(0) - $reach}] $core_bottom [expr {$head_middle(0) + $reach}] $order_top] \
  order1 {u_walk.g_walker\[1\].u_walker.u_order*} [list [expr {$head_middle(1) - $reach}] $core_bottom [expr {$head_middle(1) + $reach}] $order_top] \
  walker0 {u_walk.g_walker\[0\].*} [list [expr {$head_middle(0) - $reach}] $core_bottom [expr {$head_middle(0) + $reach}] $row_bottom] \
  walker1 {u_walk.g_walker\[1\].*} [list [expr {$head_middle(1) - $reach}] $core_bottom [expr {$head_middle(1) + $reach}] $row_bottom] \
  walk u_walk.* [list $walk_west $core_bottom $walk_east $row_bottom] \
  issue {u_issue.*} [list $core_left $core_bottom [expr {$core_left + 0.2 * $core_length}] $split] \
  cpl {u_cpl.*} [list $core_left $core_bottom [expr {$core_left + 0.1 * $core_length}] $row_bottom] \
  ack {u_ack.*} [list [expr {$core_right - 0.1 * $core_length}] $core_bottom $core_right $split] \
  desc {u_desc_port.*} [list [expr {$core_right - 0.2 * $core_length}] $core_bottom $core_right $split] \
  ring {u_ring.*} [list [expr {$core_left + 0.45 * $core_length}] $core_bottom [expr {$core_left + 0.55 * $core_length}] $split]]
foreach bank [lsort -integer [array names bank_edges]] {
  set edges [lsort -real $bank_edges($bank)]
  lappend homes bank$bank "g_bank\\\[$bank\\\].*" [list [lindex $edges 0] $split [lindex $edges end] $row_bottom]
}

expr {srand(1)}
foreach {unit pattern box} $homes {
  lassign $box x0 y0 x1 y1
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set x [expr {$x0 + rand() * ($x1 - $x0)}]
    set y [expr {$y0 + rand() * ($y1 - $y0)}]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    incr count
  }
  puts [format "home %-6s %5d cells in (%.1f %.1f) to (%.1f %.1f)" $unit $count $x0 $y0 $x1 $y1]
}

# The walkers' order buffers and the report slots are wide multiplexers
# whose wires overran the global routes' capacity at the placer's density, so
# their registers get extra sites on either side.
set padded {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $padded_cells {
    if {[string match $pattern $name]} {
      lappend padded [$inst getName]
      break
    }
  }
}
set_placement_padding -instances [get_cells $padded] -left $padding_sites -right $padding_sites

global_placement -incremental -timing_driven -density $place_density {*}$global_placement_options

source flow/scan_stitch.tcl

# port buffers
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over the inputs that are under case analysis
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
