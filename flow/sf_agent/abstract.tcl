# Abstract LEF of the routed top for chip integration: every layer blocked over the die, the signal pins and the supply pins

set physical_only 1
source flow/common.tcl
source flow/sf_agent/settings.tcl
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_db [file join $build_dir 8_final.odb]
set lef_file [file join $view_dir sf_agent.lef]
write_abstract_lef -bloat_occupied_layers $lef_file

# Monitor keep-out
# The chip places its monitor in the keep-out, so every layer below M8 is left open there. The
# placement blockage of the floorplan gives the box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $keepout] != 4} {
  error "expected one placement blockage for the keep-out, found [expr {[llength $keepout] / 4}]"
}
lassign [lmap value $keepout {expr {double($value) / $dbu}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] die_x0 die_y0 die_x1 die_y1

# Layers below M8 are open over the keep-out. On M8 and M9 only the mesh's straps stay blocked
# there, so that the chip can reach the monitor through the gaps between them.
set open_below [[[ord::get_db_tech] findLayer M8] getNumber]
proc opened {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  expr {$layer eq "NULL" || [$layer getNumber] < $::open_below}
}
set strap_layers {M8 M9}
foreach layer_name $strap_layers {
  set straps($layer_name) {}
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer_name [[$wire getTechLayer] getName]
      if {$layer_name ni $strap_layers} continue
      set x0 [expr {max(double([$wire xMin]) / $dbu, $keepout_x0)}]
      set y0 [expr {max(double([$wire yMin]) / $dbu, $keepout_y0)}]
      set x1 [expr {min(double([$wire xMax]) / $dbu, $keepout_x1)}]
      set y1 [expr {min(double([$wire yMax]) / $dbu, $keepout_y1)}]
      if {$x0 < $x1 && $y0 < $y1} {
        lappend straps($layer_name) [format "RECT  %g %g %g %g ;" $x0 $y0 $x1 $y1]
      }
    }
  }
}
foreach layer_name $strap_layers {
  if {![llength $straps($layer_name)]} {
    error "no $layer_name strap crosses the keep-out"
  }
}

# Each whole-die rectangle of such a layer becomes four around the keep-out.
set whole [format "RECT  %g %g %g %g ;" $die_x0 $die_y0 $die_x1 $die_y1]
set around [list \
  [format "RECT  %g %g %g %g ;" $die_x0 $die_y0 $die_x1 $keepout_y0] \
  [format "RECT  %g %g %g %g ;" $die_x0 $keepout_y1 $die_x1 $die_y1] \
  [format "RECT  %g %g %g %g ;" $die_x0 $keepout_y0 $keepout_x0 $keepout_y1] \
  [format "RECT  %g %g %g %g ;" $keepout_x1 $keepout_y0 $die_x1 $keepout_y1]]
set input [open $lef_file]
set lines [split [read $input] \n]
close $input
set layer_name ""
set in_obstruction 0
set opened_layers {}
set output [open $lef_file w]
foreach line $lines {
  set word [lindex [string trim $line] 0]
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "LAYER"} {
    set layer_name [lindex [string trim $line] 1]
  } elseif {$in_obstruction && $word eq "END"} {
    set in_obstruction 0
  }
  if {$in_obstruction && [string trim $line] eq $whole && ([opened $layer_name] || $layer_name in $strap_layers)} {
    set indent [string range $line 0 [expr {[string first R $line] - 1}]]
    foreach rectangle $around {
      puts $output $indent$rectangle
    }
    if {$layer_name in $strap_layers} {
      foreach rectangle $straps($layer_name) {
        puts $output $indent$rectangle
      }
    }
    lappend opened_layers $layer_name
    continue
  }
  puts $output $line
}
close $output
foreach layer_name {M1 M7 M8 M9} {
  if {$layer_name ni $opened_layers} {
    error "the keep-out was not opened on $layer_name in $lef_file (opened: $opened_layers)"
  }
}
puts "Abstract: keep-out $keepout_x0 $keepout_y0 to $keepout_x1 $keepout_y1 um left open on [join $opened_layers {, }],\
  with [llength $straps(M8)] M8 and [llength $straps(M9)] M9 straps kept"
