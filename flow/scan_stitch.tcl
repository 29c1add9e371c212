set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clock domain of each scan flop, traced back through gates and buffers to its port
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set core_flops {}
set ring_flops {}
# the spare flops stay off the chains
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_cell || [string match $spare_pattern [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list [expr {$x / double($micron)}] [expr {$y / double($micron)}] $inst]
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists clock_of($clock_net)]} {
    set clock_of($clock_net) [clock_port $clock_net]
  }
  switch $clock_of($clock_net) {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "[$inst getName] is clocked from neither clk nor ring_clk" }
  }
}

# Each chain takes a strip of the die and runs north up its west half and
# back south down its east half, so both ends lie near the south pins.
proc chain_order {flops} {
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -real -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $flops $half end]]
  lmap entry [concat $west $east] { lindex $entry 2 }
}

set core_flops [lsort -real -index 0 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set chains($chain) [chain_order [lrange $core_flops $first $last]]
}
set chains($ring_chain) [chain_order $ring_flops]

# stitching, and the chain report
set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %-8s %s" chain clock flops inverts "first / last"]
foreach chain [lsort -integer [array names chains]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $chains($chain) {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # the tie cell that held scan_out low goes with its net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  foreach iterm [$tied getITerms] {
    if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  $port connect $net

  set length [llength $chains($chain)]
  puts $report [format "%-6d %-9s %6d %-8s %s / %s" $chain \
    [expr {$chain == $ring_chain ? "ring_clk" : "clk"}] $length \
    [expr {$length % 2 ? "yes" : "no"}] \
    [[lindex $chains($chain) 0] getName] [[lindex $chains($chain) end] getName]]
}
close $report
