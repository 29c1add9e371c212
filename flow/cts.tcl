source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

read_db $build_dir/place.odb
load_timing {ss ff} {func shift}
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the memories on a tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off clk here and
# hung on the register tree once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# registers on the ungated clk tree, each with the net that feeds its leaf buffer
set registers {}
set nets [list [list $clock_net $clock_net]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net parent
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match *INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] $net]
        }
      }
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $x $y $parent]
    }
  }
}

# Each macro clock pin gets a buffer of its own beside it, as a sibling of
# the leaf buffer of the nearest register. Hung on a leaf net, the 25 fF pins
# came 100 ps after the registers.
set micron [$block getDbUnitsPerMicron]
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach register $registers {
    lassign $register x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $iterm connect $nearest

  set box [[$iterm getInst] getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {double($pin_x) / $micron + $side * $macro_clock_offset}]
  set y [expr {double($pin_y) / $micron - $macro_clock_offset}]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name macro_clock -net_name macro_clock
}

# Repairs leave the tree as built, so that no skew is spent on data paths
# and the registers at the ports stay near the mean arrival.
set_dont_touch [get_cells {clkbuf_* macro_clock*}]

# port budgets follow the tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
foreach mode {func shift} {
  read_sdc -mode $mode $mode_sdc($mode)
}
set_mode func
# Repairs see no slew on nets that case analysis holds constant, so the test
# controls are left free in func mode and their buffer trees stay in limits.
unset_case_analysis [get_ports $test_controls]

# timing repair
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

repair_design -max_wire_length $max_wire_length
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
