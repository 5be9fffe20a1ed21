# Monitor keep-out after routing: no cell, signal wire, supply wire or via below M8 overlaps it.
# The keep-out is found by its routing obstructions; the stage fails when one of the listed layers has none.

set physical_only 1
source flow/common.tcl
source flow/sf_agent/settings.tcl
read_db $::env(PHYSICAL_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lowest_free_level 8

# Keep-out box from the obstructions
set keepout ""
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {[lsearch -exact $keepout_layers $layer_name] < 0} {
    continue
  }
  lappend blocked_layers $layer_name
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer_name $keepout_layers {
  if {[lsearch -exact $blocked_layers $layer_name] < 0} {
    error "the keep-out has no obstruction on $layer_name"
  }
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  error "no placement blockage covers the keep-out"
}

# Overlap of a box with the keep-out's inside; touching its edge is allowed
proc inside_keepout {x0 y0 x1 y1} {
  expr {$x0 < $::keepout_x1 && $x1 > $::keepout_x0 && $y0 < $::keepout_y1 && $y1 > $::keepout_y0}
}

# Routing level of a via's lower layer
proc via_level {tech_via block_via} {
  if {$tech_via ne "NULL"} {
    return [[$tech_via getBottomLayer] getRoutingLevel]
  }
  return [[$block_via getBottomLayer] getRoutingLevel]
}

set faults {}

# Cells
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend faults "cell [$inst getName]"
  }
}

# Signal and clock wires
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
set wire_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    incr wire_shapes
    if {![inside_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      continue
    }
    if {[$shape isVia]} {
      set level [via_level [$shape getTechVia] [$shape getVia]]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level < $lowest_free_level} {
      lappend faults "wire of [$net getName]"
    }
  }
}

# Supply wires
set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_shapes
      if {![inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      if {[$box isVia]} {
        set level [via_level [$box getTechVia] [$box getBlockVia]]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level < $lowest_free_level} {
        lappend faults "supply wire of [$net getName]"
      }
    }
  }
}

puts [format "Keep-out: %.3f %.3f to %.3f %.3f um, %d wire and %d supply shapes read" \
  [expr {$keepout_x0 / double($dbu)}] [expr {$keepout_y0 / double($dbu)}] \
  [expr {$keepout_x1 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}] $wire_shapes $supply_shapes]
if {[llength $faults] > 0} {
  error "[llength $faults] objects below M8 in the keep-out, first: [lrange $faults 0 9]"
}
puts "Keep-out: no cell and no wire below M8"
