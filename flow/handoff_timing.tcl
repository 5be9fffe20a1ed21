# Timing of one hand-off level, mode and corner from the hand-off files and the kit alone

set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set sdc_file $::env(SDC_FILE)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

# Kit views at the corner
# The macros ship a typical view only, which every corner reads.
set lef_dir [file join $platform_dir lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir fakeram_256x64.lef]
read_lef [file join $lef_dir fakeregfile_32x46.lef]
set lib_dir [file join $platform_dir lib NLDM]

# Clock gates
# The kit's ICG views put a condition on the fall arc from CLK to GCLK, and where scan_en holds a gate
# open the timer takes that condition to disable the arc's default, so no clock reaches the gated
# registers in shift mode. Like sign-off, we read copies of the flop libraries without that condition.
set mended_dir [file rootname $::env(REPORT_FILE)].liberty
file mkdir $mended_dir
proc mended_flop_library {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy [file join $::mended_dir [file tail $file]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
    read_liberty [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz]
  }
  read_liberty [mended_flop_library [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
}
read_liberty [file join $lib_dir fakeram_256x64.lib]
read_liberty [file join $lib_dir fakeregfile_32x46.lib]

# Slices by their hand-off views
if {$level eq "sf_agent"} {
  read_lef [file join $handoff_dir sf_slice sf_slice.lef]
  read_liberty [file join $handoff_dir sf_slice sf_slice_$corner.lib]
}

# Netlist, constraints and parasitics
read_verilog [file join $handoff_dir $level $level.v]
link_design $level
read_sdc $sdc_file
read_spef [file join $handoff_dir $level $level.spef]
report_parasitic_annotation

# Checks that sign-off counts besides setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack and each endpoint's worst path, in ns
set report [open $::env(REPORT_FILE) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    puts $report [join [list slack $side [$end check_role] [$pin is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
  }
  puts $report [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
