# frozen outline, written by flow/floorplan.tcl from the synthesis of the frozen RTL (commit 0b938e9)
set core_width 452.520
set core_height 113.130
