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

# floorplan
set target_utilization 0.47
set aspect_ratio 4
set core_margin 2.16
set macro_halo 1.0
set bank_channel 6.0
set table_channel 6.0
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

# power grid
set rail_width 0.018
set strap_layers {M5 M6 M7}
set strap_width(M5) 0.216
set strap_width(M6) 0.288
set strap_width(M7) 0.544
set strap_pitch(M5) 6.0
set strap_pitch(M6) 12.0
set strap_pitch(M7) 12.0
set top_strap_width 1.6
set top_strap_pitch 24.0

# scan
set scan_cell SDFHx1_ASAP7_75t_R
set synchronizer_flops {*sync.first_stage* *sync.second_stage*}
set core_chains 15
set ring_chain 15

# placement
set place_density 0.60
set global_placement_options {}
set port_buffer BUFx4_ASAP7_75t_R

# options that the layout tool in use adds
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
