# Checks that stop a stage on an illegal macro or an unconnected supply pin

# Macros inside the core, placed, on the manufacturing grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$llx % $grid != 0 || $lly % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_llx other_lly other_urx other_ury
      if {$llx < $other_urx && $other_llx < $urx && $lly < $other_ury && $other_lly < $ury} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "Macros: [llength $boxes] placed legally"
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
  set faults {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconnected supply pins, first: [lrange $faults 0 9]"
  }
  puts "Supplies: $pins supply pins connected"
}
