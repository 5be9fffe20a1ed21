# Top flow settings, by stage

# Inputs and outputs
set design_name sf_agent
set build_dir [setting_from_env BUILD_DIR build/sf_agent]
set netlist_file [setting_from_env NETLIST [file join $build_dir 1_synth.v]]
set sdc_file [setting_from_env SDC constraints/sf_agent.func.sdc]

# Slice views from the slice's routed database
# They are read here because every stage needs them; a plain Tcl reader of these settings has no
# read_lef and skips them.
set slice_master sf_slice
set slice_lef [setting_from_env SLICE_LEF build/sf_slice/views/sf_slice.lef]
set slice_lib_slow [setting_from_env SLICE_LIB_SLOW build/sf_slice/views/sf_slice_SS.lib]
set slice_lib_typical [setting_from_env SLICE_LIB_TYPICAL build/sf_slice/views/sf_slice_TT.lib]
set slice_lib_fast [setting_from_env SLICE_LIB_FAST build/sf_slice/views/sf_slice_FF.lib]
if {[info commands read_lef] ne ""} {
  source flow/sf_agent/slice_views.tcl
}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
# The die is the slice row with its gaps and end channels wide, and the slice height plus the spine
# high; with the slices of 79.92 x 170.64 um that is 359.69 x 233.01 um.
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
# Rows end this far from the keep-out. With rows up to its edge the router left spacing violations
# among the cells packed against its south-east corner.
set keepout_cell_margin 2.0

# Pins
set peer_count 8
set peer_pin_layers {M4 M6}
set peer_track_step 2
set edge_pin_margin 2.0

# Power grid
# M5 straps every 2.16 um: at 5.4 um the thin M1 and M2 rails alone dropped 2% in the dense middle
# of the spine, by the IR estimate on the placed design.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
# Payload macro grid
# IR analysis draws each payload macro's current at the middle of its M4 stripes, and the macro
# takes about 5 mW in the workload. With single cuts on thin M5 straps and M6 runs of 5 um to the
# nearest M7 strap, 9 mV of the drop was local to the macro. Wide M5 straps put a row of cuts
# beside the middle of every stripe, and two M7 pairs over the macro carry the current up to M8.
set payload_m5_strap_width 0.216
set payload_m5_strap_spacing 0.144
set payload_m5_strap_pitch 0.72
set payload_m5_strap_offset 0.592
set payload_m7_strap_pitch 3.04
set payload_m7_strap_offset 0.3
set mesh_strap_width 1.6
set mesh_strap_spacing 3.4
set mesh_strap_pitch 10.0
set mesh_strap_offset 4.0

# Bumps for IR analysis, every 40 um for each rail, ground offset by half a pitch from power
set bump_pitch 40.0
set bump_pad 16.0

# IR estimate
# A slice counts as its eight way macros at 2.2 mW (the specification's IR power) and about 22 mW
# of cells, scaled from the top's own cells per cell, until its own power run exists.
set supply_voltage 0.63
set slice_power_estimate 0.040
# A payload register file counts its Liberty power in the workload (about 4.4 mW) and the
# specification's 0.9 mW on top, as IR analysis at sign-off does.
set payload_power 0.0053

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

# Placement
# No placement regions: the timing-driven placer puts ingress and completion west, the snoop ports
# east and the ring node north by itself. It puts the pending table beside the snoop ports, east of
# the keep-out, because every port reads all 24 entries; a region that held the table in the middle
# of the spine cost 0.85 ns of slack.
# A density of 0.75 packs the spine's logic tighter than 0.6 and gave less negative slack on the
# placed design with the slice's own abstract.
set place_density 0.75

# Clock tree
# Every data input keeps its own buffer through the later repairs: without that, repair at the tree
# and at global route left req1_valid and ring_rst_n driving logic straight from the pin.
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffers_kept 1
# The payload macros' read and write clock pins are clocked from the register tree's leaves.
set sram_masters {fakeregfile_32x46}
set sram_clock_pin_count 4
set macro_halo_x $macro_halo
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# core_clk trunk
set clock_trunk_script flow/sf_agent/clock_trunk.tcl
set trunk_clock_port core_clk
set trunk_other_clock_ports {ring_clk}
set trunk_root_cell BUFx24_ASAP7_75t_L
set trunk_branch_cell BUFx16f_ASAP7_75t_L
set trunk_tap_cell BUFx24_ASAP7_75t_L
set trunk_tap_count 12
set trunk_slice_tap_cell BUFx12f_ASAP7_75t_L
set trunk_slice_root_cell BUFx16f_ASAP7_75t_L
set trunk_slice_tap_offset 3.0
set trunk_group_cell BUFx4_ASAP7_75t_L
set trunk_group_size 56
set trunk_gate_sizes {12 ICGx2_ASAP7_75t_L}
set trunk_gate_large_cell ICGx5_ASAP7_75t_L
set trunk_root_at_port 1
set trunk_leaf_options {}
set trunk_leaf_size 28
set trunk_leaf_cell BUFx12f_ASAP7_75t_L
set trunk_leaves_to_builder 0
set trunk_keep_nets 1
# Skew and slew in ps, as at the slice: the port registers stay well inside 62 ps of the mean arrival.
set clock_max_skew 30
set clock_max_slew 50
# Margins in ps; hold keeps about 5 ps for flat timing across both levels on top of sign-off's own.
set cts_setup_margin 20
set cts_hold_margin 10

# Routing
set route_layer_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M7
set route_setup_margin 10
# Flat timing moves the mean clock arrival that the port budgets count from, since the slices'
# registers join it. A scan input's hold in functional mode then read 10 ps worse than at the top
# alone (r08), so the routed top keeps 15 ps.
set route_hold_margin 15
set antenna_ratio_margin 10

# Filler cells
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Hold ECO on the routed top
# Core inputs whose hold is repaired against an outside 15 ps earlier: the 8.7 ps by which flat
# timing moves the mean clock arrival at FF (r09), and about 6 ps for the next layout.
# Scan input 23 shifts on ring_clk and stays out.
set eco_core_inputs {req*_valid req*_data* cpl*_ready snp*_credit rsp*_valid rsp*_data*}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend eco_core_inputs "scan_in\[$chain\]"
}
set eco_port_hold_margin 15
set eco_setup_margin 10
