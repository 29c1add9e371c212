proc write_stream_inputs {stage} {
  global build_dir design layer_map tech_lef cell_lefs macro_lefs cell_gds empty_cells

  set inputs [open $build_dir/$stage.stream w]
  puts $inputs "design $design"
  puts $inputs "def $build_dir/$stage.def"
  puts $inputs "gds $build_dir/$stage.gds"
  puts $inputs "technology $layer_map"
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $inputs "lef $lef"
  }
  foreach gds $cell_gds {
    puts $inputs "cells $gds"
  }
  puts $inputs "empty $empty_cells"
  close $inputs
}
