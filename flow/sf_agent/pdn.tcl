# Top power grid. M1 and M2 rails with M5 and M6 straps supply the spine's cells, M7 straps cross the
# whole die and land on the slices' M6 supply pins, and an M8 and M9 mesh above them carries the
# current from the bumps. No supply wire below M8 crosses the monitor keep-out, whose obstructions
# the grid respects.

source flow/common.tcl
source flow/sf_agent/settings.tcl
load_stage [file join $build_dir 2_floorplan.odb] $sdc_file

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid and mesh
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $mesh_strap_pitch -offset $mesh_strap_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $mesh_strap_pitch -offset $mesh_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Cuts between M6 and M7 at 78 nm and between M8 and M9 at 114 nm, because the default via arrays
# break the deck's cut spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices, from the M7 straps to their M6 supply pins
define_pdn_grid -macro -name slices -cells $slice_master -halo $macro_halo -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Payload macros, M4 supply stripes under M5 straps of their own and two M7 pairs up to M8
# The macro grid sets its straps inside the outline, where a strap of the standard cell grid could
# end on a stripe's tip and get no via. It has no halo, so that the cell grid's straps still reach
# the rails of the rows beside the macro. It adds no M6 straps: those would replace the cell grid's
# M6 straps over the macro and end at its edges, short of the M7 straps beside it.
define_pdn_grid -macro -name payload -cells $payload_master -halo 0 -starts_with POWER
add_pdn_stripe -grid payload -layer M5 -width $payload_m5_strap_width -spacing $payload_m5_strap_spacing -pitch $payload_m5_strap_pitch -offset $payload_m5_strap_offset
add_pdn_stripe -grid payload -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $payload_m7_strap_pitch -offset $payload_m7_strap_offset
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid payload -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bump feed points
# Each bump stands between the two M9 straps of its net nearest to its place in the bump grid and
# feeds both, at the pad's centre and edges. The list gives IR analysis its sources, one line each:
# net, layer, x and y in microns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set source_file [open [file join $build_dir 3_pdn_sources.txt] w]
foreach net_name {VDD VSS} first [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set strap_centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set strap_centres [lsort -real -unique $strap_centres]
  set source_count 0
  for {set bump_x $first} {$bump_x < $die_right} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    set pair {}
    for {set index 1} {$index < [llength $strap_centres]} {incr index} {
      if {[lindex $strap_centres $index] > $bump_x} {
        set pair [lrange $strap_centres [expr {$index - 1}] $index]
        break
      }
    }
    if {$pair eq "" || [lindex $pair 1] - [lindex $pair 0] > $bump_pad} {
      continue
    }
    for {set bump_y $first} {$bump_y < $die_top} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach centre $pair {
        foreach offset [list [expr {-$bump_pad / 2}] 0.0 [expr {$bump_pad / 2}]] {
          puts $source_file [format "%s M9 %.3f %.3f" $net_name $centre [expr {$bump_y + $offset}]]
          incr source_count
        }
      }
    }
  }
  if {$source_count == 0} {
    error "no pair of M9 straps of $net_name fits under a bump"
  }
  puts "Power grid: $source_count feed points for $net_name"
}
close $source_file

write_db [file join $build_dir 3_pdn.odb]
