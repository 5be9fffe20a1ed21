# Scan replacement: every plain flop of the floorplanned netlist becomes its scan twin, with its scan enable on the scan enable port.
# The router has no scan commands, so the swap is done on the database; chains are stitched after the first global placement.
# A flop without a scan twin stops the stage, because it would be left off every chain.

source flow/common.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
load_stage [file join $build_dir 3_pdn.odb] $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# Swap
# The scan twin has two more pins, so each flop is rebuilt under its own name with the same connections.
set swapped 0
set already 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin_of $master_name]
  if {$twin eq ""} {
    if {[regexp {^SDF[HL]x\d_} $master_name]} {
      incr already
    } elseif {[regexp {^DFF} $master_name]} {
      error "flop $name ($master_name) has no scan twin"
    }
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops replaced, $already already scan flops"

write_db [file join $build_dir 4_scan.odb]
