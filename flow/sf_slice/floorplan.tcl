# Slice floorplan: a core sized from the netlist's cell area, the eight way macros in two columns, taps and the north pins.
# The core area is the area of the cells, counted with their scan twins, and of the macros over the planned utilization, as a 1:2 rectangle
# or, where that is lower than a column of four ways, as tall as the column.
# The ways stand flush with the west and east core edges, the west column mirrored so that every macro's pins face the central band.

source flow/common.tcl
source flow/sf_slice/settings.tcl

# Netlist and constraints
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file
apply_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_of [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Way macros by way index
set way_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $way_master} {
    continue
  }
  set plain_name [string map {\\ ""} [$inst getName]]
  if {![regexp {\[(\d+)\]} $plain_name -> way] && ![regexp {(\d+)} $plain_name -> way]} {
    error "way macro [$inst getName] has no way index in its name"
  }
  if {[dict exists $way_insts $way]} {
    error "two way macros with index $way"
  }
  dict set way_insts $way $inst
}
set way_list [lsort -integer [dict keys $way_insts]]
if {[llength $way_list] != 2 * $macros_per_column} {
  error "expected [expr {2 * $macros_per_column}] $way_master instances, found [llength $way_list]"
}
set way_master_db [[ord::get_db] findMaster $way_master]
set way_width [expr {double([$way_master_db getWidth]) / $dbu}]
set way_height [expr {double([$way_master_db getHeight]) / $dbu}]

# Core size
# Widths are whole multiples of 0.432 um (8 sites, 9 M5 tracks) and heights of 2.16 um (8 rows, 45 M4 tracks).
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]
# With fewer cells than first estimated, the 1:2 core is lower than a column of four ways: the core then takes the
# column's height at the same utilization and comes out taller than 1:2.
set column_height [expr {$macros_per_column * $way_height}]
if {$core_height < $column_height} {
  puts "Floorplan: core raised to the macro column height of $column_height um"
  set core_height $column_height
  set core_width [expr {$core_area / $core_height}]
}
set core_width [expr {0.432 * round($core_width / 0.432)}]
set core_height [expr {2.16 * round($core_height / 2.16)}]
if {$core_height < $column_height} {
  set core_height [expr {2.16 * ceil($column_height / 2.16)}]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]
apply_wire_settings $signal_layers $clock_layers

# Way columns
# Ways 0 to 3 stand in the west column and 4 to 7 in the east, north to south, each centred in its quarter of the core height.
# Macro origins sit on the 0.048 um M4 pitch, so that the macro pins lie on M4 tracks.
set slot_height [expr {$core_height / $macros_per_column}]
set previous_bottom {}
set east_x [expr {$site_width * floor(($core_right - $way_width) / $site_width)}]
foreach way $way_list {
  set column [expr {$way / $macros_per_column}]
  set slot [expr {$way % $macros_per_column}]
  set centre_y [expr {$core_top - ($slot + 0.5) * $slot_height}]
  set y [expr {0.048 * round(($centre_y - $way_height / 2) / 0.048)}]
  set y [expr {max($core_bottom, min($y, $core_top - $way_height))}]
  if {$slot > 0 && $y + $way_height > $previous_bottom + 1e-6} {
    error "way $way overlaps the way above it"
  }
  set previous_bottom $y
  if {$column == 0} {
    set x $core_left
    set orientation MY
  } else {
    set x $east_x
    set orientation R0
  }
  set inst [dict get $way_insts $way]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "Floorplan: way %d %s at %.3f %.3f %s" $way [$inst getName] $x $y $orientation]
}

# Rows cut around the macros, end caps and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Pin slots: every second M5 track of the central band, clear of the M5 straps
set track_pitch 0.048
set track_offset 0.012
set band_left [expr {$core_left + $way_width + $macro_halo_x}]
set band_right [expr {$east_x - $macro_halo_x}]
set strap_span [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set slots {}
set track [expr {int(ceil(($band_left - $track_offset) / $track_pitch))}]
while {$track_offset + $track * $track_pitch < $band_right} {
  set x [expr {$track_offset + $track * $track_pitch}]
  set phase [expr {fmod($x - $core_left - $m5_strap_offset, $m5_strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m5_strap_pitch}]
  }
  if {$phase > $strap_span + $track_pitch && $phase < $m5_strap_pitch - $track_pitch} {
    lappend slots $x
    incr track $pin_track_step
  } else {
    incr track
  }
}

# Ports in group order
set ordered_ports {}
set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}
foreach pattern $pin_groups {
  foreach name [lsort -dictionary $port_names] {
    if {[regexp $pattern $name] && [lsearch -exact $ordered_ports $name] < 0} {
      lappend ordered_ports $name
    }
  }
}
foreach name $port_names {
  if {[lsearch -exact $ordered_ports $name] < 0} {
    error "port $name is in no pin group"
  }
}
if {[llength $ordered_ports] > [llength $slots]} {
  error "[llength $ordered_ports] ports for [llength $slots] pin slots"
}

# Pins centred on the band
set first_slot [expr {([llength $slots] - [llength $ordered_ports]) / 2}]
foreach name $ordered_ports {
  place_pin -pin_name $name -layer $pin_layer -location [list [lindex $slots $first_slot] $die_height] -force_to_die_boundary
  incr first_slot
}

# Summary
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Floorplan: %d flops, cells with scan %.1f um2, macros %.1f um2, utilization %.1f %%" $flop_count $cell_area $macro_area $utilization]

write_db [file join $build_dir 2_floorplan.odb]
