# Reset-fault ECO on the routed 1.2 top: its new cells and the nets that it routed again, in the spine

set physical_only 1
source flow/common.tcl
source flow/sf_agent/settings.tcl

set def_file $::env(PICTURE_DEF)
set nets_file $::env(PICTURE_NETS)
set image_file $::env(PICTURE_FILE)
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# New cells: those of the final DEF that the 1.2 top's final DEF does not hold, filler cells aside
set before {}
set handle [open $::env(PICTURE_BEFORE_DEF)]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set before [string map {\\ {}} $name] $master
  }
}
close $handle
if {[dict size $before] == 0} {
  error "no component read from $::env(PICTURE_BEFORE_DEF)"
}
set new_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $before $name] && ![string match FILLER* [[$inst getMaster] getName]] && ![[$inst getMaster] isFiller]} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] == 0} {
  error "no cell of the ECO in $def_file"
}

# Nets that the ECO routed again, as its stage listed them
set changed_nets {}
set handle [open $nets_file]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $nets_file is not in $def_file"
  }
  lappend changed_nets $net
}
close $handle
puts "ECO picture: [llength $new_cells] planned cells, [llength $changed_nets] changed nets"

# The new cells' bounding box with a margin
set x0 $die_x1
set y0 $die_y1
set x1 $die_x0
set y1 $die_y0
foreach inst $new_cells {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
  set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
  set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
  set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
set margin 4.0
set image_area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin + 4.0}]]
set legend_y [expr {$y1 + $margin + 2.0}]
puts [format "ECO picture: %.1f x %.1f um around the new cells" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

gui::show {
  gui::set_display_controls "*" visible false

  # Changed nets and new cells, each in a highlight colour of its own
  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach net $changed_nets {
    gui::highlight_net [$net getName] 2
  }
  # The new cells are too small to show at this scale, so each is marked where it stands.
  foreach inst $new_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color red -size 12 "x"
  }

  # The 1.2 cells dimmed, for orientation
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  add_label -position [list [expr {$x0 + 6.0}] $legend_y] -color red -size 9 "new cells"
  add_label -position [list [expr {$x0 + 30.0}] $legend_y] -color cyan -size 9 "nets routed again"

  save_image -area $image_area -width 760 $image_file
} false
