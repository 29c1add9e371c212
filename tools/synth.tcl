# gatesyn tools/synth.tcl SDC SOURCE..
source flow/settings.tcl
set sdc [lindex $argv 0]
set sources [lrange $argv 1 end]

set_thread_count $thread_count

# slow corner, RVT first so that flops and clock buffers come from it, macros last
read_liberty $liberty_files
set_dont_use $dont_use_cells

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Each REVISION bit stays a tie cell of its own whose net the read logic of ID
# takes as a signal, so that a metal-only change can move a bit. Flat, its
# constant would be carried into the read logic and leave no pin to move.
set_keep_hierarchy -ports ct_revision_bit

read_rtl -top $design {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Paths are built 5% longer than the SDC makes them, because placement alone
# took a 32-bit count built as a ripple up to 76 ps past the clock.
set_layout_estimate -figures {derate 0.05}

synthesize
report_results

# SLVT is capped at 32% of the cells
set masters [lmap cell [get_cells *] { get_property $cell ref_name }]
set cells [llength [lsearch -all -glob $masters *_ASAP7_75t_*]]
set slvt [llength [lsearch -all -glob $masters *_ASAP7_75t_SL]]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_netlist -flat -paths $build_dir/synth.v
report_cell_usage -flat > $build_dir/synth.cells.rpt
report_checks -path_count 20 > $build_dir/synth.timing.rpt
