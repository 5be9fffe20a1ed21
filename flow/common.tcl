# ASAP7 platform files, corners and layer settings for every level

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

# Threshold flavours read for linking; repair may use only those in repair_vt_list
set vt_list {R L SL}
set repair_vt_list {R L}

# Physical views
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir fakeram_256x64.lef]
read_lef [file join $lef_dir fakeregfile_32x46.lef]

# Corners
# A picture or a check of the layout alone sets physical_only and reads no Liberty. A session that
# writes a timing view sets view_corner (SS, TT or FF) and loads that corner alone.
if {![info exists physical_only]} {
  set corner_names {SS slow TT typical FF fast}
  if {[info exists view_corner]} {
    set corner_tags [list $view_corner]
  } else {
    set corner_tags {SS FF}
  }
  set corners {}
  foreach corner_tag $corner_tags {
    lappend corners [dict get $corner_names $corner_tag]
  }
  define_corners {*}$corners

  # The macros ship a typical view only, so every corner reads that view.
  foreach corner $corners corner_tag $corner_tags {
    foreach vt $vt_list {
      set vt_tag [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
      foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
        read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_${group}_${vt_tag}_${corner_tag}_nldm_${release}.lib.gz]
      }
      read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_SEQ_${vt_tag}_${corner_tag}_nldm_220123.lib]
    }
    read_liberty -corner $corner [file join $lib_dir fakeram_256x64.lib]
    read_liberty -corner $corner [file join $lib_dir fakeregfile_32x46.lib]
  }
  source [file join $platform_dir liberty_suppressions.tcl]
}

# Cell names and sites
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Plain flop to scan flop, by function and drive
# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must not use them.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Scan twin of a library cell name, or an empty string for a cell that is no flop
proc scan_twin_of {master_name} {
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> base vt]} {
    return ""
  }
  if {[dict exists $::scan_twins $base]} {
    return "[dict get $::scan_twins $base]_ASAP7_75t_$vt"
  }
  return ""
}

# Cells kept out of the layout's repairs
proc apply_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
  foreach vt $::vt_list {
    if {[lsearch $::repair_vt_list $vt] < 0} {
      set_dont_use "*_ASAP7_75t_$vt"
    }
  }
}

# Parasitics and wire models
proc apply_wire_settings {signal_layers clock_layers} {
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open a stage's database with its constraints
proc load_stage {database sdc_file} {
  read_db $database
  read_sdc $sdc_file
  apply_dont_use
  apply_wire_settings $::signal_layers $::clock_layers
}

# A setting that the environment may override
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
