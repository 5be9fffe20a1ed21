# Slice power grid: M1 and M2 rails, M5 and M6 straps with the M6 straps as the slice's supply pins, and M5 straps over the way macros.
# The top joins the M6 pins from M7; the macros' M4 supply stripes run east to west and meet the M5 straps of their own grid.

source flow/common.tcl
source flow/sf_slice/settings.tcl
load_stage [file join $build_dir 2_floorplan.odb] $sdc_file

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Way macro grid
define_pdn_grid -macro -name ways -cells $way_master -halo [list $macro_halo_x $macro_halo_y] -starts_with POWER
add_pdn_stripe -grid ways -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $macro_m5_strap_pitch -offset $macro_m5_strap_offset
add_pdn_connect -grid ways -layers {M4 M5}
add_pdn_connect -grid ways -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir 3_pdn.odb]
