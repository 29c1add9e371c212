source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/place.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $func_sdc
source $wire_rc
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

# timing, slow corner, func mode
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $reports/place.setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place.endpoints.rpt
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place.electrical.rpt

# area and cells
report_design_area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "cells %d, standard cell area %.1f um2, SLVT %.1f%% of cells" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}]]
