# core_clk trunk of the top, built by hand ahead of the tree builder
# A root buffer under the clock port drives two branch buffers, one for each half of the spine, and
# each branch drives the taps of its half along the spine's middle line. Every ungated register and
# every clock gate hangs from the tap of its column. Each slice clock pin gets a tap of its own,
# hung from the root net so that the slice's own tree ends near the top's mean arrival. The tree
# builder then builds only the leaf level below the taps and the gates (trunk_tree_nets).

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]

# New buffer, placed with its centre at x y (um) and marked so that later steps keep it
proc trunk_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc trunk_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock port and its sinks
set trunk_port [$trunk_block findBTerm $trunk_clock_port]
set trunk_port_net [$trunk_port getNet]
set trunk_gates {}
set trunk_registers {}
set trunk_slice_pins {}
foreach iterm [$trunk_port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    lappend trunk_slice_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend trunk_gates $iterm
  } elseif {![$master isBlock]} {
    lappend trunk_registers $iterm
  } else {
    error "unexpected block [$inst getName] on the clock net"
  }
}
puts "Clock trunk: [llength $trunk_registers] ungated registers, [llength $trunk_gates] gates, [llength $trunk_slice_pins] slice pins"
if {[llength $trunk_slice_pins] != 4} {
  error "expected 4 slice clock pins, found [llength $trunk_slice_pins]"
}

# Spine frame
# The trunk runs along the mean height of the spine's registers. The root stands at the middle of the
# register span, so that both branch wires are equally long, and the port net takes the difference.
set trunk_x_min 1e9
set trunk_x_max -1e9
set trunk_y_sum 0.0
foreach iterm [concat $trunk_registers $trunk_gates] {
  lassign [trunk_centre [[$iterm getInst] getBBox]] x y
  set trunk_x_min [expr {min($trunk_x_min, $x)}]
  set trunk_x_max [expr {max($trunk_x_max, $x)}]
  set trunk_y_sum [expr {$trunk_y_sum + $y}]
}
set trunk_y [expr {$trunk_y_sum / ([llength $trunk_registers] + [llength $trunk_gates])}]
set trunk_x_mid [expr {($trunk_x_min + $trunk_x_max) / 2.0}]
set tap_pitch [expr {($trunk_x_max - $trunk_x_min) / $trunk_tap_count}]
puts [format "Clock trunk: spine registers from x %.1f to %.1f um, trunk at y %.1f um, root at x %.1f um, taps every %.1f um" \
  $trunk_x_min $trunk_x_max $trunk_y $trunk_x_mid $tap_pitch]

# Root
lassign [trunk_centre [$trunk_port getBBox]] port_x port_y
set root_x [expr {$trunk_root_at_port ? $port_x : $trunk_x_mid}]
set trunk_root [trunk_buffer clktrunk_root $trunk_root_cell $root_x $trunk_y $trunk_port_net]
set trunk_root_net [trunk_output_net $trunk_root]
set trunk_cells [list $trunk_root]

# Column of a point, 0 to trunk_tap_count - 1
proc trunk_column {x} {
  expr {max(0, min($::trunk_tap_count - 1, int(floor(($x - $::trunk_x_min) / $::tap_pitch))))}
}

# Clusters of sinks {x y item}, about size each, by a few rounds of k-means seeded in x order
proc trunk_clusters {sinks size} {
  set count [llength $sinks]
  set clusters [expr {int(ceil($count / double($size)))}]
  set sinks [lsort -real -index 0 $sinks]
  set centres {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    lappend centres [lrange [lindex $sinks [expr {int(($cluster + 0.5) * $count / $clusters)}]] 0 1]
  }
  for {set round 0} {$round < 8} {incr round} {
    set members [lrepeat $clusters {}]
    foreach sink $sinks {
      lassign $sink x y
      set best 0
      set best_distance 1e12
      for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        lassign [lindex $centres $cluster] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $cluster
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set centres {}
    foreach group $members {
      if {[llength $group] == 0} {
        lappend centres {1e6 1e6}
        continue
      }
      set x_sum 0.0
      set y_sum 0.0
      foreach sink $group {
        set x_sum [expr {$x_sum + [lindex $sink 0]}]
        set y_sum [expr {$y_sum + [lindex $sink 1]}]
      }
      lappend centres [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
    }
  }
  set result {}
  foreach group $members centre $centres {
    if {[llength $group] > 0} {
      lappend result [list $centre $group]
    }
  }
  return $result
}

# Gates and groups of ungated registers, each in its column
# A gate moves to the centre of its registers. The ungated registers are cut into clusters of about twice
# a leaf's size, each with a buffer at its centre. That buffer stands at the gates' level and drives two
# leaf buffers, as a large gate does, so ungated registers sit as deep as most gated ones.
set column_loads [dict create]
foreach iterm $trunk_gates {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      lassign [trunk_centre [[$load getInst] getBBox]] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
  }
  set x [expr {$x_sum / $count}]
  set y [expr {$y_sum / $count}]
  set master [$gate getMaster]
  $gate setLocation [expr {round($x * $trunk_dbu - [$master getWidth] / 2.0)}] [expr {round($y * $trunk_dbu - [$master getHeight] / 2.0)}]
  dict lappend column_loads [trunk_column $x] $iterm
}
set register_sinks {}
foreach iterm $trunk_registers {
  lassign [trunk_centre [[$iterm getInst] getBBox]] x y
  lappend register_sinks [list $x $y $iterm]
}
set trunk_group_nets {}
set group_index 0
# A cluster too small for two leaves joins the nearest other cluster.
set register_clusters [trunk_clusters $register_sinks $trunk_group_size]
while {[llength $register_clusters] > 1} {
  set smallest -1
  for {set index 0} {$index < [llength $register_clusters]} {incr index} {
    set size [llength [lindex $register_clusters $index 1]]
    if {$size <= $trunk_leaf_size && ($smallest < 0 || $size < [llength [lindex $register_clusters $smallest 1]])} {
      set smallest $index
    }
  }
  if {$smallest < 0} {
    break
  }
  lassign [lindex $register_clusters $smallest] small_centre small_members
  set register_clusters [lreplace $register_clusters $smallest $smallest]
  set nearest 0
  set nearest_distance 1e12
  for {set index 0} {$index < [llength $register_clusters]} {incr index} {
    lassign [lindex $register_clusters $index 0] cx cy
    set distance [expr {abs($cx - [lindex $small_centre 0]) + abs($cy - [lindex $small_centre 1])}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  lassign [lindex $register_clusters $nearest] centre members
  set members [concat $members $small_members]
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $members {
    set x_sum [expr {$x_sum + [lindex $sink 0]}]
    set y_sum [expr {$y_sum + [lindex $sink 1]}]
  }
  set centre [list [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
  lset register_clusters $nearest [list $centre $members]
}
foreach cluster $register_clusters {
  lassign $cluster centre members
  lassign $centre x y
  set group [trunk_buffer clktrunk_group$group_index $trunk_group_cell $x $y $trunk_port_net]
  set group_net [trunk_output_net $group]
  foreach sink $members {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $group_net
  }
  lappend trunk_cells $group
  lappend trunk_group_nets $group_net
  dict lappend column_loads [trunk_column $x] [$group findITerm A]
  incr group_index
}

# Branches and taps
# Each half has a branch at its middle and a tap at the middle of each column that has loads.
set taps_per_branch [expr {$trunk_tap_count / 2}]
foreach side {west east} first [list 0 $taps_per_branch] {
  set branch_x [expr {$trunk_x_min + ($first + $taps_per_branch / 2.0) * $tap_pitch}]
  set branch [trunk_buffer clktrunk_$side $trunk_branch_cell $branch_x $trunk_y $trunk_root_net]
  lappend trunk_cells $branch
  for {set column $first} {$column < $first + $taps_per_branch} {incr column} {
    if {![dict exists $column_loads $column]} {
      continue
    }
    set tap_x [expr {$trunk_x_min + ($column + 0.5) * $tap_pitch}]
    set tap [trunk_buffer clktrunk_tap$column $trunk_tap_cell $tap_x $trunk_y [trunk_output_net $branch]]
    lappend trunk_cells $tap
    foreach iterm [dict get $column_loads $column] {
      $iterm disconnect
      $iterm connect [trunk_output_net $tap]
    }
  }
}
puts "Clock trunk: $group_index groups of ungated registers"

# Slice taps
# Each slice pin gets its own buffer just above the pin. They hang from a root of their own beside the
# spine's root, because their long wires on the spine's root net slowed its branches.
set slice_root [trunk_buffer clktrunk_slice_root $trunk_slice_root_cell $root_x [expr {$trunk_y - 2 * $row_height}] \
  $trunk_port_net]
lappend trunk_cells $slice_root
foreach iterm $trunk_slice_pins {
  set slice [$iterm getInst]
  lassign [trunk_centre [$iterm getBBox]] pin_x pin_y
  set tap [trunk_buffer clktrunk_[$slice getName] $trunk_slice_tap_cell $pin_x [expr {$pin_y + $trunk_slice_tap_offset}] \
    [trunk_output_net $slice_root]]
  lappend trunk_cells $tap
  $iterm disconnect
  $iterm connect [trunk_output_net $tap]
}

# Gates sized by fanout
set trunk_gate_nets {}
set gate_sizes [dict create]
foreach iterm $trunk_gates {
  set inst [$iterm getInst]
  set gated_net [[$inst findITerm GCLK] getNet]
  set fanout [expr {[llength [$gated_net getITerms]] - 1}]
  set size $trunk_gate_large_cell
  foreach {limit cell} $trunk_gate_sizes {
    if {$fanout <= $limit} {
      set size $cell
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  dict incr gate_sizes $size
  lappend trunk_gate_nets $gated_net
}
puts "Clock trunk: gate sizes $gate_sizes"

# Leaf level
# A gate or group with more registers than one cell can drive gets leaf buffers, one for each cluster of
# registers, because the registers of one gate can spread over 140 um of the spine.
proc trunk_leaves {net prefix} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [trunk_centre [[$iterm getInst] getBBox]] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set count [llength $sinks]
  if {$count <= $::trunk_leaf_size} {
    return [list $net]
  }
  set leaf_nets {}
  set index 0
  foreach cluster [trunk_clusters $sinks $::trunk_leaf_size] {
    lassign $cluster centre group
    lassign $centre x y
    set leaf [trunk_buffer ${prefix}_leaf$index $::trunk_leaf_cell $x $y $net]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect [trunk_output_net $leaf]
    }
    lappend ::trunk_cells $leaf
    lappend leaf_nets [trunk_output_net $leaf]
    incr index
  }
  return $leaf_nets
}

set trunk_leaf_nets {}
set gate_index 0
foreach net $trunk_gate_nets {
  lappend trunk_leaf_nets {*}[trunk_leaves $net clkgate$gate_index]
  incr gate_index
}
set group_index 0
foreach net $trunk_group_nets {
  lappend trunk_leaf_nets {*}[trunk_leaves $net clkgroup$group_index]
  incr group_index
}

# Nets of the tree builder
set trunk_tree_nets {}
if {$trunk_leaves_to_builder} {
  foreach net $trunk_leaf_nets {
    lappend trunk_tree_nets [$net getName]
  }
}
# Other clocks keep the tree builder's own tree, nets behind their gates included.
foreach port_name $trunk_other_clock_ports {
  set net [[$trunk_block findBTerm $port_name] getNet]
  lappend trunk_tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend trunk_tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}

# Trunk cells legal and kept
# Their nets are kept too, once the SRAM clock buffers hang on them (trunk_kept_nets): repair at global
# route otherwise splits a long gate-to-leaf wire into a chain of small buffers, which put one register
# 150 ps behind its neighbours.
detailed_placement
set trunk_kept_nets {}
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
  lappend trunk_kept_nets [[trunk_output_net $inst] getName]
}
foreach net $trunk_gate_nets {
  lappend trunk_kept_nets [$net getName]
}
