source flow/settings.tcl
source flow/spare_groups.tcl
set_thread_count $thread_count

set stage $::env(REPORT_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set points [spare_points]

set reports $build_dir/reports
file mkdir $reports
set report [open $reports/spares.rpt w]
puts $report "spare groups ($stage)"
puts $report ""

# each group's place and cells
puts $report [format "%-9s %-8s %13s %-27s %5s %s" group clock point "cells (x0 y0 x1 y1)" cells "by master"]
set spare_pins 0
set flops {}
dict for {group point} $points {
  set found 0
  set masters {}
  set box {1e9 1e9 -1e9 -1e9}
  foreach {name master count} [spare_mix $group] {
    for {set n 0} {$n < $count} {incr n} {
      set inst [$block findInst spare_${group}_$name$n]
      if {$inst eq "NULL"} {
        continue
      }
      incr found
      dict incr masters [string map {_ASAP7_75t_R {}} [[$inst getMaster] getName]]
      set cell [$inst getBBox]
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin] / $micron)}] [expr {min($y0, [$cell yMin] / $micron)}] \
        [expr {max($x1, [$cell xMax] / $micron)}] [expr {max($y1, [$cell yMax] / $micron)}]]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          incr spare_pins
        }
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops [list $inst $group]
      }
    }
  }
  dict set group_box $group $box
  puts $report [format "%-9s %-8s %6.1f %6.1f  %6.1f %6.1f %6.1f %6.1f %5d %s" $group [spare_clock $group] {*}$point \
    {*}$box $found [join [lmap {master count} $masters { expr {"$count $master"} }] ", "]]
}
puts $report ""

# untested fault sites, two a pin
set all_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      incr all_pins
    }
  }
}
puts $report [format "spare fault sites: %d of %d (two a cell pin), %.2f%%" \
  [expr {2 * $spare_pins}] [expr {2 * $all_pins}] [expr {100.0 * $spare_pins / $all_pins}]]

# groups beside gcell edges over capacity at this layout's first global route
set crowded {}
set congestion $reports/route.congestion.rpt
if {[file exists $congestion]} {
  set text [read [set file [open $congestion]]]
  close $file
  set edges [regexp -all -inline {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)} $text]
  foreach {all ex0 ey0 ex1 ey1} $edges {
    dict for {group box} $group_box {
      lassign $box x0 y0 x1 y1
      set dx [expr {max(0, max($ex0 - $x1, $x0 - $ex1))}]
      set dy [expr {max(0, max($ey0 - $y1, $y0 - $ey1))}]
      if {hypot($dx, $dy) <= $spare_congestion_distance} {
        lappend crowded [format "%s (%.1f um from the edge at %.1f %.1f)" $group [expr {hypot($dx, $dy)}] $ex0 $ey0]
      }
    }
  }
  puts $report [format "groups within %.0f um of the %d gcell edges over capacity at the first global route: %s" \
    $spare_congestion_distance [expr {[llength $edges] / 5}] [expr {[llength $crowded] ? [join $crowded ", "] : "none"}]]
} else {
  puts $report "groups beside gcell edges over capacity: no congestion report of the first global route"
}
puts $report ""

# registers within reach of each spare flop, on the same clock
set radius [expr {$spare_arrival_radius * $micron}]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [string match $spare_pattern [$inst getName]]} {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] placed x y
  lappend registers [list $inst $x $y]
}
set near {}
foreach entry $flops {
  lassign $entry flop group
  lassign [[$flop findITerm CLK] getAvgXY] placed fx fy
  set neighbours {}
  foreach register $registers {
    lassign $register inst x y
    if {abs($x - $fx) <= $radius && abs($y - $fy) <= $radius && hypot($x - $fx, $y - $fy) <= $radius} {
      lappend neighbours $inst
    }
  }
  lappend near [list $flop $group $neighbours]
}

# clock arrival at the three corners
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libraries($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $wire_rc
foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}

proc arrival {inst clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins "[$inst getName]/CLK"]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

puts $report "clock arrival at each spare flop, early and late (ps), and the largest difference of its"
puts $report [format "mean arrival from that of a register on its clock within %.0f um" $spare_arrival_radius]
set heading [format "%-24s %4s" flop near]
foreach corner $corners {
  append heading [format "  %-23s" "[string toupper $corner] early late diff"]
}
puts $report $heading
foreach corner $corners {
  set worst($corner) 0.0
  set worst_at($corner) ""
}
foreach entry $near {
  lassign $entry flop group neighbours
  set clock [spare_clock $group]
  set line ""
  set timed {}
  foreach corner $corners {
    set own [arrival $flop $clock $corner]
    if {![llength $own]} {
      append line [format "  %-23s" "no arrival"]
      continue
    }
    set mean [expr {([lindex $own 0] + [lindex $own 1]) / 2}]
    set largest 0.0
    foreach register $neighbours {
      set key $register,$clock,$corner
      if {![info exists at($key)]} {
        set at($key) [arrival $register $clock $corner]
      }
      if {[llength $at($key)]} {
        dict set timed $register 1
        set difference [expr {$mean - ([lindex $at($key) 0] + [lindex $at($key) 1]) / 2}]
        if {abs($difference) > abs($largest)} {
          set largest $difference
        }
      }
    }
    append line [format "  %7.1f %7.1f %+7.1f" {*}$own $largest]
    if {abs($largest) > abs($worst($corner))} {
      set worst($corner) $largest
      set worst_at($corner) [$flop getName]
    }
  }
  puts $report [format "%-24s %4d%s" [$flop getName] [dict size $timed] $line]
}
puts $report ""
foreach corner $corners {
  puts $report [format "largest difference at %s: %+.1f ps (%s)" [string toupper $corner] $worst($corner) $worst_at($corner)]
}
close $report
