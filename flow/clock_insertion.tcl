# core_clk insertion delay of one routed level at one corner, as the sign-off's timing sees it

set level $::env(LEVEL)
set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set sdc_file $::env(SDC_FILE)
set report_file $::env(REPORT_FILE)

set sta_file [file join $signoff_dir timing func $corner sta.tcl]
set odb_file [file join $signoff_dir layout final.odb]
set spef_file [file join $signoff_dir parasitics $corner.spef]
foreach file [list $sta_file $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    error "clock insertion: cannot read $file"
  }
}

# Libraries of the sign-off's func run at this corner
set stream [open $sta_file]
set sta_text [read $stream]
close $stream
if {![regexp {set ::so::libs (\[list [^\n]*\])} $sta_text -> libs_expression]} {
  error "clock insertion: no library list in $sta_file"
}
set libs [eval [string range $libs_expression 1 end-1]]
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}

# Layout and parasitics
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Register clock pins
# As the sign-off's mean arrival counts them: rising-edge registers, without macros, slices and
# clock gates.
set registers [dict create]
set register_cells [dict create]
set register_db_names [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set db_inst [sta::sta_to_db_inst $cell]
  if {[[$db_inst getMaster] isBlock]} {
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  dict set registers [get_full_name $pin] [get_property $pin arrival_max_rise]
  dict set register_cells [get_full_name $pin] [get_full_name $cell]
  dict set register_db_names [get_full_name $pin] [$db_inst getName]
}
if {[dict size $registers] == 0} {
  error "clock insertion: no core_clk register in $level"
}
set arrivals [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Tree walk from the port
# Buffers, inverters and the clock input of a clock gate pass the clock on; any other input ends it.
proc cell_kind {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  if {[regexp {^INV} $master_name]} {
    return inverter
  }
  if {[regexp {^ICG} $master_name]} {
    return gate
  }
  return sink
}

set tree_cells [dict create]
set sink_depth [dict create]
set queue [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set kind [cell_kind [$master getName]]
    if {$kind eq "sink" || [$master isBlock]} {
      dict set sink_depth [$inst getName] $depth
      continue
    }
    if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    dict set tree_cells [$inst getName] [list [$master getName] $kind]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend queue [list [$other getNet] [expr {$depth + 1}]]
      }
    }
  }
}

# Depth of every register
set depths {}
dict for {pin db_name} $register_db_names {
  if {![dict exists $sink_depth $db_name]} {
    error "clock insertion: the walk from core_clk does not reach $pin"
  }
  lappend depths [dict get $sink_depth $db_name]
}

# Tree cells by kind, master and flavour
set kinds [dict create buffer 0 inverter 0 gate 0]
set masters [dict create]
set flavours [dict create R 0 L 0 SL 0]
dict for {name row} $tree_cells {
  lassign $row master kind
  dict incr kinds $kind
  dict incr masters $master
  if {![regexp {_(R|L|SL)$} $master -> flavour]} {
    error "clock insertion: no threshold flavour in $master"
  }
  dict incr flavours $flavour
}

# Port registers
# Registers that take a core_clk data input or drive a data output. Clock, reset, test and ring
# ports are left out.
set port_cells [dict create]
foreach port [get_ports -filter "direction == input"] {
  if {[regexp {^(core_clk|ring_clk|scan_en|test_mode|core_rst_n|ring_rst_n|ring_)} [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs timing] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[regexp {^ring_} [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs timing] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_count 0
set farthest ""
set farthest_distance -1
dict for {pin arrival} $registers {
  if {![dict exists $port_cells [dict get $register_cells $pin]]} {
    continue
  }
  incr port_count
  set distance [expr {abs($arrival - $mean)}]
  if {$distance > $farthest_distance} {
    set farthest $pin
    set farthest_distance $distance
  }
}
if {$port_count == 0} {
  error "clock insertion: no port register in $level"
}

# Report
set lines [list "# flow/clock_insertion.tcl, $level at $corner from $signoff_dir (ps)"]
lappend lines "level $level" "corner $corner"
lappend lines [format "register_count %d" [llength $arrivals]]
lappend lines [format "register_arrival_min %.1f" [tcl::mathfunc::min {*}$arrivals]]
lappend lines [format "register_arrival_mean %.1f" $mean]
lappend lines [format "register_arrival_max %.1f" [tcl::mathfunc::max {*}$arrivals]]
if {$level eq "sf_agent"} {
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend lines [format "slice_pin_arrival %s %.1f" $instance [get_property [get_pins $instance/core_clk] arrival_max_rise]]
  }
}
lappend lines [format "depth_min %d" [tcl::mathfunc::min {*}$depths]]
lappend lines [format "depth_mean %.2f" [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}]]
lappend lines [format "depth_max %d" [tcl::mathfunc::max {*}$depths]]
lappend lines "tree_cells [dict size $tree_cells]"
dict for {kind count} $kinds {
  lappend lines "tree_$kind $count"
}
dict for {flavour count} $flavours {
  lappend lines "tree_flavour $flavour $count"
}
foreach master [lsort [dict keys $masters]] {
  lappend lines "tree_master $master [dict get $masters $master]"
}
lappend lines "port_register_count $port_count"
lappend lines [format "port_register_farthest %s %.1f" $farthest $farthest_distance]

set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
