# Placement: timing-driven global placement, scan stitching by location, design and setup repair, and detailed placement.
# Ends with a timing report at the slow corner from placement parasitics, and a DEF of the placed database for sign-off.

source flow/common.tcl
source flow/checks.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
load_stage [file join $build_dir 4_scan.odb] $sdc_file
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Global placement
global_placement -timing_driven -density $place_density
write_db [file join $build_dir 5_1_gpl.odb]

# Scan chains
source flow/scan_stitch.tcl
write_db [file join $build_dir 5_2_stitched.odb]

# Constraint gaps
# An unclocked register, a loop or an untimed endpoint stops the flow here. The search counts an
# endpoint that only a maximum delay from an unclocked input reaches, such as the first stage of a
# reset synchronizer, as unconstrained, so each such endpoint must show a timed path.
set setup_report [file join $report_dir 5_2_check_setup.txt]
check_setup -verbose -no_clock -loops > $setup_report
with_output_to_variable endpoint_report {
  check_setup -verbose -unconstrained_endpoints
}
set channel [open $setup_report a]
foreach line [split $endpoint_report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  set timed 0
  if {[llength $endpoint] == 1} {
    foreach path [find_timing_paths -to $endpoint -path_delay max] {
      if {[string is double -strict [get_property $path slack]]} {
        set timed 1
      }
    }
  }
  if {!$timed} {
    puts $channel "unconstrained endpoint: $name"
  }
}
close $channel
if {[file size $setup_report] > 0} {
  error "constraint gaps, see $setup_report"
}

# Slew, capacitance and fanout repair
estimate_parasitics -placement
repair_design

# Setup repair
# The clocks are still ideal here, so the repair keeps 30 ps in hand for the skew that the clock tree
# will add at the registers (about 30 ps on a tree of this size).
repair_timing -setup -setup_margin 30

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies
write_db [file join $build_dir 5_3_place.odb]
write_def [file join $build_dir 5_3_place.def]
write_verilog -remove_cells [list $tap_master] [file join $build_dir 5_3_place.v]

# Timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance input_pin fanout} -digits 1 > [file join $report_dir 5_3_place_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 5_3_place_electrical.txt]

# Congestion read by a trial global route; the placed database is already written
global_route -verbose -allow_congestion -congestion_report_file [file join $report_dir 5_3_congestion.rpt]
