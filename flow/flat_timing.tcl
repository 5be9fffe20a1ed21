# Flat timing of the top with its four slices, in one mode (FLAT_MODE: func or shift) at the slow and fast corners.
# Both levels' final netlists are linked into one design, each level's extracted parasitics are read (the slice's
# under each instance), and the top's constraints of that mode are applied. Setup and hold slack go to a summary
# file; a missing file, an instance left unlinked or a net without parasitics stops the run.

set mode $::env(FLAT_MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set report_dir $::env(REPORT_DIR)
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/sf_agent.$mode.sdc"}]
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}

# Inputs
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc_file] {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}

# Cells and corners
# The slice's own abstract and timing views are not read, so each slice links to its netlist.
source flow/common.tcl

# Both netlists, linked with the module hierarchy kept so that each slice's parasitics find their instance
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier sf_agent

# Every slice linked to the slice netlist, and every leaf instance to a library cell
set block [ord::get_db_block]
foreach instance $slice_instances {
  set cell [get_cells $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "flat timing: $instance is not linked to the slice netlist"
  }
  set leaf_count [llength [get_cells $instance/*]]
  if {$leaf_count == 0} {
    error "flat timing: $instance holds no cells"
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getName] eq "sf_slice"} {
    error "flat timing: [$inst getName] is not linked"
  }
}
puts "Flat timing: [llength [$block getInsts]] leaf instances linked"

# Constraints of the mode, with the built trees
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics of both levels
read_spef $top_spef
foreach instance $slice_instances {
  read_spef -path $instance $slice_spef
}

# Every driver of a loaded net annotated
# The report also lists unconnected outputs and drivers of nets without a load (unused adder and
# macro outputs), which extraction leaves out; only drivers whose net reaches another pin count.
set annotation_file [file join $report_dir annotation_$mode.txt]
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation_lines [split [read [open $annotation_file]] "\n"]
set counts 0
set missing {}
foreach line $annotation_lines {
  set line [string trim $line]
  if {[regexp {^Found (\d+) } $line]} {
    incr counts
  } elseif {$line ne ""} {
    set pin [get_pins $line]
    if {[llength $pin] != 1} {
      error "flat timing: the listed driver $line is not a pin of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1
        && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0)} {
      lappend missing $line
    }
  }
}
if {$counts != 2} {
  error "flat timing: the annotation report in $annotation_file has no driver counts"
}
if {[llength $missing] > 0} {
  error "flat timing: [llength $missing] loaded nets without parasitics, first [lrange $missing 0 4]"
}

# Clock insertion delay of core_clk at both levels
# The port budgets of both levels count from their own mean arrival, so the slices' registers and
# the top's must be clocked within 5% of the period of each other on average. With both corners
# loaded, a pin's latest arrival is the slow corner's and its earliest the fast corner's.
set clock_period [get_property [get_clocks core_clk] period]
set insertion_window [expr {0.05 * $clock_period}]
set arrivals [dict create top {} slice {}]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set level [expr {[string match {u_slice[0-3]/*} [get_full_name $pin]] ? "slice" : "top"}]
  dict lappend arrivals $level [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set insertion_lines {}
set insertion_misses {}
foreach {corner index} {slow 0 fast 1} {
  set means {}
  foreach level {top slice} {
    set times [lmap row [dict get $arrivals $level] {lindex $row $index}]
    if {[llength $times] == 0} {
      error "flat timing: no core_clk register at the $level level"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend means $mean
    lappend insertion_lines [format "  core_clk insertion at %s %s registers (%d): min %.1f ps, mean %.1f ps, max %.1f ps" \
      $corner $level [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  set offset [expr {[lindex $means 1] - [lindex $means 0]}]
  lappend insertion_lines [format "  core_clk slices against top at %s: mean %+.1f ps (window %.1f ps)" \
    $corner $offset $insertion_window]
  if {abs($offset) > $insertion_window} {
    lappend insertion_misses [format "%s insertion of the slices %+.1f ps from the top's" $corner $offset]
  }
}

# Least slack of a list of path ends
proc worst_of {path_ends} {
  tcl::mathfunc::min {*}[lmap path_end $path_ends {get_property $path_end slack}]
}

# Slack at each corner
set summary [open [file join $report_dir summary_$mode.txt] w]
set misses {}
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  if {$setup < 0 || $hold < 0} {
    lappend misses [format "negative slack at %s, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
  puts $summary [format "flat %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
  foreach side {input output} {
    set boundary [get_pins -filter "direction == $side" [lmap instance $slice_instances {string cat $instance /*}]]
    set worst_setup [find_timing_paths -path_delay max -corner $corner -through $boundary]
    set worst_hold [find_timing_paths -path_delay min -corner $corner -through $boundary]
    if {[llength $worst_setup] == 0 || [llength $worst_hold] == 0} {
      error "flat timing: no path through the slices' ${side}s at $corner"
    }
    puts $summary [format "  through slice %ss: setup %.1f ps, hold %.1f ps" $side \
      [worst_of $worst_setup] [worst_of $worst_hold]]
  }
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > [file join $report_dir setup_${mode}_$corner.txt]
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > [file join $report_dir hold_${mode}_$corner.txt]
}
puts $summary [join $insertion_lines "\n"]
close $summary
puts [read [open [file join $report_dir summary_$mode.txt]]]
if {[llength $insertion_misses] > 0} {
  lappend misses {*}$insertion_misses
}
if {[llength $misses] > 0} {
  error "flat timing: in $mode, [join $misses {; }]"
}
