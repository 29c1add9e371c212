# frozen outline, as flow/floorplan.tcl derives it from the synthesis of the frozen RTL (commit 0b938e9)
set core_width 459.000
set core_height 111.510
