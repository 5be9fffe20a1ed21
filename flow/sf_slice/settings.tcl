# Slice flow settings, by stage

# Inputs and outputs
set design_name sf_slice
set build_dir [setting_from_env BUILD_DIR build/sf_slice]
set netlist_file [setting_from_env NETLIST [file join $build_dir 1_synth.v]]
set sdc_file [setting_from_env SDC constraints/sf_slice.func.sdc]

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Floorplan
set core_utilization 0.54
set core_aspect 2.0
set core_margin 1.08
set way_master fakeram_256x64
set macros_per_column 4
set macro_halo_x 2.0
set macro_halo_y 1.0

# Pins on the north edge, west to east
# Lookups enter west of the clock and results leave east of it, so a copy mirrored at the top keeps both groups next to the spine centre.
set pin_layer M5
set pin_track_step 2
set pin_groups {
  {^scan_in} {^scan_en$} {^core_rst_n$} {^inj_} {^lk_} {^core_clk$} {^res_} {^scan_out}
}

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.76
set m5_strap_offset 1.44
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.76
set m6_strap_offset 1.44
set macro_m5_strap_pitch 2.88
set macro_m5_strap_offset 1.0

# Scan
# Each group: clock port, first bit of scan_in and scan_out, number of chains
set scan_chain_groups {{core_clk 0 4}}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_R
set sync_first_stage_pattern {first_stage}
set scan_band_height 2.16

# Placement
set place_density 0.60

# Clock tree
set port_buffer_cell BUFx2_ASAP7_75t_R
# The eight ways are clocked from the register tree's leaves, next to their pins in the central band.
set sram_masters {fakeram_256x64}
set sram_clock_pin_count 8
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Skew and slew in ps: sign-off holds the port registers within 62 ps (5% of the period) of the mean arrival, and clock pins to 60 ps of slew.
set clock_max_skew 20
set clock_max_slew 50
# Margins in ps; hold keeps about 5 ps for the top's flat timing on top of sign-off's own.
set cts_setup_margin 20
set cts_hold_margin 10

# Routing
# The adjustment is the platform's own; the placed design's trial route used under a fifth of any layer.
set route_layer_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M6
set route_setup_margin 10
set route_hold_margin 8
set antenna_ratio_margin 10

# Filler cells
# Each gap takes fillers of its neighbours' threshold flavour, so every flavour that the netlist may hold is listed.
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
