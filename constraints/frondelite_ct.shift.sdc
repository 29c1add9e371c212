set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 10000 [get_ports clk]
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

# shift mode holds the chains open and takes the resets from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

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

# core ports and reset
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n issue_valid issue_data* cpl_ready desc_ready ack_valid ack_data* credit_in*}]
set core_outputs [get_ports {issue_ready cpl_valid cpl_data* desc_valid desc_data* ack_ready credit_out*}]
set_input_delay {*}$outside -min 0 $core_inputs
set_input_delay {*}$outside -max 2000 $core_inputs
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$outside -max 2000 $core_outputs

# register ring and ring reset
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -min 0 [get_ports {ring_rst_n ring_in*}]
set_input_delay {*}$outside -max 2000 [get_ports {ring_rst_n ring_in*}]
set_output_delay {*}$outside -min 0 [get_ports ring_out*]
set_output_delay {*}$outside -max 2000 [get_ports ring_out*]

# The ring node and the core trade level handshakes through two-flop
# synchronizers, and the held configuration and status words are loaded only
# behind a synchronized request or acknowledge. Every path between the two
# clocks is bounded by one core cycle and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
