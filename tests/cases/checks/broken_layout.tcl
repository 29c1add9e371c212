source flow/settings.tcl

read_db $build_dir/place.odb
set block [ord::get_db_block]

# the second bank's link macro lands on the first bank's record macro
foreach inst [$block getInsts] {
  switch [string map {\\ {}} [$inst getName]] {
    {g_bank[0].u_bank.u_record_port.u_record_sram.u_macro} { set record $inst }
    {g_bank[1].u_bank.u_link_port.u_link_sram.u_macro} { set link $inst }
  }
}
$link setPlacementStatus PLACED
$link setLocation {*}[$record getLocation]
$link setPlacementStatus FIRM

# one flop loses its supply pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(CASE_DB)
