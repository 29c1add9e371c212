source flow/settings.tcl
source flow/timing.tcl
source flow/stream.tcl
set_thread_count $thread_count

read_db $build_dir/route.odb

# the layout is written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only_cells $build_dir/final.v
write_stream_inputs final

# extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef

set ::clock_tree_built 1
load_timing {ss tt ff} {func shift} $build_dir/final.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
