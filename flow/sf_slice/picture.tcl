# Picture of the placed slice from its DEF, for the README

set physical_only 1
source flow/common.tcl
source flow/sf_slice/settings.tcl

set def_file [setting_from_env PICTURE_DEF [file join $build_dir 5_3_place.def]]
set image_file [setting_from_env PICTURE_FILE [file join $build_dir sf_slice_placed.png]]

read_def $def_file

# Cells, macros and the M5 and M6 straps, without signal wires and rails
save_image -width 800 -display_option {Nets/Signal false} -display_option {Layers/M1 false} -display_option {Layers/M2 false} $image_file
