set design txs
set platform [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [flow_env FLOW_BUILD build/txs]
set stage_dir $build_dir/[string map {finish final} $flow_stage]
file mkdir $stage_dir
set netlist [flow_env FLOW_NETLIST $build_dir/synth/txs.v]
set sdc_file [flow_env FLOW_SDC constraints/txs_func.sdc]
set_thread_count [flow_env FLOW_THREADS 6]

# libraries
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach vt {L SL R} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set layer_map $platform/KLayout/asap7.lyt
set bank_master fakeram7_64x256
set macro_lefs [list $platform/lef/$bank_master.lef]
set corner_libs [dict create]
foreach {corner pvt} {slow SS fast FF} {
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $pvt]
    }
  }
  # the banks have a typical view only, so both corners read it
  lappend libs $lib_dir/$bank_master.lib
  dict set corner_libs $corner $libs
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
# the hold-delay cells give up to 30 ps at the fast corner in one cell,
# against 12 ps for the smallest buffer
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set buffer_cell BUFx4_ASAP7_75t_L

# floorplan
# the outline of the RTL freeze, sized for 54% of its synthesized area at an
# aspect of about 1.6
set target_utilization 0.54
set core_aspect 1.6
set core_rows 584
set core_sites 4577
set core_margin 2.16
set bank_west_x 30.0
set bank_channel 30.0
set bank_gap 2.16
set bank_halo 2.0
set signal_layers M2-M7
set clock_layers M4-M7

# power
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_bank_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.656 pitch 16.2 offset 1.0}
set strap_m8 {width 1.6 spacing 1.2 pitch 20.0 offset 4.0}
set strap_m9 {width 1.6 spacing 1.2 pitch 20.0 offset 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# scan
set scan_chains 16
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_lockup DLLx1_ASAP7_75t_L
set scan_enable_port scan_en
set scan_input_ports {scan_in[*]}

# estimates on the extraction rules rather than the platform's wire values,
# by the estimates hook. they foretold the routed clock arrivals within 6 ps,
# where the M5 wire value read 25 ps late with 20 ps of spread from sink to
# sink, and they halved the spread of hold at register ends between global
# routes and extraction
set estimate_by_rules 1

# placement
set place_density 0.62
set max_utilization 0.68
set setup_margin 0.0
# the hold margin on global routes covers the spread between the estimate
# and extraction (eco/hold_correlation.txt), which was 7 ps at most for 99.9%
# of the register ends near a miss. bank inputs spread to 18 ps, and the
# routed repair takes what is left there
set hold_margin 8.0
set routed_setup_margin 10.0
set routed_hold_margin 10.0
set fast_flavour ASAP7_75t_SL
set slow_flavour ASAP7_75t_L
set fast_share 0.24
set flavour_margin 40.0

# clock
set main_clock clk_core
set clock_wire_layer M5
# SLVT buffers took the insertion delay from 312 to 274 ps, and with it the
# part of the skew that the 5% derates make of it
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_insertion_target 350.0
set clock_skew_target 80.0
set bank_clock_lead 0.0
set clock_repair_skew 20.0

# routing
set route_adjustment 0.25
set trunk_levels 2
set trunk_layers M6-M7
set antenna_iterations 3
set route_iterations 64

# finish
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
