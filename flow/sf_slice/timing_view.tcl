# Liberty timing view of the routed slice at one corner (VIEW_CORNER: SS, TT or FF)
# Each corner is written in a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output, which hides hold misses at the top.

set view_corner $::env(VIEW_CORNER)
source flow/common.tcl
source flow/sf_slice/settings.tcl
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Routed or placed database
# CI writes the views from the placed slice, which has no clock tree and no wires yet.
read_db $::env(VIEW_DB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Constraints without the outside drivers
# The view would count the clock port's driving cell into every arc.
set ::timing_view 1
set ::clock_tree_built $routed
read_sdc $sdc_file
apply_dont_use
apply_wire_settings $signal_layers $clock_layers

# View
# ASAP7 has one set of extraction rules, so every corner extracts its wires with the same values.
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name sf_slice_$view_corner -cell_name sf_slice [file join $view_dir sf_slice_$view_corner.lib]
