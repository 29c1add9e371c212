source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [$block findNet scan_en]

# Every DFFHQN becomes an SDFHx1 of the same name. Both store D and drive QN,
# so the function holds with SE on scan_en. Until the chains are stitched after
# global placement, SI is looped to the cell's own QN rather than tied, so that
# no tie net spans the die.
set swapped 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match DFFHQN* [$master getName]]} {
    error "[$inst getName] is a [$master getName], which has no scan twin"
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $synchronizer_flops {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr synchronizers
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops to $scan_cell, $synchronizers synchronizer flops kept"

global_connect

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
