set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# the flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory macros have only a typical view, so they take twice the derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test controls are low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# transmit scheduler, west
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {issue_valid issue_data*}]
set_input_delay {*}$outside -max 530 [get_ports {issue_valid issue_data*}]
set_output_delay {*}$outside -min 0 [get_ports issue_ready]
set_output_delay {*}$outside -max 530 [get_ports issue_ready]

# completion engine, west
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_input_delay {*}$outside -max 650 [get_ports cpl_ready]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$outside -max 650 [get_ports {cpl_valid cpl_data*}]

# packet builder, east
set_input_delay {*}$outside -min 0 [get_ports desc_ready]
set_input_delay {*}$outside -max 470 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max 470 [get_ports {desc_valid desc_data*}]

# receive pipeline, east
set_input_delay {*}$outside -min 0 [get_ports {ack_valid ack_data*}]
set_input_delay {*}$outside -max 470 [get_ports {ack_valid ack_data*}]
set_output_delay {*}$outside -min 0 [get_ports ack_ready]
set_output_delay {*}$outside -max 470 [get_ports ack_ready]

# credit feedthrough
set_input_delay {*}$outside -min 0 [get_ports credit_in*]
set_input_delay {*}$outside -max 410 [get_ports credit_in*]
set_output_delay {*}$outside -min 0 [get_ports credit_out*]
set_output_delay {*}$outside -max 410 [get_ports credit_out*]

# register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -min 0 [get_ports ring_in*]
set_input_delay {*}$outside -max 5000 [get_ports ring_in*]
set_output_delay {*}$outside -min 0 [get_ports ring_out*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out*]

# scan chains, 0 to 14 on clk and 15 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $core_scan_in
set_input_delay {*}$outside -max 400 $core_scan_in
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$outside -max 400 $core_scan_out
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -max 400 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[15]}]

# The resets are asynchronous to their clocks and enter through two-flop
# synchronizers, so only their delay to the first stage is bounded.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The ring node and the core trade level handshakes through two-flop
# synchronizers, and the held configuration and status words are loaded only
# behind a synchronized request or acknowledge. Every path between the two
# clocks is bounded by one core cycle and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The chains shift only in shift mode, which times their ports.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
