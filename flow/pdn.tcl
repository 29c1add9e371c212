source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width $strap_width($layer) \
    -pitch $strap_pitch($layer) -offset [expr {$strap_pitch($layer) / 4}]
}
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach layer $strap_layers {
  # wider via arrays here break the V6 and V8 spacing rules of the deck
  if {$layer eq "M7"} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch {0.34 0.08}
  } elseif {$layer eq "M6"} {
    add_pdn_connect -grid core -layers [list $lower $layer] -max_rows $strap_stack_rows
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}
add_pdn_connect -grid core -layers [list $lower M8]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are M4 bars across their width, so M5 straps
# over each macro pick them up and meet the core's M6 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $strap_width(M5) \
  -pitch [expr {$strap_pitch(M5) / 4}] -offset [expr {$strap_pitch(M5) / 8}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
