# Clock tree nets for the pictures, walked down from a clock port

# Net of each tree node mapped to the net that drives its cell; the port's net maps to "". The walk
# passes through every buffer, inverter and clock gate on the tree, and through any other cell whose
# output net is a clock net. Gated nets from synthesis need not be marked as clock nets.
proc clock_tree_parents {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set root [$port getNet]
  set parents [dict create $root ""]
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
          continue
        }
        foreach pin [[$sink getInst] getITerms] {
          set child [$pin getNet]
          if {![$pin isOutputSignal] || $child eq "NULL" || [dict exists $parents $child]} {
            continue
          }
          if {[$child getSigType] eq "CLOCK" || [regexp {^(BUF|INV|ICG)} [[[$sink getInst] getMaster] getName]]} {
            dict set parents $child $net
            lappend next $child
          }
        }
      }
    }
    set front $next
  }

  # A database before the tree is built has no clock nets below the port.
  if {[dict size $parents] < 2} {
    error "no clock tree below port $port_name"
  }
  return $parents
}

# Nets that drive no further tree net, so only registers and macros
proc clock_tree_leaves {parents} {
  set drivers [dict create]
  dict for {net parent} $parents {
    dict set drivers $parent 1
  }
  set leaves {}
  foreach net [dict keys $parents] {
    if {![dict exists $drivers $net]} {
      lappend leaves $net
    }
  }
  return $leaves
}
