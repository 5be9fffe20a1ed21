# Abstract and timing views of the slice, read after flow/common.tcl

read_lef $slice_lef
if {[info exists view_corner]} {
  set slice_libs [dict create SS $slice_lib_slow TT $slice_lib_typical FF $slice_lib_fast]
  read_liberty -corner [dict get $corner_names $view_corner] [dict get $slice_libs $view_corner]
} elseif {![info exists physical_only]} {
  read_liberty -corner slow $slice_lib_slow
  read_liberty -corner fast $slice_lib_fast
}
