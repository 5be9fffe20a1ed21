# Routed top: signal wires by layer, the slices and the monitor keep-out, on the whole die and on
# the spine's east half

set physical_only 1
source flow/common.tcl
source flow/sf_agent/settings.tcl

set def_file [setting_from_env PICTURE_DEF [file join $build_dir final.def]]
set image_dir [setting_from_env PICTURE_DIR $build_dir]
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Signal layers, bottom up, each with its own colour
# The colours are drawn at about 55% opacity, so that the crowded parts of the spine show as
# brighter areas instead of one solid colour.
set layer_colors {M2 #9370db M3 #3cb371 M4 #00ced1 M5 #ff69b4 M6 #ffd700 M7 #ff4500}
set layer_opacity 90
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set wire_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom_level && $level <= $top_level} {
    lappend wire_layers [$layer getName]
  }
}

# East half of the spine, from just below the top of the slice row to the north edge
# The keep-out, the payload macros, the pending table and snoop issue all sit in this half.
set slice_top $die_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set spine_area [list [expr {($die_x0 + $die_x1) / 2.0}] [expr {$slice_top - 4.0}] [expr {$die_x1 + 1.0}] [expr {$die_y1 + 1.0}]]

# Legend row below the die
set legend_y [expr {$die_y0 - 6.0}]
set legend_step [expr {($die_x1 - $die_x0) / ([llength $wire_layers] + 1)}]
set die_area [list [expr {$die_x0 - 2.0}] [expr {$die_y0 - 12.0}] [expr {$die_x1 + 2.0}] [expr {$die_y1 + 2.0}]]

gui::show {
  gui::set_display_controls "*" visible false

  # Signal wires only, without supply and clock nets
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Shape Types/Routing/Segments" visible true
  foreach layer $wire_layers {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "[dict get $layer_colors $layer]$layer_opacity"
  }

  # Slices, payload macros and keep-out
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Blockages/Routing" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color white "keep-out"
  }

  # Layer legend
  set x [expr {$die_x0 + $legend_step}]
  foreach layer $wire_layers {
    add_label -position [list $x $legend_y] -color [dict get $layer_colors $layer] -size 14 $layer
    set x [expr {$x + $legend_step}]
  }

  save_image -area $die_area -width 1200 [file join $image_dir sf_agent_routed.png]
  save_image -area $spine_area -width 1600 [file join $image_dir sf_agent_spine_east.png]
} false
