# Hold ECO on the routed database: delay cells on the input ports' paths that flat timing of both
# levels finds short, then an incremental route of the touched nets only.

source flow/common.tcl
source flow/checks.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set ::clock_tree_built 1
load_stage [file join $build_dir 7_2_route.odb] $sdc_file
set_propagated_clock [all_clocks]
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set rc_rules [file join $platform_dir rcx_patterns.rules]

# Timing on the extracted routed wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Port hold for flat timing
# The port budgets count from the mean clock arrival at the registers. Flat timing counts the
# slices' registers into that mean, which moves it about 9 ps earlier at the fast corner than at
# the top alone, so the core inputs' hold is repaired here against an outside that changes
# eco_port_hold_margin earlier. The top's own constraints are not changed.
set reference [at_mean_arrival core_clk]
set reference_pin [lindex $reference end]
puts [format "ECO: core_clk budgets count from %s" [get_full_name $reference_pin]]
set core_inputs [get_ports $eco_core_inputs]
if {[llength $core_inputs] == 0} {
  error "ECO: no core input port matches $eco_core_inputs"
}
set_input_delay {*}$reference -min [expr {-$eco_port_hold_margin}] $core_inputs
report_worst_slack -min -digits 1

# Cells and masters before the repair
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Hold repair with every existing cell held in place
# Only the new and resized cells are legalized, so the rest of the routing stays valid.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin 0 -setup_margin $eco_setup_margin
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of new and resized cells lose their wires and are routed again
set touched_nets [dict create]
set new_count 0
set resized_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr new_count
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized_count
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $new_count cells added, $resized_count resized, [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file [file join $report_dir 7_3_eco_congestion.rpt]
global_connect
check_supplies

# Detailed route of the touched nets
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -output_drc [file join $report_dir 7_3_eco_drc.rpt] \
  -verbose 1
set antenna_nets [check_antennas -report_file [file join $report_dir 7_3_eco_antennas.txt]]
if {$antenna_nets > 0} {
  error "ECO: $antenna_nets nets break the antenna rule after the ECO"
}
write_db [file join $build_dir 7_3_eco.odb]

# Timing after the ECO, with the ports' hold margin still applied
extract_parasitics -for_timing -ext_model_file $rc_rules
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -through $core_inputs -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > [file join $report_dir 7_3_eco_port_hold.txt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > [file join $report_dir 7_3_eco_setup.txt]
