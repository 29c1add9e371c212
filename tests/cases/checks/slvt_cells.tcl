source flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# every other gate with an SLVT twin swaps to it, past the 32% bound
set count 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr count] % 2} {
    $inst swapMaster $twin
  }
}

write_db $::env(CASE_DB)
