# Top floorplan: the four slices in one row along the south edge, the spine in the band above them.
# The die follows from the slice abstract, the channels and the spine height. The payload macros,
# the monitor keep-out and every pin are placed here, found by master and port name.

source flow/common.tcl
source flow/sf_agent/settings.tcl

# Netlist and constraints
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file
apply_dont_use

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Slices in slice order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set slice_count [llength $slices]
if {$slice_count == 0} {
  error "no $slice_master instance in $design_name"
}
set slice_db_master [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice_db_master getWidth]]
set slice_height [microns [$slice_db_master getHeight]]

# Die and core
set die_width [expr {2 * $end_channel + $slice_count * $slice_width + ($slice_count - 1) * $slice_gap}]
set die_height [expr {$core_margin + $slice_height + $spine_height}]
set die_width [snap_up $die_width $site_width]
set die_height [snap_up $die_height $row_height]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]
apply_wire_settings $signal_layers $clock_layers

# Slice row, west to east in slice order
# Pins on M4, M5 and M6 all stay on their tracks where a macro origin lies on 0.192 um, the common
# pitch of the three layers.
set pin_pitch 0.192
set slice_bottom [snap_up $core_margin $pin_pitch]
set spine_bottom [expr {$slice_bottom + $slice_height}]
set slice_x $end_channel
foreach name $slices {
  place_macro -macro_name $name -location [list $slice_x $slice_bottom] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set slice_x [expr {$slice_x + $slice_width + $slice_gap}]
}

# Monitor keep-out: no cells, no wires below M8
set keepout_west [expr {$keepout_west_share * $die_width}]
set keepout_north [expr {$die_height - $keepout_north_offset}]
set keepout {}
foreach value [list $keepout_west [expr {$keepout_north - $keepout_size}] [expr {$keepout_west + $keepout_size}] $keepout_north] {
  lappend keepout [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}$keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}

# Rows split at the keep-out
# The tap step cuts rows only at macros, so rows that cross the keep-out are made anew on both sides.
# The rows end a margin away from it, so that wires turning round its corners find free tracks and
# the pins of the cells beside it can be reached.
set cell_margin [expr {round($keepout_cell_margin * $dbu)}]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set gap_x0 [expr {$keepout_x0 - $cell_margin}]
set gap_y0 [expr {$keepout_y0 - $cell_margin}]
set gap_x1 [expr {$keepout_x1 + $cell_margin}]
set gap_y1 [expr {$keepout_y1 + $cell_margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($gap_x0 - $row_x) / $spacing}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient $direction $west_sites $spacing
  set east_x [expr {$row_x + (($gap_x1 - $row_x + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {($row_end - $east_x) / $spacing}]
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient $direction $east_sites $spacing
}

# Payload macros
# One column west of the keep-out, north edge down, pins (left edge) towards the middle of the
# spine, where the result stage writes them and the completion queues read them. The channel
# between the column and the keep-out carries routes north and south.
set payload_top $core_top
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $payload_master} {
    continue
  }
  set payload_x [snap_down [expr {$keepout_west - $payload_channel - [microns [$master getWidth]]}] $pin_pitch]
  set payload_y [snap_down [expr {$payload_top - [microns [$master getHeight]]}] $pin_pitch]
  place_macro -macro_name [$inst getName] -location [list $payload_x $payload_y] -orientation R0
  $inst setPlacementStatus FIRM
  set payload_top [expr {$payload_y - $payload_gap}]
}

# Rows cut around the macros, end caps and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Peer pins, east edge beside the spine
# The pins take every second M4 and M6 track (Snoop-filter agent design review, R9). Peer 0 is
# northmost, each peer's snoop port above its response port, and the pins are spread evenly over
# the places.
set peer_ports {}
for {set peer 0} {$peer < $peer_count} {incr peer} {
  lappend peer_ports snp${peer}_valid
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend peer_ports "snp${peer}_data\[$bit\]"
  }
  lappend peer_ports snp${peer}_credit rsp${peer}_valid
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend peer_ports "rsp${peer}_data\[$bit\]"
  }
}
set spine_pins_bottom [expr {$spine_bottom + $edge_pin_margin}]
set peer_places {}
foreach layer_name $peer_pin_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set track 0
  foreach y [$grid getGridY] {
    set y [microns $y]
    if {$y > $spine_pins_bottom && $y < $core_top} {
      if {$track % $peer_track_step == 0} {
        lappend peer_places [list $y $layer_name]
      }
      incr track
    }
  }
}
set peer_places [lsort -real -decreasing -index 0 $peer_places]
set place_count [llength $peer_places]
set port_count [llength $peer_ports]
if {$port_count > $place_count} {
  error "$port_count peer pins for $place_count places on the east edge"
}
for {set index 0} {$index < $port_count} {incr index} {
  lassign [lindex $peer_places [expr {$index * $place_count / $port_count}]] y layer_name
  place_pin -pin_name [lindex $peer_ports $index] -layer $layer_name -location [list $die_width $y] -force_to_die_boundary
}
puts "Floorplan: $port_count peer pins on $place_count places of the east edge"

# Fabric and completion pins, west edge beside the spine
set west_ports [concat [get_ports {req*}] [get_ports {cpl*}]]
set_io_pin_constraint -pin_names $west_ports -region "left:$spine_pins_bottom-$core_top"

# Ring, clock, reset and test pins, north edge west of the keep-out
set north_ports [concat [get_ports {ring_*}] [get_ports {*_clk *_rst_n}] [get_ports {test_mode scan_en scan_in* scan_out*}]]
set_io_pin_constraint -pin_names $north_ports -region "top:$core_margin-[expr {$keepout_west - $edge_pin_margin}]"

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $edge_pin_margin -min_distance 2 -min_distance_in_tracks

# Summary
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $core_margin) * ($core_top - $core_margin)}]
puts [format "Floorplan: die %.3f x %.3f um from %d slices of %.3f x %.3f um" $die_width $die_height $slice_count $slice_width $slice_height]
puts [format "Floorplan: keep-out %.3f %.3f to %.3f %.3f um" {*}[lmap value $keepout {microns $value}]]
puts [format "Floorplan: cells and taps %.1f um2, macros %.1f um2, %.1f %% of the core outside the macros" \
  $cell_area $macro_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

write_db [file join $build_dir 2_floorplan.odb]
