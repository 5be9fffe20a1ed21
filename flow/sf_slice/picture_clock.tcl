# Clock tree of the slice: the core clock's nets, with the way macros

set physical_only 1
source flow/common.tcl
source flow/sf_slice/settings.tcl
source flow/clock_tree.tcl

set def_file [setting_from_env PICTURE_DEF [file join $build_dir final.def]]
set image_file [setting_from_env PICTURE_FILE [file join $build_dir sf_slice_clock_tree.png]]
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Core clock tree, from the port that clocks the scan chains
# Every net that drives a further tree net is drawn as the trunk, the rest as leaves.
set clock_port [lindex $scan_chain_groups 0 0]
set parents [clock_tree_parents $clock_port]
set leaf_nets [clock_tree_leaves $parents]
set trunk_nets {}
foreach net [dict keys $parents] {
  if {[lsearch -exact $leaf_nets $net] < 0} {
    lappend trunk_nets $net
  }
}
puts "$clock_port tree: [llength $trunk_nets] trunk and [llength $leaf_nets] leaf nets"

# Legend above the die
set legend_y [expr {$die_y1 + 8.0}]
set image_area [list [expr {$die_x0 - 2.0}] [expr {$die_y0 - 2.0}] [expr {$die_x1 + 2.0}] [expr {$die_y1 + 13.0}]]

gui::show {
  gui::set_display_controls "*" visible false

  # Tree nets only, every other net and cell hidden
  # The trunk is selected, which draws it in bright yellow with a wider line. Highlight group 5
  # draws dark green.
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  foreach net $leaf_nets {
    gui::highlight_net [$net getName] 5
  }
  foreach net $trunk_nets {
    gui::selection_add_net [$net getName]
  }

  # Way macros as outlines
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Legend
  set x [expr {$die_x0 + ($die_x1 - $die_x0) / 4.0}]
  add_label -position [list $x $legend_y] -color #ffff00 -size 9 "trunk"
  set x [expr {$die_x0 + 3.0 * ($die_x1 - $die_x0) / 4.0}]
  add_label -position [list $x $legend_y] -color #00a000 -size 9 "leaf nets"

  save_image -area $image_area -width 240 $image_file
} false
