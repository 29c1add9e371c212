source flow/settings.tcl
source flow/timing.tcl
set_thread_count 4

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# The model's SDC is the func SDC without set_driving_cell, since the model
# would count the driver of the clock port into every arc.
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "repair"}]
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
array set block_sdc [array get mode_sdc]
set mode_sdc(func) $views_dir/$design.model.sdc
load_timing [list $corner] {func} $build_dir/$stage.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# clock arrival at the registers, midway between early and late
set report [open $views_dir/clocks.$corner.rpt w]
puts $report [format "%-10s %9s %9s %9s %9s %9s" "$corner" registers first mean last skew]
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [expr {($early + $late) / 2}]
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set mean [mean_clock_arrival $clock]
  set insertion($clock) $mean
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] \
    $first $mean $last [expr {$last - $first}]]
  puts [format "views: %s %s insertion %.1f ps (first %.1f, last %.1f)" $corner $clock $mean $first $last]
}
close $report

# The top's SDC of each mode keeps the clocks, case analysis, port budgets
# and exceptions of the block's own. The budgets count from the clock's mean
# arrival at the registers, which stands as source latency, so they read the
# same without the reference pins that only the block can name.
proc write_top_sdc {mode path} {
  global block_sdc insertion corner
  set file [open $block_sdc($mode)]
  set text [read $file]
  close $file

  set dropped {^source |^set_driving_cell|^set_load|^set_timing_derate|^set typical_only}
  set kept {}
  foreach paragraph [split [regsub -all {\n\n+} [string trim $text] "\x01"] "\x01"] {
    set lines {}
    set code 0
    set depth 0
    foreach line [split $paragraph \n] {
      if {$depth > 0 || [string match "if *" $line]} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
      }
      if {[regexp $dropped $line]} {
        continue
      }
      if {![string match "#*" $line]} {
        incr code
      }
      regsub {\[at_mean_arrival (\S+)\]} $line {{-clock \1}} line
      lappend lines $line
      if {[regexp {^create_clock -name (\S+)} $line -> clock]} {
        lappend lines [format "set_clock_latency -source %.1f \[get_clocks %s\]" $insertion($clock) $clock]
      }
    }
    if {$code} {
      lappend kept [join $lines \n]
    }
  }

  set file [open $path w]
  puts $file "# written by flow/views_timing.tcl from $block_sdc($mode) and the routed block at $corner"
  puts $file [join $kept \n\n]
  close $file
}

file mkdir $views_dir/sdc
foreach mode {func shift} {
  write_top_sdc $mode $views_dir/sdc/$design.$mode.$corner.sdc
}
