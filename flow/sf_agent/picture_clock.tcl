# Clock tree of the top: the core clock's nets by role, with the slices and the monitor keep-out

set physical_only 1
source flow/common.tcl
source flow/sf_agent/settings.tcl
source flow/clock_tree.tcl

set def_file [setting_from_env PICTURE_DEF [file join $build_dir final.def]]
set image_file [setting_from_env PICTURE_FILE [file join $build_dir sf_agent_clock_tree.png]]
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Core clock tree, from the port that clocks the core scan chains
set clock_port [lindex $scan_chain_groups 0 0]
set parents [clock_tree_parents $clock_port]

# Trunk: every net on the way from the port to a slice's clock pin
set trunk_nets {}
dict for {net parent} $parents {
  foreach sink [$net getITerms] {
    if {[[[$sink getInst] getMaster] getName] ne $slice_master} {
      continue
    }
    for {set up $net} {$up ne ""} {set up [dict get $parents $up]} {
      lappend trunk_nets $up
    }
  }
}
set trunk_nets [lsort -unique $trunk_nets]
if {[llength $trunk_nets] == 0} {
  error "no $clock_port net reaches a $slice_master clock pin"
}

# Leaf nets drive only registers and macros, branch nets the buffers and clock gates in between
set ends [clock_tree_leaves $parents]
set branch_nets {}
set leaf_nets {}
foreach net [dict keys $parents] {
  if {[lsearch -exact $trunk_nets $net] >= 0} {
    continue
  }
  if {[lsearch -exact $ends $net] >= 0} {
    lappend leaf_nets $net
  } else {
    lappend branch_nets $net
  }
}
puts "$clock_port tree: [llength $trunk_nets] trunk, [llength $branch_nets] branch and [llength $leaf_nets] leaf nets"

# Spine and the upper part of the slice row, with a legend above the die
set slices {}
set slice_top $die_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set image_area [list [expr {$die_x0 - 2.0}] [expr {$slice_top - 24.0}] [expr {$die_x1 + 2.0}] [expr {$die_y1 + 12.0}]]
set legend_y [expr {$die_y1 + 6.0}]
set slice_name_y [expr {$slice_top - 12.0}]

gui::show {
  gui::set_display_controls "*" visible false

  # Tree nets only, every other net and cell hidden
  # Highlight groups 5 and 4 draw dark green and red. The trunk is selected instead, because a
  # selection is drawn in bright yellow with a wider line than a highlight.
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  foreach net $leaf_nets {
    gui::highlight_net [$net getName] 5
  }
  foreach net $branch_nets {
    gui::highlight_net [$net getName] 4
  }
  foreach net $trunk_nets {
    gui::selection_add_net [$net getName]
  }

  # Slices, payload macros and keep-out
  # Routing blockages take their layer's colour, so the routing layers are drawn grey and only the
  # keep-out shows them.
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Blockages/Routing" visible true
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      gui::set_display_controls "Layers/[$layer getName]" visible true
      gui::set_display_controls "Layers/[$layer getName]" color "#60606060"
    }
  }
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color white -size 9 "keep-out"
  }
  foreach inst $slices {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    add_label -position [list $x $slice_name_y] -color white -size 9 [$inst getName]
  }

  # Legend
  set legend_step [expr {($die_x1 - $die_x0) / 4.0}]
  set x [expr {$die_x0 + $legend_step}]
  foreach text {"port to the slice pins" "trunk, taps, gates and clusters" "leaf nets"} color {#ffff00 #ff0000 #00a000} {
    add_label -position [list $x $legend_y] -color $color -size 9 $text
    set x [expr {$x + $legend_step}]
  }

  save_image -area $image_area -width 760 $image_file
} false
