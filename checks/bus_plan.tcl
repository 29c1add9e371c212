source flow/settings.tcl

set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $micron}]
set core_y [expr {[$core yMin] / $micron}]
set core_width [expr {[$core dx] / $micron}]
set core_height [expr {[$core dy] / $micron}]

# plan, as shares of the core from its south-west corner
array set window [array get bus_window]
set south_side $credit_band
set longest_run 125.0
set run_share 0.7
set shortest_segment 5.0

# bus, station registers (instance names without escapes) and window
set stations {
  issue u_station_desc. mid
  issue u_station_alloc. mid
  issue u_station_unhold. mid
  issue u_station_append. mid
  descriptor_credit u_station_desc_credit. mid
  ack u_station_ack. mid
  completion g_cpl_station[0].u_station_cpl. west
  completion g_cpl_station[1].u_station_cpl. west
  completion_credit g_cpl_station[0].u_station_cpl_credit. west
  completion_credit g_cpl_station[1].u_station_cpl_credit. west
  credit u_credit.credit_east east
  credit u_credit.credit_middle mid
  credit u_credit.credit_west west
}
set buses {issue descriptor_credit ack completion completion_credit credit report chase}

set failed 0
proc item {passed name detail} {
  global failed
  puts [format "%s %-44s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failed
  }
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# nets from a start net on through repeaters, or back through them
proc forward_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  return $found
}

proc backward_nets {net} {
  set found {}
  while {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend found $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      break
    }
    set net [input_net $driver]
  }
  return $found
}

# distance from the driver to the farthest load, in um
proc run_length {net} {
  global micron
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $place
    } else {
      lappend loads $place
    }
  }
  if {![llength $driver]} {
    return 0.0
  }
  lassign $driver x0 y0
  set longest 0
  foreach load $loads {
    lassign $load x y
    set longest [expr {max($longest, abs($x - $x0) + abs($y - $y0))}]
  }
  expr {$longest / $micron}
}

# instances by bus
foreach bus $buses {
  set nets($bus) {}
}
foreach {bus prefix place} $stations {
  set members($prefix) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[$master getName] eq "fakeram7_256x32"} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match rd_out* $pin]} {
        lappend nets(chase) {*}[forward_nets [$iterm getNet]]
      } elseif {[string match addr_in* $pin]} {
        lappend nets(chase) {*}[backward_nets [$iterm getNet]]
      }
    }
  } elseif {[$master isSequential]} {
    foreach {bus prefix place} $stations {
      if {[string first $prefix $name] == 0} {
        lappend members($prefix) $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend nets($bus) {*}[forward_nets [$iterm getNet]]
          } elseif {[[$iterm getMTerm] getName] eq "D"} {
            lappend nets($bus) {*}[backward_nets [$iterm getNet]]
          }
        }
      }
    }
    if {[regexp {^g_bank\[\d+\]\.u_bank\.report_word} $name]} {
      lappend nets(report) {*}[forward_nets [output_net $inst]]
    }
  }
}

# station places
foreach {bus prefix place} $stations {
  set registers $members($prefix)
  if {![llength $registers]} {
    item 0 "$bus [string trimright $prefix .]" "no registers found"
    continue
  }
  set low 1.0
  set high 0.0
  set top 0.0
  foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 / $micron - $core_x) / $core_width}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 / $micron - $core_y) / $core_height}]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
    set top [expr {max($top, $y)}]
  }
  lassign $window($place) from to
  set inside [expr {$low >= $from && $high <= $to}]
  set detail [format "%d registers at %.2f to %.2f of the length (%s, %.3g to %.3g)" \
    [llength $registers] $low $high $place $from $to]
  if {$bus eq "credit"} {
    set inside [expr {$inside && $top <= $south_side}]
    append detail [format ", up to %.2f of the height (south side, %.2f)" $top $south_side]
  }
  item $inside "$bus [string trimright $prefix .]" $detail
}

# longest single net of each bus
foreach bus $buses {
  set longest 0.0
  set where ""
  foreach net [lsort -unique $nets($bus)] {
    set run [run_length $net]
    if {$run > $longest} {
      set longest $run
      set where [string map {\\ {}} [$net getName]]
    }
  }
  set repeaters 0
  foreach net [lsort -unique $nets($bus)] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        incr repeaters
      }
    }
  }
  item [expr {[llength $nets($bus)] && $longest <= $longest_run}] "$bus unbuffered run" \
    [format "%.1f um on %s, of %d nets and %d repeaters (plan %.0f)" $longest $where \
      [llength [lsort -unique $nets($bus)]] $repeaters $longest_run]
}

# layers of the routed wires, runs east-west on M4 and M6 and drops on M5;
# pieces under 5 um are pin access and are left out
set routed 0
foreach net [lsort -unique $nets(issue)] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  foreach bus $buses {
    puts [format "N/A  %-44s %s" "$bus layers" "[file tail $database] is not routed"]
  }
  exit $failed
}
set shape [odb::dbShape]
foreach bus $buses {
  array unset length
  foreach net [lsort -unique $nets($bus)] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set direction [expr {[$shape getDX] >= [$shape getDY] ? "run" : "drop"}]
      set size [expr {max([$shape getDX], [$shape getDY]) / $micron}]
      if {$size < $shortest_segment} {
        continue
      }
      set length($direction,$layer) [expr {[info exists length($direction,$layer)] ? $length($direction,$layer) + $size : $size}]
    }
  }
  foreach direction {run drop} {
    set total($direction) 0.0
    set planned($direction) 0.0
  }
  foreach key [array names length] {
    lassign [split $key ,] direction layer
    set total($direction) [expr {$total($direction) + $length($key)}]
    if {($direction eq "run" && $layer in {M4 M6}) || ($direction eq "drop" && $layer eq "M5")} {
      set planned($direction) [expr {$planned($direction) + $length($key)}]
    }
  }
  set run [expr {$total(run) > 0 ? $planned(run) / $total(run) : 1.0}]
  set drop [expr {$total(drop) > 0 ? $planned(drop) / $total(drop) : 1.0}]
  item [expr {$run >= $run_share}] "$bus layers" \
    [format "%.0f%% of %.0f um east-west on M4 and M6 (plan %.0f%%), %.0f%% of %.0f um north-south on M5" \
      [expr {100 * $run}] $total(run) [expr {100 * $run_share}] [expr {100 * $drop}] $total(drop)]
}

exit $failed
