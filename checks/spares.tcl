source flow/settings.tcl
source flow/spare_groups.tcl
set_thread_count 4

set database $::env(CHECK_DB)
set stage [file rootname [file tail $database]]
set failed 0

proc item {verdict name detail {faults {}}} {
  global failed stage
  if {$verdict in {0 1}} {
    set verdict [expr {$verdict ? "PASS" : "FAIL"}]
  }
  puts [format "%-4s %-9s %s: %s" $verdict $name $stage $detail]
  foreach fault [lrange $faults 0 4] {
    puts "  $fault"
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

proc um {value} {
  global micron
  expr {$value / $micron}
}

read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set points [spare_points]

# grid
lassign $spare_grid_pitch pitch_x pitch_y
item [expr {$pitch_x <= $spare_grid_pitch_limit && $pitch_y <= $spare_grid_pitch_limit && [dict size $points] == 36}] grid \
  [format "%d groups, %d on a grid of %d by %d at %.1f by %.1f um pitch (limit %.0f)" [dict size $points] \
    [expr {$spare_grid_columns * $spare_grid_rows}] $spare_grid_columns $spare_grid_rows $pitch_x $pitch_y \
    $spare_grid_pitch_limit]

# groups complete, by name and master
set wrong {}
set spares {}
set expected 0
dict for {group point} $points {
  set found 0
  foreach {name master count} [spare_mix $group] {
    for {set n 0} {$n < $count} {incr n} {
      incr expected
      set inst [$block findInst spare_${group}_$name$n]
      if {$inst eq "NULL"} {
        lappend wrong "spare_${group}_$name$n is missing"
      } elseif {[[$inst getMaster] getName] ne $master} {
        lappend wrong "spare_${group}_$name$n is a [[$inst getMaster] getName], not a $master"
      } else {
        dict set spares $inst $group
        incr found
      }
    }
  }
  if {!$found} {
    set wrong [linsert $wrong 0 "group $group is missing"]
  }
}
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] && ![dict exists $spares $inst]} {
    lappend wrong "[$inst getName] belongs to no group"
  }
}
item [expr {![llength $wrong]}] complete \
  "[dict size $spares] of $expected spare cells by name and master, [llength $wrong] faults" $wrong

# each group's tie drives the group's inputs and nothing else; other outputs open
set wrong_ties {}
set wrong_outputs {}
dict for {group point} $points {
  set net [$block findNet spare_${group}_tie]
  set tie [$block findInst spare_${group}_tie0]
  if {$net eq "NULL"} {
    lappend wrong_ties "spare_${group}_tie is missing"
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {$inst ne $tie || ![string match TIELO* [[$inst getMaster] getName]]} {
        lappend wrong_ties "spare_${group}_tie is driven by $pin"
      }
    } elseif {![dict exists $spares $inst] || [dict get $spares $inst] ne $group} {
      lappend wrong_ties "spare_${group}_tie is read by $pin"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend wrong_ties "spare_${group}_tie reaches a port"
  }
}
dict for {inst group} $spares {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set pin "[$inst getName]/[$mterm getName]"
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" || [$inst getName] eq "spare_${group}_tie0"} {
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie"} {
        lappend wrong_ties "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend wrong_outputs "$pin drives [$net getName]"
    }
  }
}
item [expr {![llength $wrong_ties]}] ties \
  "every spare input on its group's tie net, driven by the group's TIELO and read by its spares alone, [llength $wrong_ties] faults" $wrong_ties
item [expr {![llength $wrong_outputs]}] outputs \
  "every spare output open but the ties', [llength $wrong_outputs] connected" $wrong_outputs

# places: each cell near its group's point, or near the free rows nearest to
# a point that a macro or its halo covers
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
dict for {group point} $points {
  lassign $point px py
  set best 1e9
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    set x [expr {min(max($px, $x0), $x1)}]
    set y [expr {min(max($py, $y0), $y1)}]
    if {hypot($x - $px, $y - $py) < $best} {
      set best [expr {hypot($x - $px, $y - $py)}]
      dict set anchors $group [list $x $y]
    }
  }
}
set far {}
set farthest 0.0
dict for {inst group} $spares {
  lassign [dict get $anchors $group] ax ay
  set box [$inst getBBox]
  set reach 0.0
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      set reach [expr {max($reach, hypot([um $x] - $ax, [um $y] - $ay))}]
    }
  }
  set farthest [expr {max($farthest, $reach)}]
  if {$reach > $spare_reach || [$inst getPlacementStatus] eq "NONE"} {
    lappend far [format "%s reaches %.1f um from (%.1f %.1f)" [$inst getName] $reach $ax $ay]
  }
}
set moved [lmap {group anchor} $anchors {
  if {$anchor eq [dict get $points $group]} continue
  format "%s (%.1f %.1f) to (%.1f %.1f)" $group {*}[dict get $points $group] {*}$anchor
}]
item [expr {![llength $far]}] reach [format "every spare within %.0f um of its group's point, the farthest %.1f um; points off the rows: %s" \
  $spare_reach $farthest [expr {[llength $moved] ? [join $moved ", "] : "none"}]] $far

set physical_only [concat $physical_only_cells $filler_cells]
set uncovered {}
set unplaced 0
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $spares $inst]} {
    continue
  }
  set skip 0
  foreach pattern $physical_only {
    if {[string match $pattern [$master getName]]} {
      set skip 1
      break
    }
  }
  if {$skip} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set nearest 1e9
  dict for {group point} $points {
    lassign $point px py
    set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $spare_cover} {
    lappend uncovered [format "%s at (%.1f %.1f) is %.1f um from the nearest point" [$inst getName] $x $y $nearest]
  }
}
if {$unplaced} {
  item N/A cover "$unplaced cells not placed yet"
} else {
  item [expr {![llength $uncovered]}] cover [format "every cell within %.0f um of a group's point, the farthest %.1f um (%s)" \
    $spare_cover $worst $worst_cell] $uncovered
}

# held in place and kept
set loose {}
dict for {inst group} $spares {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend loose "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {![$inst isDoNotTouch]} {
    lappend loose "[$inst getName] is not dont_touch"
  }
}
item [expr {![llength $loose]}] locked "every spare LOCKED and dont_touch, [llength $loose] faults" $loose

# Flop clocks: the port's net before the tree, a leaf reached through
# buffers and inverters alone after it. A clock whose port drives a buffer
# has its tree.
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
set off_clock {}
set flops 0
set built {}
dict for {inst group} $spares {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  incr flops
  set clock [spare_clock $group]
  set port_net [[$block findBTerm $clock] getNet]
  if {![dict exists $built $clock]} {
    dict set built $clock 0
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
        dict set built $clock 1
      }
    }
  }
  set net [$clock_pin getNet]
  set pin "[$inst getName]/CLK"
  if {$net eq "NULL"} {
    lappend off_clock "$pin is on no net"
    continue
  }
  if {![dict get $built $clock]} {
    if {$net ne $port_net} {
      lappend off_clock "$pin is on [$net getName], not on the net of port $clock"
    }
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      lappend off_clock "$pin is on [$net getName], which drives [[$iterm getInst] getName] and is no leaf"
      break
    }
  }
  set source ""
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set source "undriven net [$net getName]"
      break
    }
    if {![repeater $driver]} {
      set source "[$driver getName] ([[$driver getMaster] getName])"
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source ne $clock} {
    lappend off_clock "$pin traces back to $source, not to port $clock through buffers"
  }
}
set state [lmap {clock tree} $built { expr {$tree ? "$clock after its tree" : "$clock before its tree"} }]
item [expr {![llength $off_clock]}] clocks \
  "$flops spare flops on their group's clock ([join $state {, }]), [llength $off_clock] faults" $off_clock

# revision bits: one tie cell of the bit's value each, read by one gate
set found {}
set wrong_bits {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] || ![string match $revision_tie_cells $name]} {
    continue
  }
  if {![regexp -nocase {revision\D*(\d+)} $name -> bit] || $bit >= $revision_bits} {
    lappend wrong_bits "$name matches the revision pattern but names no bit"
    continue
  }
  if {[dict exists $found $bit]} {
    lappend wrong_bits "bit $bit has two tie cells, [dict get $found $bit] and $name"
    continue
  }
  dict set found $bit $name
  set value [expr {($revision >> $bit) & 1}]
  if {![string match [expr {$value ? "TIEHI*" : "TIELO*"}] $master]} {
    lappend wrong_bits "bit $bit is a $master, but REVISION bit $bit is $value"
  }
  if {![$inst isDoNotTouch]} {
    lappend wrong_bits "$name is not dont_touch"
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set loads {}
  if {$output ne "" && $output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  # synthesis may tie two inputs of the reading gate together, whose pins a
  # metal change then moves as one
  set gates [lsort -unique [lmap iterm $loads {[$iterm getInst] getName}]]
  if {[llength $gates] != 1 || [llength [$output getBTerms]]} {
    lappend wrong_bits "bit $bit drives [llength $loads] cell inputs on [llength $gates] cells, not one gate"
    continue
  }
  set load [lindex $loads 0]
  set gate [$load getInst]
  # an inverter is the read logic's first gate where synthesis built it so, a buffer only repeats the tie
  if {[[$gate getMaster] isSequential] || [regexp {^(BUF|HB|TIE)} [[$gate getMaster] getName]]} {
    lappend wrong_bits "bit $bit is read by [$gate getName] ([[$gate getMaster] getName]), not by a gate"
  }
  lassign [$load getAvgXY] placed x y
  set box [$inst getBBox]
  set distance [um [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2.0, $y - ([$box yMin] + [$box yMax]) / 2.0)}]]
  if {[$inst getPlacementStatus] ne "NONE" && $distance > $revision_reach} {
    lappend wrong_bits [format "bit %d stands %.1f um from its load" $bit $distance]
  }
}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  if {![dict exists $found $bit]} {
    lappend wrong_bits "bit $bit has no tie cell"
  }
}
if {![dict size $found] && [catch {exec grep -q "module ct_revision_bit" {*}[glob rtl/*.v]}]} {
  item N/A revision "the RTL has no ct_revision_bit, so there is no revision cell to hold"
} else {
  item [expr {![llength $wrong_bits]}] revision \
    [format "%d of %d revision bits each one tie cell of REVISION %s's bit, dont_touch, read by one gate within %.0f um, %d faults" \
      [dict size $found] $revision_bits $revision $revision_reach [llength $wrong_bits]] $wrong_bits
}

exit $failed
