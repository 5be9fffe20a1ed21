# Top power grid. M1 and M2 rails with M5 and M6 straps supply the spine's cells, M7 straps cross the
# whole die and land on the slices' M6 supply pins, and an M8 and M9 mesh above them carries the
# current from the bumps. No supply wire below M8 crosses the monitor keep-out, whose obstructions
# the grid respects.

source flow/common.tcl
source flow/sf_agent/settings.tcl
load_stage [file join $build_dir 2_floorplan.odb] $sdc_file

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid and mesh
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $mesh_strap_pitch -offset $mesh_strap_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $mesh_strap_pitch -offset $mesh_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Cuts between M6 and M7 at 78 nm and between M8 and M9 at 114 nm, because the default via arrays
# break the deck's cut spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices, from the M7 straps to their M6 supply pins
define_pdn_grid -macro -name slices -cells $slice_master -halo $macro_halo -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Payload macros, M4 supply stripes under the M5 straps
define_pdn_grid -macro -name payload -cells $payload_master -halo $macro_halo -starts_with POWER
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir 3_pdn.odb]
