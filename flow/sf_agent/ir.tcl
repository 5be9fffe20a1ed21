# Static IR drop estimate of the placed top, fed at the bump points that the grid stage lists.
# Cell power comes from the slow corner at the default activity, and each slice counts with a fixed
# estimate until its own power run exists, so the figures are estimates and no sign-off.

source flow/common.tcl
source flow/sf_agent/settings.tcl
load_stage [file join $build_dir 5_3_place.odb] $sdc_file
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021); these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro and slice power
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $slice_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_power_estimate
  } elseif {$master_name eq $payload_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $payload_power
  }
}

# Feed points, a square of the strap width at each
set supply_volts [dict create VDD $supply_voltage VSS 0.0]
set source_files [dict create]
foreach net_name {VDD VSS} {
  dict set source_files $net_name [file join $build_dir 5_3_ir_$net_name.vsrc]
  set channel [open [dict get $source_files $net_name] w]
  set source_list [open [file join $build_dir 3_pdn_sources.txt]]
  while {[gets $source_list line] >= 0} {
    lassign $line source_net layer_name x y
    if {$source_net eq $net_name} {
      puts $channel "$x, $y, $mesh_strap_width, [dict get $supply_volts $net_name]"
    }
  }
  close $source_list
  close $channel
}

# Drop per rail
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner slow
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow -vsrc [dict get $source_files $net_name] \
    -voltage_file [file join $build_dir reports 5_3_ir_$net_name.csv]
}
