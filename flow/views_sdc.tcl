source flow/lib.tcl

# the mode is read at SS alone, as sign-off reads it, so that the reference pins below are
# the ones that sign-off's SS session takes.
define_corners slow
foreach file [yerres::env SLOW_LIB_FILES] {
  read_liberty -corner slow $file
}
set database [yerres::env VIEWS_DB]
set spef [yerres::env VIEWS_SPEF]
foreach file [list $database $spef] {
  if { ![file exists $file] } {
    error "views: $file is missing"
  }
}
read_db $database
read_spef -corner slow $spef
set ::clock_tree_built 1

namespace eval views {
  variable records {}
  variable texts [dict create]
  variable chunk {}
  variable sources {}
  variable propagated 0
}

# constraint commands are recorded with their arguments as evaluated
set views::recorded {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_gating_check set_case_analysis set_timing_derate
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_sense group_path set_data_check set_max_time_borrow
  set_ideal_network set_operating_conditions set_wire_load_model set_units
  delete_generated_clock unset_case_analysis
}
# object queries, kept as written when they take plain patterns only
set views::queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
}

proc views::position {} {
  variable chunk
  set frame [info frame -2]
  lassign $chunk file first
  if { $file == "" || ![dict exists $frame line] } {
    error "views: a constraint outside the mode's files"
  }
  return [list $file [expr { $first + [dict get $frame line] - 1 }]]
}

foreach command $views::recorded {
  rename ::$command ::views::real_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set result [uplevel 1 [linsert $args 0 ::views::real_COMMAND]]
    if { [info level] == 1 } {
      lappend ::views::records [list command [views::position] [list COMMAND {*}$args]]
    }
    return $result
  }]
}

foreach command $views::queries {
  rename ::$command ::views::real_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set result [uplevel 1 [linsert $args 0 ::views::real_COMMAND]]
    if { [string match -* [lindex $args 0]] || [llength $args] > 1 } {
      set text ""
    } elseif { [llength $args] == 0 } {
      set text {[COMMAND]}
    } else {
      set text "\[COMMAND [list [join [lindex $args 0]]]\]"
    }
    if { $text != "" && [llength $result] > 0 } {
      dict set ::views::texts $result $text
    }
    return $result
  }]
}

# budgets: the clock's mean register arrival and the pin that at_mean_arrival picks. The
# sign-off library defines at_mean_arrival when the mode sources it, so the wrapper is put
# in place after each such source.
proc views::wrap_budget {} {
  if { [info commands ::at_mean_arrival] == "" || [info commands ::views::real_at_mean_arrival] != "" } {
    return
  }
  rename ::at_mean_arrival ::views::real_at_mean_arrival
  proc ::at_mean_arrival { clock } {
    set words [views::real_at_mean_arrival $clock]
    if { [info level] == 1 } {
      lassign [::clock_arrival::measure $clock] name pins means
      set reference [dict get $words -reference_pin]
      set latency [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $name]
      lappend ::views::records [list budget [views::position] \
        [list $name [dict size $pins] [lindex [dict values $means] 0] [lindex [dict values $latency] 0]]]
    }
    return $words
  }
}

# the mode's own files are read chunk by chunk, so that each record knows its line.
# The sign-off library is sourced as it is.
proc views::read_file { file } {
  variable chunk
  variable sources
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  dict set sources $file $lines
  set text ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if { $text == "" } {
      set first $number
    }
    append text $line "\n"
    if { [info complete $text] } {
      set outer $chunk
      set chunk [list $file $first]
      uplevel #0 $text
      set chunk $outer
      set text ""
    }
  }
  if { [string trim $text] != "" } {
    error "views: $file ends inside a command"
  }
}

rename ::source ::views::real_source
proc ::source { args } {
  set file [lindex $args end]
  if { [string match constraints/* $file] } {
    views::read_file $file
  } else {
    uplevel 1 [linsert $args 0 ::views::real_source]
    views::wrap_budget
  }
}

set mode [yerres::env VIEWS_MODE]
views::read_file constraints/$mode.sdc

rename ::source ""
rename ::views::real_source ::source
foreach command [concat $views::recorded $views::queries] {
  rename ::$command ""
  rename ::views::real_$command ::$command
}
if { [info commands ::views::real_at_mean_arrival] == "" } {
  error "views: constraints/$mode.sdc takes no budget from at_mean_arrival"
}
rename ::at_mean_arrival ""
rename ::views::real_at_mean_arrival ::at_mean_arrival

# constraints as the timer holds them, for the check of the written file
write_sdc -no_timestamp [yerres::env VIEWS_SDC_REFERENCE]

# writing
proc views::number { word } {
  if { [string is double -strict $word] && [regexp {[.eE]} $word] } {
    set word [format %.6g $word]
  }
  return $word
}

# port bits are written as whole buses where every bit is in the list
proc views::port_names { ports } {
  set bits [dict create]
  set order {}
  foreach port $ports {
    set name [get_full_name $port]
    if { [regexp {^(.*)\[(\d+)\]$} $name -> bus index] } {
      if { ![dict exists $bits $bus] } {
        lappend order $bus
      }
      dict lappend bits $bus $name
    } else {
      lappend order $name
    }
  }
  set names {}
  foreach name $order {
    if { ![dict exists $bits $name] } {
      lappend names $name
      continue
    }
    set given [lsort -unique [dict get $bits $name]]
    set all [lsort -unique [lmap port [get_ports -quiet $name\[*\]] { get_full_name $port }]]
    if { $given == $all } {
      lappend names "$name\[*\]"
    } else {
      lappend names {*}$given
    }
  }
  return $names
}

proc views::objects { word } {
  variable texts
  if { [dict exists $texts $word] } {
    return [dict get $texts $word]
  }
  set kinds {}
  foreach item $word {
    if { ![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind] } {
      return ""
    }
    lappend kinds $kind
  }
  set kinds [lsort -unique $kinds]
  if { [llength $kinds] != 1 } {
    return ""
  }
  switch $kinds {
    Port { return "\[get_ports [list [join [views::port_names $word]]]\]" }
    Pin { set query get_pins }
    Instance { set query get_cells }
    Net { set query get_nets }
    Clock { return "\[get_clocks [list [join [lmap item $word { get_name $item }]]]\]" }
    LibertyCell { set query get_lib_cells }
    default { error "views: no query for $kinds objects" }
  }
  return "\[$query [list [join [lmap item $word { get_full_name $item }]]]\]"
}

proc views::command_text { words } {
  set text [lindex $words 0]
  foreach word [lrange $words 1 end] {
    set objects [views::objects $word]
    if { $objects != "" } {
      append text " $objects"
    } else {
      append text " [list [views::number $word]]"
    }
  }
  return $text
}

proc views::ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

set source_name constraints/$mode.sdc
set run_name [yerres::env VIEWS_NAME]
set lines [list "# generated by flow/views_sdc.tcl from $source_name on the routed database of run $run_name; do not edit"]
set emitted [dict create]
set paragraph {}
foreach record $views::records {
  lassign $record kind where content
  lassign $where file line
  set text [dict get $views::sources $file]

  if { $kind == "budget" && !$views::propagated } {
    set views::propagated 1
    lappend lines "" "# clocks after the tree" "set_propagated_clock \[all_clocks\]"
    set paragraph {}
  }

  # the paragraph around the line, and its comments above the line
  set start $line
  while { $start > 1 && [string trim [lindex $text [expr { $start - 2 }]]] != "" } {
    incr start -1
  }
  if { [list $file $start] != $paragraph } {
    if { [lindex $lines end] != "" } {
      lappend lines ""
    }
    set paragraph [list $file $start]
  }
  for { set number $start } { $number < $line } { incr number } {
    set comment [string trim [lindex $text [expr { $number - 1 }]]]
    if { [string index $comment 0] == "#" && ![dict exists $emitted $file,$number] } {
      dict set emitted $file,$number 1
      lappend lines $comment
    }
  }

  if { $kind == "command" } {
    lappend lines [views::command_text $content]
    continue
  }
  lassign $content clock registers mean latency
  lappend lines "# $clock budgets count from the mean arrival at its $registers register clock pins, [views::ps $mean] ps at SS"
  lappend lines "# on run $run_name. The reference pin is the clock pin nearest that mean ([views::ps $latency] ps)."
}
lappend lines ""

set stream [open [yerres::env VIEWS_SDC] w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "views: [yerres::env VIEWS_SDC], [llength $views::records] constraints and budgets of $source_name"
