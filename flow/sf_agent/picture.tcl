# Picture of the top from a DEF, for the documents

set physical_only 1
source flow/common.tcl
source flow/sf_agent/settings.tcl

set def_file [setting_from_env PICTURE_DEF [file join $build_dir 5_3_place.def]]
set image_file [setting_from_env PICTURE_FILE [file join $build_dir sf_agent_placed.png]]
read_def $def_file

# Cells, macros and the keep-out; supply and signal wires would hide the cells
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  [file normalize $image_file]
