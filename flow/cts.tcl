# Clock tree: buffers on the input ports, one tree for each clock over the registers, each SRAM clock pin hung on the
# register tree by a buffer of its own, then setup and hold repair.
# The SRAMs are taken off the clock before the tree is built, because the tree builder would give them a tree of their own
# that is clocked far earlier than the registers. After the tree the constraints are read again, so that the port budgets
# count from the mean clock arrival at the registers.

source flow/common.tcl
source flow/checks.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
load_stage [file join $build_dir 5_3_place.odb] $sdc_file
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock ports, their nets and the clock of each net
set clock_ports {}
set clock_port_nets {}
set clock_of_net [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend clock_ports [$bterm getName]
      lappend clock_port_nets [$bterm getNet]
      dict set clock_of_net [$bterm getNet] [get_name $clock]
    }
  }
}

# Input port buffers
# Every data input whose net reaches a cell other than a buffer or an inverter gets a buffer beside its pin,
# so that each port sees one known load. Clock ports are left to the tree. A level that sets port_buffers_kept
# buffers every data input that is read, and marks each buffer and its port net dont_touch, because timing
# repair can otherwise remove a port's buffer or move its loads onto the port's net.
set port_buffers_kept [expr {[info exists port_buffers_kept] && $port_buffers_kept}]
set core_box [$block getCoreArea]
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
      || [lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set reaches_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set reaches_logic 1
    }
  }
  if {[llength [$net getITerms]] == 0 || (!$reaches_logic && !$port_buffers_kept)} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set y [expr {double(max([$core_box yMin], min([$pin_box yMin], [$core_box yMax] - 1))) / $dbu}]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  if {$port_buffers_kept} {
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch $buffer
  }
  incr port_buffer_count
}
puts "Port buffers: $port_buffer_count input ports buffered"
detailed_placement

# SRAM clock pins
# Every input of an SRAM that sits on the net of a clock port is a clock pin; each is taken off that net here.
set hung_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $sram_masters [$master getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact $clock_port_nets [$iterm getNet]] >= 0 && [$iterm isInputSignal]} {
      lappend hung_pins [list $inst [$iterm getMTerm] [dict get $clock_of_net [$iterm getNet]]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $hung_pins] SRAM clock pins taken off the clock nets"
if {[llength $hung_pins] != $sram_clock_pin_count} {
  error "expected $sram_clock_pin_count SRAM clock pins, found [llength $hung_pins]"
}

# Tree
# Skew is bounded so that the registers on port paths stay near the mean arrival that the port budgets count from.
# The tree's nets get no non-default rule: with one, timing repair after the tree can stop on the rule (ODB-0445).
# A level with a trunk of its own builds it first, and the tree builder then builds the leaf level alone.
if {[info exists clock_trunk_script]} {
  source $clock_trunk_script
  clock_tree_synthesis \
    -clk_nets $trunk_tree_nets \
    -buf_list $clock_buffers \
    {*}$trunk_leaf_options \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -apply_ndr none
} else {
  clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -apply_ndr none
}

# Buffers from the clock port to a net, with no clock gate between
# A leaf buffer behind a clock gate carries a gated clock, which an SRAM must never take.
proc ungated_buffer {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq ""} {
      return 0
    }
    if {[llength [$input_net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Leaf buffers of each clock's tree: the ungated buffers that drive nets on its register clock pins
set leaf_buffers [dict create]
foreach clock_name [lsort -unique [dict values $clock_of_net]] {
  set leaves {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal] && [lsearch -exact $leaves [$candidate getInst]] < 0
          && [ungated_buffer [$candidate getInst]]} {
        lappend leaves [$candidate getInst]
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "the tree of $clock_name has no leaf buffer"
  }
  dict set leaf_buffers $clock_name $leaves
}

# Centre of a box
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One clock buffer for each SRAM clock pin
# Each copies the nearest leaf buffer of its own clock's tree and hangs from that buffer's input net, so the
# SRAM is clocked with its neighbouring registers and its pin sees the sharp edge of a lightly loaded buffer.
# It is placed just outside the macro's halo beside the pin, and detailed placement legalizes it.
set sram_index 0
foreach hung $hung_pins {
  lassign $hung inst mterm clock_name
  set iterm [$inst getITerm $mterm]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [dict get $leaf_buffers $clock_name] {
    lassign [box_centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent_net ""
  foreach leaf_iterm [$nearest getITerms] {
    if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
      set parent_net [$leaf_iterm getNet]
    }
  }
  if {$parent_net eq ""} {
    error "leaf buffer [$nearest getName] has no input net"
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $parent_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  set macro_box [$inst getBBox]
  lassign [box_centre $macro_box] macro_x macro_y
  set clearance [expr {round(($macro_halo_x + 0.5) * $dbu)}]
  if {$pin_x < $macro_x} {
    set x [expr {[$macro_box xMin] - $clearance - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s/%s on %s from the input net of %s, %.1f um away" [$inst getName] [$mterm getName] \
    [$buffer getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  incr sram_index
}
global_connect

# A level with a trunk of its own keeps the trunk's nets from here on.
if {[info exists trunk_kept_nets] && $trunk_keep_nets} {
  foreach name $trunk_kept_nets {
    set_dont_touch [get_nets $name]
  }
}

# Constraints again, with the built tree
# The port budgets now count from the registers' mean clock arrival (a reference pin at every corner).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing before repair
report_clock_skew -digits 1
report_clock_latency -digits 1 > [file join $report_dir 6_cts_latency.txt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold repair
# Hold keeps a margin for the flat timing of the top, where a slice's hold read 4 to 6 ps worse than alone,
# and for the step from placement parasitics to extracted wires.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

# Legal placement
detailed_placement
check_placement -verbose
global_connect
check_supplies
write_db [file join $build_dir 6_cts.odb]

# Timing at both corners
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir 6_cts_setup.txt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  > [file join $report_dir 6_cts_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 6_cts_electrical.txt]
