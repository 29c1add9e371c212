source flow/settings.tcl
source flow/timing.tcl
source flow/keepout.tcl
set_thread_count $thread_count

read_db $build_dir/cts.odb
set ::clock_tree_built 1
load_timing {ss ff} {func shift}
# Repairs see no slew on nets that case analysis holds constant, so the test
# controls are left free in func mode and their buffer trees stay in limits.
unset_case_analysis [get_ports $test_controls]
set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set reports $build_dir/reports
file mkdir $reports

# The clock ports are drawn 48 nm wide between two M5 tracks, which the
# layer's width table and on-grid rule refuse. Each becomes one track wide.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
foreach port $clock_pins {
  foreach bpin [[$block findBTerm $port] getBPins] {
    foreach box [$bpin getBoxes] {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set track [lindex $tracks 0]
      foreach x $tracks {
        if {abs($x - $center) < abs($track - $center)} {
          set track $x
        }
      }
      set y_min [$box yMin]
      set y_max [$box yMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$track - $half_width}] $y_min [expr {$track + $half_width}] $y_max
    }
  }
}

# global route
set keepouts [add_pin_keepouts]
global_route -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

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
