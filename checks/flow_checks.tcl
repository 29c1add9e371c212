source flow/settings.tcl
set_thread_count 4

set database $::env(CHECK_DB)
set sdc_files [split $::env(CHECK_SDC) :]
set shift_sdc constraints/frondelite_ct.shift.sdc

# Inputs that the SDC cuts or bounds with set_max_delay alone. The flops they
# feed (scan inputs of the first flop of each chain, first reset stages) have
# no timed path in func mode on purpose.
set cut_inputs {scan_in* rst_n ring_rst_n}

set failed 0
proc item {passed name detail} {
  global failed
  puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failed
  }
}

read_db $database
foreach lib $liberty_files {
  read_liberty $lib
}
set block [ord::get_db_block]

# The object queries are wrapped while the SDC files are read, so that each
# pattern that finds nothing is listed. read_sdc only warns of them.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_as_read
  proc $command {args} [string map [list COMMAND $command] {
    global unmatched
    set options {}
    set patterns {}
    set quiet 0
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-quiet -of_objects}} {
        set quiet 1
      }
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {!$quiet} {
      foreach pattern $patterns {
        if {![llength [COMMAND_as_read -quiet {*}$options $pattern]]} {
          lappend unmatched "[info script]: COMMAND $pattern"
        }
      }
    }
    COMMAND_as_read {*}$args
  }]
}

foreach sdc $sdc_files {
  read_sdc $sdc
}

# every endpoint is timed in func mode, but behind the cut inputs
source $wire_rc
estimate_parasitics -placement
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set open {}
set cut 0
foreach line [split $text \n] {
  if {![string match "  *" $line]} {
    continue
  }
  set pin [string trim $line]
  set sources [get_fanin -to [concat [get_pins -quiet $pin] [get_ports -quiet $pin]] -startpoints_only]
  set behind_cut [llength $sources]
  foreach source $sources {
    set matched 0
    foreach pattern $cut_inputs {
      if {[get_property $source is_port] && [string match $pattern [get_full_name $source]]} {
        set matched 1
      }
    }
    if {!$matched} {
      set behind_cut 0
    }
  }
  if {$behind_cut} {
    incr cut
  } else {
    lappend open $pin
  }
}
item [expr {![llength $open]}] "endpoints" \
  "[llength $open] unconstrained in func mode, $cut more behind the inputs that the SDC cuts"
foreach pin [lrange $open 0 4] {
  puts "  $pin"
}

# the shift SDC is read for its patterns alone
read_sdc -mode shift $shift_sdc
item [expr {![llength $unmatched]}] "constraints" \
  "every pattern of [join [concat $sdc_files [list $shift_sdc]] {, }] matches, [llength $unmatched] do not"
foreach miss [lrange $unmatched 0 4] {
  puts "  $miss"
}

# macros: placed and fixed, in the core, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend wrong "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend wrong "$name turned to [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId]} {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend wrong "[$first getName] overlaps [$second getName]"
      }
    }
  }
}
item [expr {![llength $wrong]}] "macros" \
  "[llength $macros] macros fixed, inside the core, on the grid, upright and apart, [llength $wrong] faults"
foreach fault [lrange $wrong 0 4] {
  puts "  $fault"
}

# supplies: every supply pin on its net, and each net's grid in one piece
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend loose "$net grid: $message"
  }
}
item [expr {![llength $loose]}] "supplies" \
  "every supply pin on VDD or VSS and both grids joined, [llength $loose] faults"
foreach fault [lrange $loose 0 4] {
  puts "  $fault"
}

exit $failed
