set design frondelite_ct
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set thread_count 8

# kit views, slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]

set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
  lappend liberty_files $lib_dir/$master.lib
}
set func_sdc constraints/frondelite_ct.func.sdc
set wire_rc $platform_dir/setRC.tcl

# cells the kit's flow bars, and flops that have no SDFHx1 twin
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL
}

# floorplan; the die is the 4:1 rectangle that the adapter top receives
set target_utilization 0.47
set aspect_ratio 4
set core_margin 2.16
set macro_halo 1.0
set bank_channel 6.0
set table_channel 18.0
# macro row west to east; a group is {macro orientation gap} triples
set no_gap 0.0
set macro_group(fifo) {fifo R0 no_gap}
foreach bank {0 1 2 3 4 5 6 7} {
  set macro_group(bank$bank) [list record$bank MY no_gap link$bank R0 bank_channel]
}
# Each queue table faces a channel of its own. The head tables face away
# from each other so that each walker has columns of its own, and the tail
# tables, which only the shared append pipeline reads, stand back to back
# between them.
set tail_gap 2.0
set macro_group(head0) {head0 R0 no_gap}
set macro_group(head1) {head1 MY no_gap}
set macro_group(tails) {tail0 R0 no_gap tail1 MY tail_gap}
set macro_row {fifo bank0 bank1 bank2 bank3 head0 tails head1 bank4 bank5 bank6 bank7}
# abutted, the FIFO macros leave their meeting supply bars without vias
set fifo_gap 0.96
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set top_routing_layer M7

# pins
set west_pins {issue_valid issue_data* issue_ready cpl_valid cpl_data* cpl_ready credit_out*}
set east_pins {desc_valid desc_data* desc_ready ack_valid ack_data* ack_ready credit_in*}
set south_pins {rst_n ring_rst_n ring_in* ring_out* scan_en scan_mode scan_in* scan_out*}
set clock_pins {clk ring_clk}
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set south_pin_span 60.0
# release 1.2's pin places, from its pin table (flow/pin_places.py)
set pin_places flow/pins.tcl

# bus plan windows, as shares of the core length from its west edge, and the
# share of the core height from its south edge that holds the credit stages
set bus_window(west) {0.0 0.25}
set bus_window(mid) {0.375 0.625}
set bus_window(east) {0.75 1.0}
set credit_band 0.35
# units start from home places in the band, the banks' above this share of
# its height
set band_split 0.5
# The station regions stand at the south edge of the band, in rows that the
# walk unit leaves free, and their registers are spread thin so that the
# buses leave them over several rows.
set station_split 0.05
set station_density 0.2
# longest unrepeated run of a net: the bus plan's repeater spacing of 125 um,
# less 5 um for the pin offsets that the repair's wire estimate leaves out
set max_wire_length 120

# power grid
set rail_width 0.018
# The first straps are on M3, so the rails join them with single vias. Via
# stacks from the rails up to M5 straps took an M4 track in every row at each
# strap and held the global routes over capacity along every strap.
set strap_layers {M3 M6 M7}
set strap_width(M3) 0.090
set strap_width(M6) 0.288
set strap_width(M7) 0.544
set strap_pitch(M3) 6.0
set strap_pitch(M6) 12.0
set strap_pitch(M7) 12.0
# M5 straps over the macros reach their M4 supply bars
set strap_width(M5) 0.216
set strap_pitch(M5) 6.0
set top_strap_width 1.6
set top_strap_pitch 24.0
# The via stacks from the M6 straps down to the M3 straps get two rows of
# cuts. With the five rows that fill the strap's width, their M4 pads took 6
# or 7 of the 11 M4 tracks of the strap's gcell row at every stack, and the
# global routes overflowed beside them.
set strap_stack_rows 2

# scan
set scan_cell SDFHx1_ASAP7_75t_R
set synchronizer_flops {*sync.first_stage* *sync.second_stage*}
set core_chains 15
set ring_chain 15

# spare groups
# The grid's points are {x y} in the die's coordinates, from the first
# column and row on; the other groups stand where a change is likeliest.
set spare_grid_origin {25.1 20.8}
set spare_grid_pitch {45.9 37.2}
set spare_grid_columns 10
set spare_grid_rows 3
set spare_extra_groups {
  ring_clk {257 10}
  ring {246 18}
  walk0 {185 42}
  walk1 {300 42}
  ack {452 12}
  cpl {10 40}
}
set spare_grid_pitch_limit 50.0
# {name master count} of each group, placed largest first; the tie drives
# every input of the group's other spares
set spare_cells {
  flop SDFHx1_ASAP7_75t_R 2
  xor XOR2xp5_ASAP7_75t_R 1
  ao AO22x1_ASAP7_75t_R 1
  aoi AOI21xp33_ASAP7_75t_R 1
  oai OAI21xp33_ASAP7_75t_R 1
  nand NAND2xp33_ASAP7_75t_R 2
  nor NOR2xp33_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
  tie TIELOx1_ASAP7_75t_R 1
}
# the groups at the ring node hold six flops and two selects
set spare_ring_groups {ring ring_clk}
set spare_ring_cells {
  flop SDFHx1_ASAP7_75t_R 6
  xor XOR2xp5_ASAP7_75t_R 1
  ao AO22x1_ASAP7_75t_R 2
  aoi AOI21xp33_ASAP7_75t_R 1
  oai OAI21xp33_ASAP7_75t_R 1
  nand NAND2xp33_ASAP7_75t_R 2
  nor NOR2xp33_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
  tie TIELOx1_ASAP7_75t_R 1
}
# groups off clk
set spare_clocks {ring_clk ring_clk}
set spare_reach 10.0
set spare_cover 35.0
set spare_arrival_radius 20.0
set spare_congestion_distance 5.0
set spare_pattern spare_*

# REVISION bits of ID, each a kept tie cell read by one gate of the read of
# address 0x00; a cell's bit is the first number after "revision" in its name
set revision 0x14
set revision_bits 8
set revision_tie_cells {u_ring.u_registers.*revision*}
set revision_reach 10.0

# placement
# The walkers' own wiring is short and follows their cells, so a lower
# density is what lowers its demand across the hub.
set place_density 0.50
# Each walker's home box is centred on its head table and no wider than the
# distance between the two. Its order buffer starts in the lower four fifths
# of the band, because started in the lower half it piled up against the
# core's south edge, where the rows have fewer horizontal tracks.
set walker_home_width 50.0
set walker_home_offset 0.0
set order_home_top 0.8
set global_placement_options {}
# the report slots feed both walkers' report stages through wide selects
set padded_cells {u_walk.g_walker* u_walk.u_report.*}
set padding_sites 3
set port_buffer BUFx4_ASAP7_75t_R

# corners: slow for setup, fast for hold, typical for clock slew
set libraries(ss) $liberty_files
set libraries(tt) [string map {_SS_ _TT_} $liberty_files]
set libraries(ff) [string map {_SS_ _FF_} $liberty_files]
set mode_sdc(func) $func_sdc
set mode_sdc(shift) constraints/frondelite_ct.shift.sdc
set extraction_rules $platform_dir/rcx_patterns.rules

# clock tree
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 55
set clock_tree_options {}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_offset 2.0

# timing repair
set setup_margin 0
set test_controls {scan_en scan_mode}
# extraction took up to 8 ps of hold from what the global routes promised
set hold_margin 10
set repair_hold_margin 10
# Rerouting after the repair took up to 3 ps from what the repair saw, and
# 11.5 ps on release 1.4's chase loop, which then missed sign-off by 1.5 ps.
set repair_setup_margin 25
set repair_options {}

# routing
set clock_layers M4-M7
set bus_layers M4-M6
set credit_station_pattern {*station*credit*}
set routing_adjustment 0.25
set router_seed 1
set pin_via_keepout(outside) 0.036
set pin_via_keepout(inside) 0.1
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_only_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R}

# stream
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [lsort [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]]
# the fakeram and fakeregfile masters ship no layout and stay empty in the GDS
set empty_cells {fake.*}

# options that the layout tool in use adds
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
