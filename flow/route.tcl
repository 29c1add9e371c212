source flow/route_setup.tcl

# global route
# The router writes no report when no edge is over, so an old report is
# removed first and an empty one stands for none.
set first_report $reports/route.congestion.rpt
set repair_report $reports/route.repair.congestion.rpt
file delete $first_report $repair_report
set keepouts [add_pin_keepouts]
global_route -congestion_report_file $first_report
if {![file exists $first_report]} {
  close [open $first_report w]
}
# the first global route's guides, for the demand account
write_guides $build_dir/route.first.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
# The router keeps the last report name for later runs, so the repair's
# routes get a report of their own and route.congestion.rpt stays that of
# the first global route.
global_route -start_incremental -congestion_report_file $repair_report
repair_design -max_wire_length $max_wire_length
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
if {![file exists $repair_report]} {
  close [open $repair_report w]
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# detailed route
detailed_route -or_seed $router_seed -output_drc $reports/route.drc.rpt
remove_pin_keepouts $keepouts
check_antennas -report_file $reports/route.antenna.rpt

# fill
filler_placement $filler_cells
check_placement
global_connect
drt::check_drc -output_file $reports/route.drc.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def
