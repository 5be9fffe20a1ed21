# Parasitics of a routed level for hand-off, extracted from its final DEF as sign-off extracts them

set physical_only 1
source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
read_def [file join $build_dir final.def]

# Via resistance
# The technology LEF gives the cuts no resistance, so they take the kit's values from setRC.tcl,
# which states them in kilohms for the estimator; the database holds ohms.
set rc_file [open [file join $platform_dir setRC.tcl]]
set rc_text [read $rc_file]
close $rc_file
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  puts "Via $layer: [expr {$kilohms * 1000.0}] ohm"
}

# One set of extraction rules
# ASAP7 has no corner rules, so this one extraction stands for SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(SPEF_FILE)
