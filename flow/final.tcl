# Final database: filler cells in every gap of the rows, taps kept, then the DEF, the routed netlist and the parasitics at hand-off.

source flow/common.tcl
source flow/checks.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set ::clock_tree_built 1
# The routed database, or the top's after its hold ECO
load_stage [file join $build_dir [setting_from_env ROUTED_DB 7_2_route.odb]] $sdc_file
set_propagated_clock [all_clocks]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Filler cells
# Plain fillers only: a decap cell added after routing can break the spacing to the wires above it.
filler_placement $filler_masters
check_placement -verbose
global_connect
check_supplies

# Every row full
# The cells of each row height are summed against the rows' length; any gap fails the stage.
set block [ord::get_db_block]
set row_length [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict incr row_length [$row_box yMin] [$row_box dx]
}
set cell_length [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr cell_length [$box yMin] [$box dx]
}
set gap_rows 0
dict for {y length} $row_length {
  if {![dict exists $cell_length $y] || [dict get $cell_length $y] != $length} {
    incr gap_rows
  }
}
if {$gap_rows != 0} {
  error "$gap_rows row heights are not filled"
}
puts "Filler: all [dict size $row_length] row heights are full"

# Database, DEF and routed netlist
# The netlist leaves out the cells without logic, the taps and the fillers.
write_db [file join $build_dir 8_final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] [file join $build_dir final.v]

# Parasitics and timing at hand-off
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
