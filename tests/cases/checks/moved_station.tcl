source flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

# the append station's registers go to the west end of the logic band
foreach inst [$block getInsts] {
  if {[string match u_station_append.* [$inst getName]]} {
    $inst setLocation [expr {[$core xMin] + 2 * $micron}] [expr {[$core yMin] + 2 * $micron}]
  }
}

write_db $::env(CASE_DB)
