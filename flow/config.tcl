set design xpb_slice
set root_dir [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir $root_dir/build/$design
}
set report_dir $build_dir/reports
set flow_dir $root_dir/flow
set thread_count 6

# kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_rc_tcl $kit_dir/setRC.tcl
set kit_lyt $kit_dir/KLayout/asap7.lyt
set vt_tags {L R SL}
set cell_lefs [lmap tag $vt_tags {string cat $kit_dir/lef/asap7sc7p5t_28_ $tag _1x_220121a.lef}]
set lib_dir $kit_dir/lib/NLDM
proc corner_libs {corner} {
  global lib_dir vt_tags
  set libs {}
  foreach tag $vt_tags {
    set vt [string map {SL SLVT L LVT R RVT} $tag]
    # the kit holds a second, later SIMPLE_RVT_FF library; sign-off times with the first of each group
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return [lsort $libs]
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set macro_name fakeram7_64x256
set macro_lef $kit_dir/lef/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib

# reduced stack
set platform_dir $root_dir/build/platform
set tech_lef $platform_dir/asap7_tech_m7.lef
set rc_tcl $platform_dir/set_rc.tcl
set klayout_tech $platform_dir/asap7_m7.lyt
set tracks_tcl $platform_dir/make_tracks.tcl
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# constraints
set func_sdc $root_dir/constraints/xpb_slice_func.sdc
set shift_sdc $root_dir/constraints/xpb_slice_shift.sdc

# synthesis
set rtl_files {}
set design_json [open $root_dir/design.json]
foreach file [regexp -all -inline {"rtl/[^"]+"} [read $design_json]] {
  lappend rtl_files $root_dir/[string trim $file \"]
}
close $design_json
set clock_period 941
set synth_units {xpb_ingress xpb_input_arbiter xpb_crosspoint xpb_output_scheduler xpb_egress xpb_regs xpb_cfg_bridge}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_load 3.898
set slvt_limit 0.35

# scan
set scan_flop(DFFHQNx1) SDFHx1
set scan_flop(DFFHQNx2) SDFHx2
set scan_flop(DFFHQNx3) SDFHx3
set scan_flop(DFFLQNx1) SDFLx1
set scan_flop(DFFLQNx2) SDFLx2
set scan_flop(DFFLQNx3) SDFLx3
set scan_enable scan_en
set scan_chains {clk {0 1 2 3 4 5 6 7} cfg_clk {8}}
set lockup_latch DLLx1_ASAP7_75t_L
set synchronizer_first_stage *sync.stage_reg
set scan_row_height 2.16

# floorplan
set site asap7sc7p5t
set utilization 0.56
set aspect_ratio 1.4

# The outline was frozen at RTL freeze: 56% and 1.4:1 on that netlist, rounded to 1.728 by 2.16 um, where
# the site, row and track grids all meet. It stays fixed when the netlist changes.
set core_width 266.112
set core_height 190.080
set core_margin 2.16
set macro_halo 2.0
set spine_width 25.0
set outer_channel 6.48
set north_share [expr {25.0 / 70.0}]
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_distance 0.24
# crosspoint X(i,o) from the macro's instance name
set macro_index_pattern {(\d+)\D+(\d+)\D*$}

# power grid
set rail_width 0.018
set rail_pitch 0.54
# M5 carries about 60% of the north-south current, so its straps take the kit's next width above 0.504 um. On run 012's
# placement at its workload power, analyze_power_grid read 2.64% on VDD and 2.75% on VSS with it, against 3.05% and 2.88%.
set m5_strap {width 0.600 pitch 3.648}
set m6_strap {width 0.288 pitch 10.752}
set m7_strap {width 0.544 pitch 7.168}
set strap_share_limit {M6 0.15 M7 0.20}
set via_cut_pitch_m6_m7 {0.34 0.08}

# placement
set place_density 0.60
set routability_driven 0
set timing_reweight_overflow {64 20}
set cell_padding 0
set detail_padding 0
set max_utilization 0.80
set port_buffer BUFx2_ASAP7_75t_L
set layer_adjustment 0.25
set route_fanout_skip 1000
