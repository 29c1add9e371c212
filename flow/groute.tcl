# The first global route alone, as the route stage runs it, for judging a
# floorplan or placement change without detailed routing. It writes the
# router's congestion report, its guides and a line with the overflow.
source flow/route_setup.tcl

set report $reports/groute.congestion.rpt
file delete $report
set keepouts [add_pin_keepouts]
global_route -congestion_report_file $report
# the router writes no report when no edge is over
if {![file exists $report]} {
  close [open $report w]
}
write_guides $build_dir/groute.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
