# Top flow settings, by stage

# Inputs and outputs
set design_name sf_agent
set build_dir [setting_from_env BUILD_DIR build/sf_agent]
set netlist_file [setting_from_env NETLIST [file join $build_dir 1_synth.v]]
set sdc_file [setting_from_env SDC constraints/sf_agent.func.sdc]

# Slice views from the slice's placed database, read here because every stage needs them
set slice_master sf_slice
set slice_lef [setting_from_env SLICE_LEF build/sf_slice/sf_slice.lef]
set slice_lib_slow [setting_from_env SLICE_LIB_SLOW build/sf_slice/sf_slice_slow.lib]
set slice_lib_fast [setting_from_env SLICE_LIB_FAST build/sf_slice/sf_slice_fast.lib]
source flow/sf_agent/slice_views.tcl

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
# The die is the slice row with its gaps and end channels wide, and the slice height plus the spine
# high; with 88 x 176 um slices that is about 393 x 238 um.
# The spine is 60 um high instead of the 45 um first planned. The keep-out takes 25 um of the spine's
# height over its width, and about 1,500 east-west nets cross its column; at 45 um global routing
# overflowed there, at 55 um it routed, and 60 um keeps a margin for the routed design.
set slice_gap 10.0
set end_channel 5.0
set spine_height 60.0
set core_margin 2.16
set macro_halo 2.0
set payload_master fakeregfile_32x46
set payload_channel 10.0
set payload_gap 2.0

# Monitor keep-out
set keepout_size 25.0
set keepout_west_share 0.6
set keepout_north_offset 8.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Pins
set peer_count 8
set peer_pin_layers {M4 M6}
set peer_track_step 2
set edge_pin_margin 2.0

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set mesh_strap_width 1.6
set mesh_strap_spacing 8.4
set mesh_strap_pitch 20.0
set mesh_strap_offset 4.0

# Scan
# Each group: clock port, first bit of scan_in and scan_out, number of chains. Bits 0 to 15 are the
# slices' own chains, which the netlist wires straight through.
set scan_chain_groups {{core_clk 16 7} {ring_clk 23 1}}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_R
set sync_first_stage_pattern {first_stage}
set scan_band_height 2.16
set unscanned_masters {DFFASRHQNx1}

# Placement
set place_density 0.60
