# Reset-fault ECO on the routed top of release 1.2: the planned netlist edits and removals, the new cells in
# free sites beside what they drive, repair of the changed nets alone, and an incremental route of them.
# Every 1.2 cell that stays keeps its place.

source flow/common.tcl
source flow/checks.tcl
set level sf_agent
source flow/sf_agent/settings.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
load_stage $::env(START_DB) $sdc_file
set_propagated_clock [all_clocks]
set report_dir [file join $eco_dir reports]
file mkdir $report_dir
set rc_rules [file join $platform_dir rcx_patterns.rules]
set db [ord::get_db]
set block [ord::get_db_block]

# The 1.2 cells and their masters
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
extract_parasitics -for_timing -ext_model_file $rc_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > [file join $report_dir eco_setup_before.txt]

# Edits
global_route -start_incremental
remove_fillers
set new_insts {}
set touched_nets [dict create]

proc eco_find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  dict set ::touched_nets $name $net
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
  lappend ::new_insts $inst
}

proc eco_connect {name pin net_name} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  connect_held $iterm [eco_find_net $net_name]
}

# The tree's nets are held against repair, and the new register joins one of them.
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc eco_move {name pin net_name} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL"} {
    error "ECO: $name/$pin is not connected"
  }
  dict set ::touched_nets [$old_net getName] $old_net
  $iterm disconnect
  connect_held $iterm [eco_find_net $net_name]
}

# A removed cell's nets are routed again, and a net left without pins is deleted.
proc eco_remove {name} {
  set inst [eco_find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched_nets [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set ::touched_nets [$net getName] $net
    }
  }
}

source $::env(ECO_EDITS)

# Each new register hangs on the leaf of the register beside it.
foreach {register leaf_net} $eco_new_registers {
  eco_connect $register CLK $leaf_net
}
puts "ECO: [llength $new_insts] cells added, [llength $eco_removed] removed, [dict size $touched_nets] nets changed"

# New cells beside what they drive
# Each goes to the mean place of the placed pins that its output drives, or of its other pins where it
# drives only new cells, and then to the nearest free sites. Two passes place the cells that connect
# only to other new cells.
proc pin_centre {inst only_loads} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$only_loads && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $new_insts {
    set centre [pin_centre $inst 1]
    if {$centre eq {}} {
      set centre [pin_centre $inst 0]
    }
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::masters_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize_new_cells

global_connect
write_db [file join $eco_dir eco_1_edit.odb]

# Repair of the changed nets only
# Every 1.2 cell and every unchanged net is held, so that buffers and sizes change only on what the
# edits touched.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]]} {
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_insts]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $eco_setup_margin
unset_dont_touch [get_cells $held_insts]
unset_dont_touch [get_nets $held_nets]
legalize_new_cells

# Cells and nets that the repair added or resized join the changed ones
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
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
puts "ECO: $added cells added, $resized resized, [dict size $touched_nets] nets to route again"
global_connect
check_supplies
write_db [file join $eco_dir eco_2_repair.odb]

# Incremental route of the changed nets
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open [file join $report_dir eco_nets.txt] w]
puts $touched_file [join [lsort [dict keys $touched_nets]] "\n"]
close $touched_file
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -output_drc [file join $report_dir eco_drc.rpt] \
  -verbose 1
set antenna_nets [check_antennas -report_file [file join $report_dir eco_antennas.txt]]
if {$antenna_nets > 0} {
  error "ECO: $antenna_nets nets break the antenna rule after the ECO"
}
write_db [file join $eco_dir eco_3_route.odb]

# Timing after the ECO
extract_parasitics -for_timing -ext_model_file $rc_rules
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > [file join $report_dir eco_setup.txt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > [file join $report_dir eco_hold.txt]
set new_registers [get_cells -quiet [lmap {register leaf_net} $eco_new_registers {string map {[ \\[ ] \\]} $register}]]
report_checks -path_delay max -to $new_registers -digits 1 > [file join $report_dir eco_new_registers.txt]
report_checks -path_delay max -through [get_nets eco_mismatch] -digits 1 >> [file join $report_dir eco_new_registers.txt]
