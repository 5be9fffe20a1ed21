# Abstract LEF of the routed slice for the top: every layer blocked over the slice, the signal pins and the M6 supply straps as pins

set physical_only 1
source flow/common.tcl
source flow/sf_slice/settings.tcl
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers [file join $view_dir sf_slice.lef]
