# Reset pins in functional mode: every timing path from core_rst_n or ring_rst_n must end at the data
# input of a reset synchronizer's first stage. A path to any other register or to an output means that
# the raw pin acts on the logic ahead of its synchronizer, where its timing against the clock is unknown.

set netlist $::env(RESET_NETLIST)
set sdc_file $::env(RESET_SDC)
set top_module $::env(RESET_TOP)
set block_lefs [expr {[info exists ::env(RESET_BLOCK_LEFS)] ? $::env(RESET_BLOCK_LEFS) : ""}]
set block_libs [expr {[info exists ::env(RESET_BLOCK_LIBS)] ? $::env(RESET_BLOCK_LIBS) : ""}]
set view_corner SS

# Inputs
foreach file [concat [list $netlist $sdc_file] $block_lefs $block_libs] {
  if {![file readable $file]} {
    error "reset paths: cannot read $file"
  }
}

# Cells, netlist and functional constraints
source flow/common.tcl
foreach block_lef $block_lefs {
  read_lef $block_lef
}
foreach block_lib $block_libs {
  read_liberty $block_lib
}
read_verilog $netlist
link_design $top_module
read_sdc $sdc_file

# Arcs that case analysis turns off, such as the test bypass of a synchronizer in this mode. A path
# that stops at the input of such an arc goes no further.
with_output_to_variable disabled_report {
  report_disabled_edges
}
set blocked_pins [dict create]
foreach line [split $disabled_report "\n"] {
  if {[llength $line] >= 4 && [lindex $line 3] eq "constant"} {
    dict set blocked_pins "[lindex $line 0]/[lindex $line 1]" 1
  }
}

# Register instances
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Endpoints reached from each reset pin
set first_stage_pattern {*first_stage*}
set failures 0
foreach port_name {core_rst_n ring_rst_n} {
  set port [get_ports -quiet $port_name]
  if {[llength $port] != 1} {
    error "reset paths: no port $port_name in $top_module"
  }
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "FAIL: $port_name reaches no register, so its synchronizer is missing or untimed"
    incr failures
    continue
  }
  set synchronizers 0
  set blocked 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set instance [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    if {[dict exists $registers $instance] && [string match $first_stage_pattern $endpoint] && [string match */D $endpoint]} {
      incr synchronizers
    } elseif {![dict exists $registers $instance] && [dict exists $blocked_pins $endpoint]} {
      incr blocked
    } else {
      incr failures
      if {$failures <= 20} {
        puts "FAIL: $port_name reaches $endpoint"
      }
    }
  }
  puts "reset paths: $port_name reaches [llength $paths] endpoints, $synchronizers first synchronizer stages\
    and $blocked inputs whose arcs the mode turns off"
  if {$synchronizers == 0} {
    puts "FAIL: $port_name reaches no first synchronizer stage"
    incr failures
  }
}

if {$failures > 0} {
  puts "RESET PATHS FAIL: $failures endpoints reached by a raw reset pin"
  exit 1
}
puts "RESET PATHS PASS: the raw reset pins reach only the first stages of their synchronizers"
