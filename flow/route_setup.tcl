# Shared by the route stage and the global-route-only stage: the database
# after the clock tree, timing, layers and the credit returns' layers.
source flow/settings.tcl
source flow/timing.tcl
source flow/keepout.tcl
set_thread_count $thread_count

read_db $build_dir/cts.odb
set ::clock_tree_built 1
load_timing {ss ff} {func shift}
# Repairs see no slew on nets that case analysis holds constant, so the test
# controls are left free in func mode and their buffer trees stay in limits.
unset_case_analysis [get_ports $test_controls]
set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set reports $build_dir/reports
file mkdir $reports

# The one-bit credit returns cross half the block each. Left free, the router
# took a fifth of their length on M2 and M3, so their nets, repeaters
# included, keep to the bus layers.
set block [ord::get_db_block]
set credit_nets {}
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isSequential] || ![string match $credit_station_pattern $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"} {
      lappend queue [$iterm getNet]
    }
  }
}
# on through the repeaters, both ways
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $credit_nets} {
    continue
  }
  lappend credit_nets [$net getName]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      continue
    }
    foreach pin [$cell getITerms] {
      if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
        lappend queue [$pin getNet]
      }
    }
  }
}
set_net_routing -layers $bus_layers [get_nets $credit_nets]
puts "credit returns: [llength $credit_nets] nets kept to $bus_layers"

