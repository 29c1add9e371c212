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
foreach pin [all_registers -clock_pins] {
  set cell [[get_property $pin instance] cell]
  if {[string match ICG* [get_name $cell]]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    lappend pins([get_name $clock]) $pin
  }
}

# insertion and skew of the rising edge, midway between early and late arrival
foreach clock {clk ring_clk} {
  set head "($clock ^) r "
  foreach corner $corners {
    set earliest 1e9
    set latest -1e9
    set first ""
    set last ""
    foreach pin $pins($clock) {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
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
    item [expr {$latest <= $limit(insertion_ps)}] "clock insertion $clock $corner" \
      [format "%.1f ps over %d pins, latest at %s (limit %d)" $latest [llength $pins($clock)] $last \
        $limit(insertion_ps)]
    set skew [expr {$latest - $earliest}]
    item [expr {$skew <= $limit(skew_ps)}] "clock skew $clock $corner" \
      [format "%.1f ps, from %s to %s (limit %d)" $skew $first $last $limit(skew_ps)]
  }
}

# slew at the clock pins
# The pin's slew property is the largest over the loaded corners, the slow
# one, so the limit for the typical corner is checked pessimistically.
foreach clock {clk ring_clk} {
  set worst 0.0
  set where ""
  foreach pin $pins($clock) {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  item [expr {$worst <= $limit(slew_ps)}] "clock pin slew $clock, largest corner" \
    [format "%.1f ps at %s (limit %d)" $worst $where $limit(slew_ps)]
}

exit $failed
