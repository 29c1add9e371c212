source flow/settings.tcl
source flow/timing.tcl
source flow/keepout.tcl
source flow/stream.tcl
set_thread_count $thread_count

read_db $build_dir/final.odb
set ::clock_tree_built 1
load_timing {ss ff} {func shift} $build_dir/final.spef
# Repairs see no slew on nets that case analysis holds constant, so the test
# controls are left free in func mode and their buffer trees stay in limits.
unset_case_analysis [get_ports $test_controls]
set_routing_layers -clock $clock_layers

set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/repair.before.electrical.rpt

# Only new and resized cells may move, and only their nets are routed again.
# The cells locked here are freed afterwards, and the spares and taps, which
# were locked before, stay locked.
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    set held([$inst getName]) 1
  }
}

# repair
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin {*}$repair_options
detailed_placement

# nets of new and resized cells lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists held($name)]} {
    $inst setPlacementStatus PLACED
  }
  if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental

# detailed route and fill
set keepouts [add_pin_keepouts]
detailed_route -or_seed $router_seed -output_drc $reports/repair.drc.rpt
remove_pin_keepouts $keepouts

filler_placement $filler_cells
check_placement
global_connect
drt::check_drc -output_file $reports/repair.drc.rpt

# layout before extraction, as in the final stage
write_db $build_dir/repair.odb
write_def $build_dir/repair.def
write_verilog -remove_cells $physical_only_cells $build_dir/repair.v
write_stream_inputs repair

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/repair.spef
read_spef $build_dir/repair.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
