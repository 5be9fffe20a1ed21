# Routing: global route with timing repair on its wires and antenna repair, then detailed route on the level's layers.
# Both databases are saved, the global route's with its guides, and the timing of the routed design is read from extracted wires.

source flow/common.tcl
source flow/checks.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set ::clock_tree_built 1
load_stage [file join $build_dir 6_cts.odb] $sdc_file
set_propagated_clock [all_clocks]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Global route
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file [file join $report_dir 7_1_congestion.rpt] -verbose

# Setup and hold repair on global-route wires
# Cells that the repair adds or moves are legalized and routed again in one incremental session.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design

# Scan enable tree
# Both modes hold scan_en constant, so the timer gives its tree no slew and repair passes it by, while
# sign-off judges the slew of every net. One more repair runs with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir 7_1_congestion_repaired.rpt]

# Antennas on the global routes
# The repair runs only where the checker finds a violation.
set antenna_nets [check_antennas -report_file [file join $report_dir 7_1_antennas.txt]]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin $antenna_ratio_margin
  detailed_placement
  check_placement -verbose
}
global_connect
check_supplies
write_guides [file join $build_dir 7_1_grt.guide]
write_db [file join $build_dir 7_1_grt.odb]
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Detailed route
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -output_drc [file join $report_dir 7_2_route_drc.rpt] \
  -verbose 1
check_antennas -report_file [file join $report_dir 7_2_antennas.txt]
write_db [file join $build_dir 7_2_route.odb]

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir 7_2_route_setup.txt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir 7_2_route_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 7_2_route_electrical.txt]
