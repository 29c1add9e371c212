source flow/settings.tcl
source flow/timing.tcl
source flow/keepout.tcl
source flow/stream.tcl
set_thread_count $thread_count

set eco_dir $::env(ECO_DIR)
read_db $build_dir/repair.odb
set ::clock_tree_built 1
source $eco_dir/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# start state
set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set start_place([$inst getName]) [list $x $y [$inst getOrient] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# ring logic
set ring_box {}
foreach inst [$block getInsts] {
  if {[string match u_ring.* [$inst getName]] && [info exists start_place([$inst getName])]} {
    set box [$inst getBBox]
    if {$ring_box eq ""} {
      set ring_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $ring_box x0 y0 x1 y1
      set ring_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $ring_box box_x0 box_y0 box_x1 box_y1
puts [format "eco: ring logic in x %.1f to %.1f um, y %.1f to %.1f um" \
  [expr {$box_x0 / double($micron)}] [expr {$box_x1 / double($micron)}] \
  [expr {$box_y0 / double($micron)}] [expr {$box_y1 / double($micron)}]]
set ring_x [expr {($box_x0 + $box_x1) / 2}]
set ring_y [expr {($box_y0 + $box_y1) / 2}]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A port that drives only its input buffer is taken after the buffer.
proc port_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm getInst }] NULL]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# A signal that the layout repeats is taken from the copy nearest the ring
# logic: the start net or a net behind buffers or pairs of inverters.
proc nearest_copy {net} {
  global ring_x ring_y
  set best $net
  set best_distance ""
  set nets [list [list $net 0 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] current inverted depth
    set nets [lrange $nets 1 end]
    if {!$inverted} {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $current
            set best_distance $distance
          }
        }
      }
    }
    if {$depth == 8} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend nets [list [[$cell findITerm Y] getNet] $inverted [expr {$depth + 1}]]
      } elseif {[string match INV* $master]} {
        lappend nets [list [[$cell findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
      }
    }
  }
  return $best
}

proc resolve {reference} {
  switch [lindex $reference 0] {
    net { return [new_net [lindex $reference 1]] }
    pin { return [nearest_copy [[[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]] }
    port { return [nearest_copy [port_net [lindex $reference 1]]] }
  }
  error "eco: unknown reference $reference"
}

proc create_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# new registers as scan flops, and the copied cones
set added {}
foreach entry $eco_registers {
  lassign $entry name master clock data output
  set flop [create_cell $name $scan_cell]
  [$flop findITerm D] connect [resolve $data]
  [$flop findITerm QN] connect [new_net $output]
  set clock_root($name) $clock
  lappend added $flop
}
foreach entry $eco_gates {
  lassign $entry name master pins
  set gate [create_cell $name $master]
  foreach pin $pins {
    [$gate findITerm [lindex $pin 0]] connect [resolve [lindex $pin 1]]
  }
  lappend added $gate
}

# read path of ACK_DROP_SOURCES
# A read frame loads data_shift from read_data at its first data byte, and
# read_data is zero at address 0x28 before the change, so each of the low nine
# bits takes an OR of its old input with the copy bit under that one decode.
proc flop_output {name} {
  return [nearest_copy [[[find_inst $name] findITerm QN] getNet]]
}
proc gate {name master args} {
  global added
  set cell [create_cell $name $master]
  foreach {pin net} $args {
    [$cell findITerm $pin] connect $net
  }
  set output [new_net ${name}_y]
  [$cell findITerm Y] connect $output
  lappend added $cell
  return $output
}

set node u_ring.u_node
set address_high [gate eco_read_sources_address_high AND4x1_ASAP7_75t_R \
  A [flop_output "$node.address\\\[7\\\]\$_DFFE_PP_"] B [flop_output "$node.address\\\[6\\\]\$_DFFE_PP_"] \
  C [flop_output "$node.address\\\[4\\\]\$_DFFE_PP_"] D [flop_output "$node.address\\\[2\\\]\$_DFFE_PP_"]]
set address_low [gate eco_read_sources_address_low AND4x1_ASAP7_75t_R \
  A [flop_output "$node.address\\\[1\\\]\$_DFFE_PP_"] B [flop_output "$node.address\\\[0\\\]\$_DFFE_PP_"] \
  C [flop_output "$node.byte_index\\\[2\\\]\$_DFF_P_"] D [flop_output "$node.byte_index\\\[0\\\]\$_DFF_P_"]]
set ones_low [gate eco_read_sources_ones NOR3xp33_ASAP7_75t_R \
  A [flop_output "$node.address\\\[5\\\]\$_DFFE_PP_"] B [flop_output "$node.address\\\[3\\\]\$_DFFE_PP_"] \
  C [flop_output "$node.byte_index\\\[1\\\]\$_DFF_P_"]]
set load_low [gate eco_read_sources_load NAND4xp25_ASAP7_75t_R \
  A $address_high B $address_low C $ones_low D [flop_output "$node.frame_write\$_DFFE_PP_"]]
set copy_bits {120 121 122 123 124 125 126 127 119}
for {set bit 0} {$bit < 9} {incr bit} {
  set copy [flop_output "u_ring.u_registers.status_copy\\\[[lindex $copy_bits $bit]\\\]\$_DFF_P_"]
  set source [gate eco_read_sources_bit$bit NOR2xp33_ASAP7_75t_R A $load_low B $copy]
  set shift [find_inst "$node.data_shift\\\[$bit\\\]\$_DFF_P_"]
  set old_input [[$shift findITerm D] getNet]
  [$shift findITerm D] disconnect
  [$shift findITerm D] connect [gate eco_read_sources_or$bit OR2x2_ASAP7_75t_R A $old_input B $source]
}
puts "eco: [llength $added] cells added"

# placement
# Each new cell starts at the mean of the start cells that it connects to,
# inside the box of the ring logic, and only new cells are legalized.
set new_names [lmap inst $added { $inst getName }]
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists start_place($name)]} {
          lappend xs [lindex $start_place($name) 0]
          lappend ys [lindex $start_place($name) 1]
        } elseif {$pass > 0 && [dict exists $placed $name]} {
          lassign [dict get $placed $name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {min(max([tcl::mathop::+ {*}$xs] / [llength $xs], $box_x0), $box_x1)}]
    set y [expr {min(max([tcl::mathop::+ {*}$ys] / [llength $ys], $box_y0), $box_y1)}]
    dict set placed [$inst getName] [list [expr {round($x)}] [expr {round($y)}]]
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[info exists start_place([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)]} {
    lassign [$inst getLocation] x y
    lassign $start_place($name) x0 y0
    if {$x != $x0 || $y != $y0} {
      incr moved
    }
  }
}
set displacement 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $placed [$inst getName]] x0 y0
  set displacement [expr {max($displacement, (abs($x - $x0) + abs($y - $y0)) / double($micron))}]
}
puts [format "eco: %d start cells moved, new cells legalized within %.1f um of their start" $moved $displacement]
if {$moved > 0} {
  error "eco: legalization moved start cells"
}

# clock pins
# A new flop joins the leaf net of its own tree whose driver is nearest. The
# tree of a clock port stops at clock gates, and a gated flop's tree starts at
# its gate's output.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
        lappend nets [[$cell findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set place [driver_place $candidate]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set changed_nets {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  lassign $clock_root($name) kind source pin
  if {$kind eq "port"} {
    set root [port_net $source]
  } else {
    set root [[[find_inst $source] findITerm $pin] getNet]
  }
  if {![info exists leaves_of([$root getName])]} {
    set leaves_of([$root getName]) [tree_leaves $root]
  }
  set flop [find_inst $name]
  set leaf [nearest $flop $leaves_of([$root getName])]
  if {$leaf eq ""} {
    error "eco: no leaf net under [$root getName] for $name"
  }
  [$flop findITerm CLK] connect $leaf
  dict set clock_of $name [$leaf getName]
  puts "eco: $name clocked from [$leaf getName]"
}

# scan
# Each new flop goes into the chain of the nearest scan flop on its own leaf
# net (of its clock, where the leaf has none), just ahead of it, and takes
# that flop's scan enable net. A neighbour on the same leaf keeps the shift
# path's hold free of the skew between leaves.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the next chain net after a scan flop's output, through hold buffers
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [[[$iterm getInst] findITerm QN] getNet]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[$iterm isOutputSignal] || !([string match BUF* $master] || [string match HB* $master] || [string match INV* $master])} {
      continue
    }
    set output [[$cell findITerm Y] getNet]
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $output
      }
    }
    set next [chain_next $output [expr {$depth - 1}]]
    if {$next ne ""} {
      return $next
    }
  }
  return ""
}

proc chain_of {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set step 0} {$step < 5000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set next [chain_next $net 6]
    if {$next eq ""} {
      error "eco: the chain through [$flop getName] ends at [$net getName]"
    }
    set net $next
  }
  error "eco: the chain through [$flop getName] does not end"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell && [info exists start_place([$inst getName])]} {
    set net [[$inst findITerm CLK] getNet]
    if {![info exists port_of([$net getName])]} {
      set port_of([$net getName]) [clock_port $net]
    }
    lappend scan_flops [list $inst $port_of([$net getName])]
  }
}

set inserted {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set flop [find_inst $name]
  set clock [clock_port [[$flop findITerm CLK] getNet]]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  set leaf [[$flop findITerm CLK] getNet]
  foreach candidate $scan_flops {
    lassign $candidate other port
    if {$port ne $clock} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {[[$other findITerm CLK] getNet] ne $leaf} {
      set distance [expr {$distance + 1000000000}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop on $clock for $name"
  }
  set chain [chain_of $best]
  set scan_input [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_input
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  lappend scan_flops [list $flop $clock]
  dict lappend inserted $chain $name
  puts "eco: $name joins chain $chain ahead of [$best getName]"
}

# chain report of the changed design
set base_report [open $build_dir/scan_chains.rpt]
set report [open $eco_dir/scan_chains.rpt w]
puts $report [gets $base_report]
while {[gets $base_report line] >= 0} {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+(\S+) / (\S+)$} $line -> chain clock flops inverts first last]} {
    error "eco: unread line in the chain report: $line"
  }
  set count 0
  if {[dict exists $inserted $chain]} {
    set count [llength [dict get $inserted $chain]]
  }
  incr flops $count
  if {$count % 2} {
    set inverts [expr {$inverts eq "yes" ? "no" : "yes"}]
  }
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [lsearch -exact $new_names [[$iterm getInst] getName]] >= 0} {
      set first [[$iterm getInst] getName]
    }
  }
  puts $report [format "%-6s %-9s %6s %-8s %s / %s" $chain $clock $flops $inverts $first $last]
}
close $base_report
close $report

# routing of the touched nets
# Every net with a pin of a new cell loses its wires and is routed again.
set nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
file mkdir $eco_dir/reports
global_route -end_incremental -congestion_report_file $eco_dir/reports/route.congestion.rpt

set keepouts [add_pin_keepouts]
detailed_route -or_seed $router_seed -output_drc $eco_dir/reports/eco.drc.rpt
remove_pin_keepouts $keepouts

filler_placement $filler_cells
check_placement
global_connect
drt::check_drc -output_file $eco_dir/reports/eco.drc.rpt

# outputs
set base_dir $build_dir
set build_dir $eco_dir
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells $physical_only_cells $eco_dir/eco.v
write_stream_inputs eco

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/eco.spef

set listing [open $eco_dir/added_cells.txt w]
foreach inst $added {
  puts $listing [string map {\\ {}} [$inst getName]]
}
close $listing

set cells [llength [$block getInsts]]
puts "eco: start cells $start_cells with fill, now $cells with fill; [llength $added] added, $moved moved"

load_timing {ss ff} {func shift} $eco_dir/eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
