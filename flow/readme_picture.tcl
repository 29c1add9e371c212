source flow/settings.tcl

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set dump [open $::env(PICTURE_DUMP) w]

proc um {value} {
  global micron
  format %.3f [expr {$value / $micron}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts $dump "die [box_um $die]"
puts $dump "core [box_um $core]"

# cells to mark, such as those that an ECO added
set marked {}
if {[info exists ::env(PICTURE_MARK)]} {
  set names [open $::env(PICTURE_MARK)]
  foreach name [split [read $names] \n] {
    if {$name ne ""} {
      dict set marked $name 1
    }
  }
  close $names
}

# macros and cells, each under the first level of its name
set physical_only [concat $physical_only_cells $filler_cells]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name $inst]
  if {[$master isBlock]} {
    puts $dump "macro $name $master_name [box_um [$inst getBBox]]"
    continue
  }
  set skip 0
  foreach pattern $physical_only {
    if {[string match $pattern $master_name]} {
      set skip 1
      break
    }
  }
  if {$skip} {
    continue
  }
  set top "-"
  if {[string first . $name] > 0} {
    set top [lindex [split $name .] 0]
  } elseif {[string match clkbuf* $name] || [string match macro_clock* $name]} {
    set top clock
  }
  set cell_index($inst) $index
  incr index
  puts $dump "cell $top [box_um [$inst getBBox]]"
  if {[dict exists $marked $name]} {
    puts $dump "mark [box_um [$inst getBBox]]"
  }
  if {[string match $spare_pattern $name]} {
    regexp {^spare_(.+)_[a-z]+\d+$} $name -> group
    puts $dump "spare $group [box_um [$inst getBBox]]"
  }
}

# Synthesis leaves most logic with flat names, so the drawing gives such a
# cell the unit of its neighbours; clock, scan and reset fans are left out.
set widest_fan 32
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists cell_index($inst)]} {
      lappend members $cell_index($inst)
    }
  }
  if {[llength $members] > 1 && [llength $members] <= $widest_fan} {
    puts $dump "link $members"
  }
}

# ports, by net name
foreach bterm [$block getBTerms] {
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  puts $dump [format "port %s %.3f %.3f" [$bterm getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# bus arcs: from the driver of each station register to the register and
# from the register to its loads, through repeaters, leaving out scan paths
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && $direction eq "out"} {
      return [$iterm getNet]
    }
    if {[$iterm isInputSignal] && $direction eq "in"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc end_of {iterm} {
  global cell_index
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[info exists cell_index($inst)]} {
    set ref c$cell_index($inst)
  } else {
    set ref m[plain_name $inst]
  }
  list $ref [um $x] [um $y]
}

proc port_end {bterm} {
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  list p[$bterm getName] [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f [expr {($y0 + $y1) / 2}]]
}

proc loads_of {net} {
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      if {[is_repeater [$iterm getInst]]} {
        lappend queue [pin_net [$iterm getInst] out]
      } else {
        lappend ends [end_of $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [port_end $bterm]
      }
    }
  }
  return $ends
}

proc driver_of {net} {
  while {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [port_end $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![is_repeater [$driver getInst]]} {
      return [end_of $driver]
    }
    set net [pin_net [$driver getInst] in]
  }
  return {}
}

proc arcs {bus from ends} {
  global dump
  foreach end $ends {
    puts $dump "arc $bus [join $from] [join $end]"
  }
}

set stations {
  issue u_station_desc.
  issue u_station_alloc.
  issue u_station_unhold.
  issue u_station_append.
  ack u_station_ack.
  completion g_cpl_station[0].u_station_cpl.
  completion g_cpl_station[1].u_station_cpl.
  credit u_credit.credit_east
  credit u_credit.credit_middle
  credit u_credit.credit_west
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_256x32"} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match rd_out* $pin]} {
        arcs chase [end_of $iterm] [loads_of [$iterm getNet]]
      } elseif {[string match addr_in* $pin]} {
        set driver [driver_of [$iterm getNet]]
        if {[llength $driver]} {
          arcs chase $driver [list [end_of $iterm]]
        }
      }
    }
    continue
  }
  if {![$master isSequential]} {
    continue
  }
  set name [plain_name $inst]
  foreach {bus prefix} $stations {
    if {[string first $prefix $name] != 0} {
      continue
    }
    # the station end is named by its station, not by its cell
    set station s[string trimright $prefix .]
    foreach iterm [$inst getITerms] {
      set end [lreplace [end_of $iterm] 0 0 $station]
      if {[$iterm isOutputSignal]} {
        arcs $bus $end [loads_of [$iterm getNet]]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        set driver [driver_of [$iterm getNet]]
        if {[llength $driver]} {
          arcs $bus $driver [list $end]
        }
      }
    }
  }
}

close $dump
puts "picture dump: $index cells"
