# Port budgets count from the mean clock arrival at the registers, which the
# SDC measures as it is read, so every scene and its wires come first. The
# first mode takes the corners' own scenes, and every other mode gets a scene
# MODE_CORNER for each corner.
proc load_timing {corners modes {parasitics ""}} {
  global libraries mode_sdc wire_rc dont_use_cells signal_layers

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libraries($corner) {
      read_liberty -corner $corner $lib
    }
  }
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode [lrange $modes 1 end] {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
  }
  set_mode [lindex $modes 0]

  source $wire_rc
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers
  if {$parasitics eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
  foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
  }
  set_mode [lindex $modes 0]
}
