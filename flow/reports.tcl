source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

read_db $build_dir/$stage.odb
set ::clock_tree_built 1
load_timing [list $corner] [list $mode] $build_dir/$stage.spef

set reports $build_dir/reports
file mkdir $reports
set name $stage.$mode.$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $reports/$name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt

set summary [open $reports/$name.rpt w]
puts $summary [format "%-24s %9s %9s" "$mode $corner" setup hold]
puts $summary [format "%-24s %9.1f %9.1f" "worst slack (ps)" [sta::worst_slack -max] [sta::worst_slack -min]]
puts $summary [format "%-24s %9.1f %9.1f" "total negative (ps)" [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
puts $summary ""

# clock arrival at the registers, midway between early and late
puts $summary [format "%-10s %9s %9s %9s %9s %9s" clock registers first mean last skew]
set extremes {}
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] first_pin first
  lassign [lindex $arrivals end] last_pin last
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  puts $summary [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] \
    $first $mean $last [expr {$last - $first}]]
  lappend extremes "$clock first $first_pin, last $last_pin"
}
puts $summary [join $extremes \n]

set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
puts $summary [format "largest slew at a register clock pin %.1f ps (%s)" $slew $pin]
close $summary
