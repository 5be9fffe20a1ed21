# Hand-off SDC of one level, mode and corner, with every port budget resolved to plain numbers

set level $::env(LEVEL)
set mode $::env(MODE)
set view_corner $::env(CORNER)
set sdc_source [file normalize $::env(SDC_SOURCE)]
set signoff_sdc [file normalize $::env(SIGNOFF_SDC)]
set spef_file $::env(SPEF_FILE)
set out_file $::env(OUT_FILE)
set generator flow/handoff_sdc.tcl
source flow/common.tcl
source flow/$level/settings.tcl

# Constraints as recorded commands
# The SDC runs in a child interpreter in which every constraint is recorded with its SDC line instead
# of being applied. An object query returns its own command as text, and at_mean_arrival marks the
# port delays that count from the mean clock arrival. Sign-off's file that defines it is not read.
set recorder [interp create]
$recorder eval [list set sdc_source $sdc_source]
$recorder eval [list set signoff_sdc $signoff_sdc]
$recorder eval {
  set commands {}
  set queries {}

  proc sdc_line {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict exists $frame file] && [dict get $frame file] eq $::sdc_source} {
        return [dict get $frame line]
      }
    }
    return 0
  }

  proc unknown {name args} {
    lappend ::commands [list [sdc_line] $name $args]
    return ""
  }

  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers} {
    proc $query {args} [format {
      set text "\[[join [concat %s [lmap word $args { list $word }]]]\]"
      dict set ::queries $text 1
      return $text
    } $query]
  }

  proc at_mean_arrival {clock} {
    return [list -clock $clock -mean_arrival $clock]
  }

  proc mean_clock_arrival {args} {
    error "mean_clock_arrival has no plain SDC form; give the port delay with at_mean_arrival"
  }

  rename source tcl_source
  proc source {file} {
    if {[file normalize $file] ne $::signoff_sdc} {
      uplevel #0 [list tcl_source $file]
    }
  }
}
$recorder eval [list source $sdc_source]
set commands [$recorder eval {set commands}]
set queries [$recorder eval {set queries}]
interp delete $recorder

# A recorded argument as SDC text: a query as its command, anything else quoted
proc sdc_word {word} {
  if {[dict exists $::queries $word]} {
    return $word
  }
  return [list $word]
}

# Port delay that counts from the mean arrival: clock, options, value and objects
proc budget_parts {arguments} {
  set clock ""
  set options {}
  set value ""
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-mean_arrival"} {
      set clock [lindex $arguments [incr index]]
    } elseif {$word in {-clock -reference_pin}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend objects $word
    }
  }
  return [list $clock $options $value $objects]
}

# Constraints applied as they stand, the budgets counted from the clock edge
read_db [file join $build_dir 8_final.odb]
foreach command $commands {
  lassign $command line name arguments
  lassign [budget_parts $arguments] clock options value objects
  if {$clock ne ""} {
    set arguments [concat $options [list $value] $objects]
  }
  uplevel #0 [join [concat [list $name] [lmap word $arguments { sdc_word $word }]]]
}

# Parasitics after the loads, so that the loads reach the reduced nets
read_spef $spef_file
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers
# As sign-off's SDC procedures measure it: the rising-edge registers of the clock, macros and
# slices left out, each at the midpoint of its early and late arrival. Clock gates are not registers
# to the timer, and the design has no clock dividers.
set budget_clocks {}
foreach command $commands {
  lassign [budget_parts [lindex $command 2]] clock
  if {$clock ne "" && $clock ni $budget_clocks} {
    lappend budget_clocks $clock
  }
}
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set arrival [dict create]
foreach clock $budget_clocks {
  set early_sum 0.0
  set late_sum 0.0
  set registers {}
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    lappend registers [list [get_full_name $pin] $early $late]
  }
  set count [llength $registers]
  if {$count == 0} {
    error "$clock reaches no register"
  }
  set mean [expr {($early_sum + $late_sum) / (2.0 * $count)}]

  # Reference register
  # The budgets count from one register whose midpoint is nearest the mean, with its own early and
  # late arrival, as sign-off's timer counts them. Registers differ in their spread between early
  # and late by up to 20 ps at the top, so the means of the early and late arrivals would not do.
  set reference ""
  set reference_distance 0.0
  foreach register $registers {
    lassign $register name early late
    set distance [expr {abs(($early + $late) / 2.0 - $mean)}]
    if {$reference eq "" || $distance < $reference_distance} {
      set reference $register
      set reference_distance $distance
    }
  }
  lassign $reference name early late
  dict set arrival $clock early $early
  dict set arrival $clock late $late
  dict set arrival $clock mean $mean
  dict set arrival $clock registers $count
  dict set arrival $clock reference $name
  puts [format "Mean arrival of %s at %s is %.3f ps over %d registers; %s is nearest it (early %.3f, late %.3f)" \
    $clock $view_corner $mean $count $name $early $late]
}

# Folded port delay
# An input's delay adds the arrival and an output's subtracts it. Like sign-off's timer on the clock
# of its reference register, -max takes the late arrival and -min the early one.
proc folded_delay {name options value clock} {
  set edge [expr {"-min" in $options ? "early" : "late"}]
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  return [format %.3f [expr {$value + $sign * [dict get $::arrival $clock $edge]}]]
}

# Ports whose delays take the arrival: direction, clock, the query that names them and their names
set folded_ports {}
foreach command $commands {
  lassign $command line name arguments
  lassign [budget_parts $arguments] clock options value objects
  if {$clock eq "" || [llength $objects] != 1} {
    continue
  }
  set direction [expr {$name eq "set_input_delay" ? "input" : "output"}]
  set entry [list $direction $clock [lindex $objects 0]]
  if {$entry ni [lmap folded $folded_ports { lrange $folded 0 2 }]} {
    set names [lmap port [uplevel #0 [list subst [lindex $objects 0]]] { get_full_name $port }]
    lappend folded_ports [concat $entry [list $names]]
  }
}

# Groups of a -from or -to list of ports by the clock whose arrival their delays take
# Each group is a clock, or an empty string for ports without such a delay, and a query.
proc port_groups {query direction} {
  if {![regexp {^\[(get_ports|all_inputs|all_outputs)[ \]]} $query]} {
    return [list [list "" $query]]
  }
  set ports [lmap port [uplevel #0 [list subst $query]] { get_full_name $port }]
  set groups {}
  set covered {}
  foreach folded $::folded_ports {
    lassign $folded folded_direction clock folded_query names
    if {$folded_direction ne $direction} {
      continue
    }
    set inside {}
    foreach name $names {
      if {$name in $ports} {
        lappend inside $name
      }
    }
    if {[llength $inside] == [llength $names]} {
      lappend groups [list $clock $folded_query]
    } elseif {[llength $inside]} {
      lappend groups [list $clock [port_query $inside]]
    }
    lappend covered {*}$inside
  }
  if {![llength $groups]} {
    return [list [list "" $query]]
  }
  set rest {}
  foreach name $ports {
    if {$name ni $covered} {
      lappend rest $name
    }
  }
  if {[llength $rest]} {
    lappend groups [list "" [port_query $rest]]
  }
  return $groups
}

# Query of ports by name
proc port_query {names} {
  set query "\[get_ports [list $names]\]"
  dict set ::queries $query 1
  return $query
}

# Path delay exception that ignores clock latency
# Sign-off's timer leaves the reference register's arrival out of such a path, so the bound moves by
# the arrival that the delays of its ports now hold: split by that clock, it gains the arrival at its
# -from ports and loses it at its -to ports, late for set_max_delay and early for set_min_delay.
# Ends given as clocks are kept, so a port path under such an exception would show as a difference
# in the hand-off timing check.
proc latency_free_exception {name arguments} {
  set value ""
  set options {}
  set ends [dict create -from {{"" ""}} -to {{"" ""}}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to}} {
      set direction [expr {$word eq "-from" ? "input" : "output"}]
      dict set ends $word [port_groups [lindex $arguments [incr index]] $direction]
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      lappend options $word
    }
  }
  set edge [expr {$name eq "set_max_delay" ? "late" : "early"}]
  set lines {}
  foreach from [dict get $ends -from] {
    foreach to [dict get $ends -to] {
      set bound $value
      set words $options
      foreach {side group sign} [list -from $from 1 -to $to -1] {
        lassign $group clock query
        if {$clock ne ""} {
          set bound [format %.3f [expr {$bound + $sign * [dict get $::arrival $clock $edge]}]]
        }
        if {$query ne ""} {
          lappend words $side $query
        }
      }
      lappend lines [join [concat [list $name $bound] [lmap word $words { sdc_word $word }]]]
    }
  }
  return $lines
}

# Comments of the source above a line: the labels and reasons next to each constraint
set sdc_file_handle [open $sdc_source]
set sdc_lines [split [read $sdc_file_handle] \n]
close $sdc_file_handle
proc comment_above {line} {
  set comment {}
  set conditional 0
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [lindex $::sdc_lines $index]
    if {[regexp {^\s*#} $text]} {
      set comment [linsert $comment 0 [string trim $text]]
    } elseif {[llength $comment]} {
      break
    } elseif {[regexp {^\s*if\s} $text]} {
      set conditional 1
    } elseif {![regexp {^\s*(set|lappend|for|foreach|incr)\s|^\s*\}\s*$} $text]} {
      break
    }
  }
  # Above a condition that the hand-off drops, only the label applies.
  if {$conditional} {
    set comment [lrange $comment 0 0]
  }
  return [list [expr {$index + 2}] $comment]
}

# Hand-off SDC
set out [open $out_file w]
set source_name [string map [list [pwd]/ {}] $sdc_source]
puts $out "# Generated by $generator from $source_name for the routed $level at $view_corner (ps, fF). Do not edit."
puts $out "# Port delays count from the clock's edge at its port. Each is the specification's budget, which counts from the mean clock"
puts $out "# arrival at the registers, plus that arrival at this corner for an input or less it for an output. The arrival is that of"
puts $out "# the register nearest the mean, taken late for -max and early for -min, as sign-off's timer takes it."
dict for {clock values} $arrival {
  puts $out [format "# Mean arrival of %s at %s is %.3f ps over %d registers; %s is nearest it (early %.3f ps, late %.3f ps)." \
    $clock $view_corner [dict get $values mean] [dict get $values registers] [dict get $values reference] \
    [dict get $values early] [dict get $values late]]
}
set written {}
foreach command $commands {
  lassign $command line name arguments
  lassign [comment_above $line] first comment
  if {[llength $comment] && $first ni $written} {
    lappend written $first
    puts $out ""
    puts $out [join $comment \n]
  }
  if {$name in {set_max_delay set_min_delay} && "-ignore_clock_latency" in $arguments} {
    puts $out [join [latency_free_exception $name $arguments] \n]
    continue
  }
  lassign [budget_parts $arguments] clock options value objects
  if {$clock eq ""} {
    puts $out [join [concat [list $name] [lmap word $arguments { sdc_word $word }]]]
    continue
  }
  if {"-min" ni $options && "-max" ni $options} {
    set sides {-max -min}
  } else {
    set sides {{}}
  }
  foreach side $sides {
    set side_options [concat $options $side]
    set delay [folded_delay $name $side_options $value $clock]
    puts $out [join [concat [list $name] [lmap word $side_options { sdc_word $word }] $delay [lmap word $objects { sdc_word $word }]]]
  }
}
puts $out ""
puts $out "# Clocks through the routed tree"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "Wrote $out_file"
