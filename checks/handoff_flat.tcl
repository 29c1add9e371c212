source flow/settings.tcl
source flow/timing.tcl
set_thread_count 4

set corner $::env(HANDOFF_CORNER)
set out [open $::env(HANDOFF_OUT) w]

set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "repair"}]
read_db $build_dir/$stage.odb
set mode_sdc(func) $::env(HANDOFF_SDC)
set ::clock_tree_built 1
load_timing [list $corner] {func} $build_dir/$stage.spef

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $out [format "die %.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $micron}] \
  [expr {double([$die yMin]) / $micron}] [expr {double([$die xMax]) / $micron}] \
  [expr {double([$die yMax]) / $micron}]]

# Each port's worst path as report_checks prints it: the time at the port,
# the clock edges and uncertainty, and the slack.
proc path_figures {args} {
  set text [with_output_to_variable report [concat report_checks $args -format full -digits 3]]
  if {[string match "*No paths found*" $report]} {
    return {}
  }
  set figures {}
  set edges {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \((in|out)\)} $line -> delay time port]} {
      dict set figures port $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
      lappend edges $time
      dict set figures clock $clock
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
      dict set figures uncertainty [expr {abs($delay)}]
    } elseif {[regexp {clocked by (\S+)\)} $line -> clock] && ![dict exists $figures clock]} {
      dict set figures clock $clock
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+max_delay} $line -> delay]} {
      lappend edges $delay
      dict set figures clock delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set figures slack $slack
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && ![dict exists $figures arrival]} {
      dict set figures arrival $time
    }
  }
  if {![dict exists $figures clock]} {
    dict set figures clock none
  }
  if {![llength $edges]} {
    set edges 0
  }
  dict set figures launch [lindex $edges 0]
  dict set figures capture [lindex $edges end]
  return $figures
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_name [get_property $clock sources]]
}

foreach object [get_ports *] {
  set port [get_name $object]
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    foreach {side name} {max setup min hold} {
      set path [path_figures -from $object -path_delay $side]
      if {$path eq ""} {
        puts $out "$port $name none"
        continue
      }
      set margin [dict get $path slack]
      set at [dict get $path port]
      set edge [dict get $path capture]
      set uncertainty [expr {[dict exists $path uncertainty] ? [dict get $path uncertainty] : 0}]
      if {$name eq "setup"} {
        set figure [expr {$edge - $at - $margin - $uncertainty}]
      } else {
        set figure [expr {$at - $edge - $margin - $uncertainty}]
      }
      puts $out [format "%s %s %s %.3f" $port $name [dict get $path clock] $figure]
    }
  } elseif {$direction eq "output"} {
    # outputs under a false path keep their arcs in the model, so they are
    # measured unconstrained
    foreach {side name} {max late min early} {
      set path [path_figures -to $object -path_delay $side]
      if {$path eq ""} {
        set path [path_figures -to $object -path_delay $side -unconstrained]
      }
      if {$path eq ""} {
        puts $out "$port $name none"
        continue
      }
      set figure [expr {[dict get $path arrival] - [dict get $path launch]}]
      puts $out [format "%s %s %s %.3f" $port $name [dict get $path clock] $figure]
    }
  }
}
close $out
