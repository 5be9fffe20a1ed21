# Scan stitching by location, sourced after the first global placement.
# The scan flops of each clock are cut into vertical strips of equal count, one chain each; a chain runs north to south through
# the west half of its strip and back north through the east half, so that both its ends lie near the north edge.
# The tail drives its scan_out port through a buffer, and the tie that held the port low in the netlist is removed.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]

# Clock port of a clock pin, back through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [lsearch {A CLK} [[$input getMTerm] getName]] >= 0} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Flops in bands of scan_band_height, north first or south first, each band in alternate x direction
proc order_in_bands {flops southward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$southward} {
      set band [expr {int(($::core_top - $y) / $::scan_band_height)}]
    } else {
      set band [expr {int(($y - $::core_bottom) / $::scan_band_height)}]
    }
    set x_key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $x_key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Port net, made if the port has none
proc port_net {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port_name]
    $bterm connect $net
  }
  return $net
}

# A net left without loads, and the buffers and ties that drove only it
proc remove_unloaded_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    set other_outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        incr other_outputs
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {$other_outputs == 0 && [llength $inputs] <= 1} {
      odb::dbInst_destroy $driver
      foreach input $inputs {
        remove_unloaded_net $input
      }
    }
  }
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x\d_} $master_name -> edge]} {
    continue
  }
  if {$edge ne "H"} {
    error "falling-edge scan flop [$inst getName] needs its own chain order"
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops_by_clock $clock [list $inst $x $y]
}
set configured_clocks {}
foreach group $scan_chain_groups {
  lappend configured_clocks [lindex $group 0]
}
foreach clock [dict keys $flops_by_clock] {
  if {[lsearch -exact $configured_clocks $clock] < 0} {
    error "scan flops on clock $clock, which has no chain group"
  }
}

set chain_file [open [file join $build_dir scan_chains.txt] w]
foreach group $scan_chain_groups {
  lassign $group clock first_bit chain_count
  set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [expr {$first_bit + $chain}]

    # Strip and its order
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lrange $strip $half end]
    set order [concat [order_in_bands $west 1] [order_in_bands $east 0]]

    # A synchronizer's first stage must not end a chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set inst_name [[lindex $order $index 0] getName]
      if {$sync_first_stage_pattern eq "" || ![regexp $sync_first_stage_pattern $inst_name]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $bit holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Shift path
    set previous_net [port_net [format "%s\[%d\]" $scan_in_port $bit]]
    set position 0
    set length 0.0
    set previous_xy {}
    foreach flop $order {
      lassign $flop inst x y
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        error "scan input of [$inst getName] is already connected"
      }
      $scan_input connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $previous_net
      }
      if {$previous_xy ne ""} {
        set length [expr {$length + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
      }
      set previous_xy [list $x $y]
      puts $chain_file "$bit $position [$inst getName]"
      incr position
    }

    # Scan output port, off its tie
    set out_name [format "%s\[%d\]" $scan_out_port $bit]
    set out_term [$block findBTerm $out_name]
    if {$out_term eq "NULL"} {
      error "no port $out_name"
    }
    set tie_net [$out_term getNet]
    $out_term disconnect
    if {$tie_net ne "NULL"} {
      remove_unloaded_net $tie_net
    }
    set out_net_name $out_name
    if {[$block findNet $out_net_name] ne "NULL"} {
      set out_net_name "${scan_out_port}_${bit}_port"
    }
    set out_net [odb::dbNet_create $block $out_net_name]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "${scan_out_port}_${bit}_buffer"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    set tail_box [[lindex $order end 0] getBBox]
    $buffer setLocation [$tail_box xMin] [$tail_box yMin]
    $buffer setPlacementStatus PLACED

    puts [format "Scan stitch: chain %d on %s, %d flops, %.0f um from first to last flop" $bit $clock [llength $order] $length]
  }
}
close $chain_file
