source flow/settings.tcl
set_thread_count $thread_count

set stage $::env(REPORT_STAGE)
read_db $build_dir/$stage.odb

set reports $build_dir/reports
file mkdir $reports
drt::check_drc -output_file $reports/$stage.drc.rpt
set drc [open $reports/$stage.drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc

# cells by kind and threshold flavor
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# edges that global routing filled past its adjusted capacity: one report
# entry for each, as the router counts them. The entry's capacity
# and usage match the sum over the layers of its direction, so an edge over
# on one layer can show a sum within capacity; its congestion field counts.
set congestion [open $reports/route.congestion.rpt]
set crowded 0
foreach {all over} [regexp -all -inline {capacity:\d+ usage:\d+ congestion:(-?\d+)} [read $congestion]] {
  if {$over > 0} {
    incr crowded
  }
}
close $congestion

set summary [open $reports/$stage.layout.rpt w]
puts $summary [format "%-40s %12s" "layout ($stage)" ""]
puts $summary [format "%-40s %12d" "standard cells (no fill, no taps)" $cells]
puts $summary [format "%-40s %12.1f" "standard cell area (um2)" $cell_area]
puts $summary [format "%-40s %12.1f" "core area (um2)" $core_area]
puts $summary [format "%-40s %12.1f" "utilization, cells, taps, macros (%)" [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
puts $summary [format "%-40s %12.1f" "SLVT share of cells (%)" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-40s %12d" "router markers" $markers]
puts $summary [format "%-40s %12d" "gcell edges over adjusted capacity" $crowded]
close $summary
