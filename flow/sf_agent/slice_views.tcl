# Abstract and timing views of the slice, read after flow/common.tcl

read_lef $slice_lef
if {![info exists physical_only]} {
  read_liberty -corner slow $slice_lib_slow
  read_liberty -corner fast $slice_lib_fast
}
