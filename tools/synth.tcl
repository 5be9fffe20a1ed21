# Synthesis of one level with gatesyn, at the slow corner of ASAP7.
# The words after the script name give the top module, the output folder, the functional SDC, the macro views,
# the modules kept as black boxes, the reset inputs and the sources. The script writes 1_synth.v, the SDC copy that later stages
# read, the equivalence stages and the reports of cells and slack into the output folder.

set options [dict create {*}$argv]
set top [dict get $options -top]
set out [dict get $options -out]
set sdc [dict get $options -sdc]
set macro_libs [dict get $options -macros]
set black_boxes [dict get $options -blackboxes]
set resets [dict get $options -resets]
set sources [dict get $options -sources]
file mkdir $out

# Standard cells
# RVT and LVT at the slow corner. The first library sets the units (ps, fF), so the macros come last.
set cell_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $cell_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $cell_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macro views
foreach lib $macro_libs {
    read_liberty $lib
}

# Cells kept out of the netlist
# Every flop must have a scan twin for the scan step: DFFHQx4 and DFFLQx4 have none, and latches none either.
# Scan flops come in with the scan step, and clock gates only where the RTL instantiates them.
# The platform bars the weakest sizes. No register has an asynchronous clear, so the set/reset flop,
# which has no scan twin, is barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Registers as written
# The register check of sign-off pairs registers by name with the RTL, so none may be dropped, joined
# or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Margin for layout
# Synthesis trades every spare picosecond for area, so its paths are lengthened by 5% beyond the SDC's
# derates to leave placement some room.
set_layout_estimate -figures {derate 0.05}

# Design
set_thread_count 4
set_reset_inputs $resets
foreach box $black_boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages
write_netlist $out/1_synth.v
file copy -force $sdc $out/1_synth.sdc

# Reports
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_stat.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt

# Cells by kind
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 ties 0 logic 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $cell is_macro] || $master in $black_boxes} {
        set kind macros
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        set kind flops
    } elseif {[regexp {^ICG} $master]} {
        set kind clock_gates
    } elseif {[get_property $library_cell is_buffer]} {
        set kind buffers
    } elseif {[get_property $library_cell is_inverter]} {
        set kind inverters
    } elseif {[regexp {^TIE} $master]} {
        set kind ties
    } else {
        set kind logic
    }
    dict incr counts $kind
}
set summary [open $out/synth_cells.txt w]
set total 0
dict for {kind count} $counts {
    puts $summary [format "%-10s %7d" $kind $count]
    incr total $count
}
puts $summary [format "%-10s %7d" total $total]
close $summary
