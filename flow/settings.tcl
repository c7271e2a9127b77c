# Layout settings of tambour_pmd, by stage of the flow

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Slow corner libraries, LVT first. The RVT buffers are read only for the
# port driver that the constraints name, and are never used in the block.
set slow_libs {}
foreach flavor {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# fast corner libraries, for hold from the clock tree on
set fast_libs {}
foreach flavor {LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_FF_nldm_211120.lib.gz
}
lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# cells
set tap_master TAPCELL_ASAP7_75t_L
set slvt_suffix _ASAP7_75t_SL

# Every flop must have a scan twin, so DFFHQx4 and the falling-edge flops are
# barred. Synthesis leaves the scan flops to the scan swap.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFL* SDFL* DHL* DLL*}
set synth_dont_use [concat $dont_use_common {SDF*}]
set place_dont_use $dont_use_common

# floorplan
set site asap7sc7p5t
set target_utilization 0.53
set aspect_ratio 1.6
set core_margin 2.16

# The outline is frozen at the rows and sites below, which the netlist of
# the signed-off layout gave at the target utilization. Without them it is
# derived from the netlist on every run. The netlist must fill the frozen
# core within utilization_range, or the floorplan stops.
set core_rows 545
set core_sites 4410
set utilization_range {0.50 0.56}

# scan swap and stitch
set scan_chains 12
set core_chains 11
set ring_chain 11
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {u_core_reset.* u_ring_reset.*}
set scan_band 4.32

# macros
set sram_channel_range {12.0 16.0}
set sram_halo 1.08

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_spacing 0.192
set west_ports {rx_*}
set east_ports {dec_*}
set north_ports {ring_in_* ring_out_* scan_* core_clk ring_clk core_rst_n ring_rst_n}

# taps
set tap_distance 25
set tap_reach 30

# power grid
set supply_voltage 0.63
set rail_width 0.018
set m5_width 0.12
set m5_pitch 1.8
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8

# placement and repair
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_seed 1
set port_slew 320

# congestion estimate
set routing_adjustment 0.25

# ports and scan shift
set port_buffer BUFx2_ASAP7_75t_L
set shift_sdc constraints/shift.sdc

# clock trees
set clock_max_skew 30
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set hold_margin 5

# limits of our own clock report, read with sign-off's parasitics
set clock_skew_limit 45
set clock_insertion_limit 300

# routing and fill
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# stream out: the cells' layouts, and the SRAM, which has none
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_empty_cells [list $sram_master]
