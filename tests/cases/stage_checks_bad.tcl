# Damages a placed slice in memory and expects both stage checks to stop it
set physical_only 1
source flow/common.tcl
source flow/checks.tcl
read_db $::env(PLACED_DB)

# A supply pin taken off its net
set inst [lindex [[ord::get_db_block] getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}
set supply_caught [catch {check_supplies} supply_message]
puts "check_supplies: $supply_message"

# A macro pushed half outside the core
foreach macro [[ord::get_db_block] getInsts] {
  if {[[$macro getMaster] isBlock]} {
    $macro setPlacementStatus PLACED
    lassign [$macro getLocation] x y
    $macro setLocation [expr {$x - 100000}] $y
    break
  }
}
set macro_caught [catch {check_macros} macro_message]
puts "check_macros: $macro_message"

if {$supply_caught && $macro_caught} {
  puts "PASS: both checks stop the damaged database"
  exit 0
}
puts "FAIL: a check passed a damaged database"
exit 1
