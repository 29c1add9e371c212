source flow/settings.tcl

read_db $build_dir/place.odb
write_verilog -remove_cells [list $tap_cell] $build_dir/checks/place.v
