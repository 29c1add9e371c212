source flow/settings.tcl
set_thread_count 4

set database $::env(CHECK_DB)
set limit(slvt_pct) 32
set limit(insertion_ps) 350
set limit(skew_ps) 80
set limit(slew_ps) 60
set failed 0

proc item {passed name detail} {
  global failed
  puts [format "%s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failed
  }
}

proc list_unread {what names} {
  foreach name [lrange $names 0 4] {
    puts "  no $what at $name"
  }
  if {[llength $names] > 5} {
    puts "  and [expr {[llength $names] - 5}] more"
  }
}

read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cells, threshold flavours and utilization
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    set area [expr {$area + $size}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
item [expr {$share <= $limit(slvt_pct)}] "SLVT share" \
  [format "%.1f%% of %d cells (limit %d%%)" $share $cells $limit(slvt_pct)]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
item 1 "core utilization" [format "%.1f%% (cells, taps and macros over %.0f um2 of core)" \
  [expr {100.0 * $area / $core_area}] $core_area]

# Before the clock tree the clock ports drive every sink straight, and there
# is nothing to measure.
set sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$sinks > 100} {
  foreach figure {"clock insertion" "clock skew" "clock pin slew"} {
    puts [format "N/A  %-28s no clock tree in %s (clk drives %d pins)" $figure [file tail $database] $sinks]
  }
  exit $failed
}

# timing at the three corners, the memories' single view in each
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [string map [list _SS_ _[string toupper $corner]_] $liberty_files] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $wire_rc
set spef [file rootname $database].spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# register and macro clock pins of each clock, without the clock gates
foreach clock {clk ring_clk} {
  set pins($clock) {}
}
# A register or macro clock pin that no clock reaches would be left out of
# every figure below, so it fails an item of its own.
set clocked 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [[get_property $pin instance] cell]
  if {[string match ICG* [get_name $cell]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  incr clocked
  foreach clock $clocks {
    lappend pins([get_name $clock]) $pin
  }
}
set registers [expr {$clocked + [llength $unclocked]}]
item [expr {$clocked > 0 && [llength $unclocked] == 0}] "clock on every clock pin" \
  "[llength $unclocked] of $registers register and macro clock pins without a clock"
list_unread "clock" $unclocked

# insertion and skew of the rising edge, midway between early and late arrival
# A pin whose arrival does not parse fails both items of its clock and corner,
# as does a clock with no pin read, because the figures would leave it out.
foreach clock {clk ring_clk} {
  set head "($clock ^) r "
  set total [llength $pins($clock)]
  foreach corner $corners {
    set earliest 1e9
    set latest -1e9
    set first ""
    set last ""
    set unread {}
    foreach pin $pins($clock) {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        lappend unread [get_full_name $pin]
        continue
      }
      set arrival [expr {($early + $late) / 2}]
      if {$arrival < $earliest} {
        set earliest $arrival
        set first [get_full_name $pin]
      }
      if {$arrival > $latest} {
        set latest $arrival
        set last [get_full_name $pin]
      }
    }

    set read [expr {$total - [llength $unread]}]
    set complete [expr {$read > 0 && $read == $total}]
    set count [expr {$complete ? "all $total pins read" : "$read of $total pins read"}]
    if {$read == 0} {
      item 0 "clock insertion $clock $corner" "no figure, $count (limit $limit(insertion_ps))"
      item 0 "clock skew $clock $corner" "no figure, $count (limit $limit(skew_ps))"
    } else {
      item [expr {$complete && $latest <= $limit(insertion_ps)}] "clock insertion $clock $corner" \
        [format "%.1f ps at %s, %s (limit %d)" $latest $last $count $limit(insertion_ps)]
      set skew [expr {$latest - $earliest}]
      item [expr {$complete && $skew <= $limit(skew_ps)}] "clock skew $clock $corner" \
        [format "%.1f ps, from %s to %s, %s (limit %d)" $skew $first $last $count $limit(skew_ps)]
    }
    list_unread "rising arrival" $unread
  }
}

# slew at the clock pins
# The pin's slew property is the largest over the loaded corners, the slow
# one, so the limit for the typical corner is checked pessimistically.
foreach clock {clk ring_clk} {
  set total [llength $pins($clock)]
  set worst 0.0
  set where ""
  set unread {}
  foreach pin $pins($clock) {
    set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {![string is double -strict [lindex $slews 0]] || ![string is double -strict [lindex $slews 1]]} {
      lappend unread [get_full_name $pin]
      continue
    }
    foreach slew $slews {
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }

  set read [expr {$total - [llength $unread]}]
  set complete [expr {$read > 0 && $read == $total}]
  set count [expr {$complete ? "all $total pins read" : "$read of $total pins read"}]
  item [expr {$complete && $worst <= $limit(slew_ps)}] "clock pin slew $clock, largest corner" \
    [format "%.1f ps at %s, %s (limit %d)" $worst $where $count $limit(slew_ps)]
  list_unread "slew" $unread
}

exit $failed
