# Liberty timing view of the routed top at one corner (VIEW_CORNER: SS, TT or FF)
# Each corner is written in a session of its own with the slices' view of that corner, because with several
# corners loaded the fast view takes the slow clock-to-output, which hides hold misses above the top.

set view_corner $::env(VIEW_CORNER)
source flow/common.tcl
source flow/sf_agent/settings.tcl
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Constraints without the outside drivers
# The view would count the clock port's driving cell into every arc.
read_db [file join $build_dir 8_final.odb]
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_file
apply_dont_use
apply_wire_settings $signal_layers $clock_layers
set_propagated_clock [all_clocks]

# View
# ASAP7 has one set of extraction rules, so every corner extracts its wires with the same values.
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_timing_model -library_name sf_agent_$view_corner -cell_name sf_agent [file join $view_dir sf_agent_$view_corner.lib]
