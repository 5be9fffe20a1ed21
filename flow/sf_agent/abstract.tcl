# Abstract LEF of the routed top for chip integration: every layer blocked over the die, the signal pins and the supply pins

set physical_only 1
source flow/common.tcl
source flow/sf_agent/settings.tcl
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_db [file join $build_dir 8_final.odb]
write_abstract_lef -bloat_occupied_layers [file join $view_dir sf_agent.lef]
