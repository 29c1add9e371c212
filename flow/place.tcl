source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/scan.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $func_sdc
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density {*}$global_placement_options

source flow/scan_stitch.tcl

# port buffers
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over the inputs that are under case analysis
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

repair_design
detailed_placement
check_placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
