# runs in OpenSTA alone: a constraint file of the views must read on the views' netlist
# with nothing from this machine's flow or sign-off tool.
proc fail { message } {
  puts "views_sdc_check: FAIL $::sdc: $message"
  exit 1
}

proc env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set sdc [env VIEWS_SDC_CHECK]
set mode [env VIEWS_MODE]
foreach file [list $sdc [env VIEWS_SDC_REFERENCE] [env VIEWS_NETLIST]] {
  if { ![file exists $file] || [file size $file] == 0 } {
    fail "$file is missing or empty"
  }
}

# plain SDC: known commands, object queries only, no variable, source or path of the machine
set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_gating_check set_case_analysis set_timing_derate
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_sense group_path set_data_check set_max_time_borrow
  set_ideal_network set_units current_design
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}
set stream [open $sdc]
set text [read $stream]
close $stream
set number 0
set command ""
foreach line [split $text "\n"] {
  incr number
  append command $line
  if { [string index $command end] == "\\" } {
    set command [string range $command 0 end-1]
    continue
  }
  set command [string trim $command]
  if { $command == "" || [string index $command 0] == "#" } {
    set command ""
    continue
  }
  set name [lindex [split $command] 0]
  if { $name ni $commands } {
    fail "line $number: $name is not a plain SDC command"
  }
  set bare [regsub -all {\{[^{}]*\}} $command ""]
  if { [string first "\$" $bare] >= 0 } {
    fail "line $number: a Tcl variable"
  }
  foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
    if { $query ni $queries } {
      fail "line $number: \[$query\] is not an object query"
    }
  }
  if { [regexp {(^|\s|\{)(/|~)} $command] } {
    fail "line $number: a path of the file system"
  }
  set command ""
}

# read on the netlist, every warning a failure
define_corners slow
foreach file [env SLOW_LIB_FILES] {
  read_liberty -corner slow $file
}
# each body runs in a scope of its own
set netlist [env VIEWS_NETLIST]
foreach {step command} {
  read_verilog { read_verilog $::netlist }
  link_design { link_design yerres_sched }
  read_sdc { read_sdc $::sdc }
} {
  set status 0
  with_output_to_variable messages {
    set ::status [catch $::command ::message]
  }
  if { $status != 0 } {
    fail "$step stops: $message"
  }
  foreach line [split $messages "\n"] {
    if { [regexp {^(Warning|Error)} $line] } {
      fail "$step: $line"
    }
  }
}

# the constraints as the timer holds them, against the mode read as signed off
proc statements { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if { $line != "" && [string index $line 0] != "#" } {
      lappend found $line
    }
  }
  return [lsort $found]
}
set written [env VIEWS_WORK]/[file rootname [file tail $sdc]]_read.sdc
write_sdc -no_timestamp $written
set reference [statements [env VIEWS_SDC_REFERENCE]]
set read [statements $written]
set missing {}
foreach line $reference {
  if { $line ni $read } {
    lappend missing $line
  }
}
set extra {}
foreach line $read {
  if { $line ni $reference } {
    lappend extra $line
  }
}
if { [llength $missing] > 0 || [llength $extra] > 0 } {
  puts "views_sdc_check: [llength $missing] constraints of the signed-off mode are not held, [llength $extra] are held beyond it"
  foreach line [lrange $missing 0 4] {
    puts "  missing: [string range $line 0 200]"
  }
  foreach line [lrange $extra 0 4] {
    puts "  extra: [string range $line 0 200]"
  }
  fail "the constraints differ from the signed-off mode"
}

# every port constrained
set kinds [dict create]
foreach line $read {
  set names {}
  foreach {match group} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
    lappend names {*}[split [string trim $group]]
  }
  set word [lindex [split $line] 0]
  set sides {max min}
  set max [regexp { -max( |$)} $line]
  set min [regexp { -min( |$)} $line]
  if { $max && !$min } {
    set sides max
  } elseif { $min && !$max } {
    set sides min
  }
  foreach name $names {
    switch $word {
      create_clock - create_generated_clock { dict set kinds $name clock 1 }
      set_case_analysis { dict set kinds $name case 1 }
      set_input_delay - set_output_delay {
        foreach side $sides {
          dict set kinds $name $side 1
        }
      }
      set_max_delay {
        if { [regexp -- {-from \[(list )?\[?get_ports} $line] } {
          dict set kinds $name bounded 1
        }
      }
    }
  }
}
# ports that a mode leaves without a constraint on purpose
# the functional modes hold scan_en and test_mode at 0, and the scan ports are timed in shift.
# In shift, test_mode deselects clk_fab and clk_cfg at their root test muxes, and the mode
# holds neither by case analysis as it does clk_hi and clk_lo.
set exempt [dict get {
  func_hi {{scan_in\[*} {scan_out\[*}}
  func_lo {{scan_in\[*} {scan_out\[*}}
  shift {clk_fab clk_cfg}
} $mode]
set count 0
set open {}
set exempted {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  incr count
  set held 0
  foreach pattern $exempt {
    if { [string match $pattern $name] } {
      set held 1
    }
  }
  if { $held } {
    lappend exempted $name
    continue
  }
  set kind {}
  if { [dict exists $kinds $name] } {
    set kind [dict get $kinds $name]
  }
  set direction [get_property $port direction]
  if { [dict exists $kind clock] || [dict exists $kind case] || [dict exists $kind bounded] && $direction == "input" } {
    continue
  }
  if { [dict exists $kind max] && [dict exists $kind min] } {
    continue
  }
  lappend open $name
}
if { [llength $open] > 0 } {
  fail "[llength $open] ports without a constraint ([join [lrange $open 0 4]])"
}
puts "views_sdc_check: PASS $sdc on [file tail $netlist], [llength $read] constraints as signed off, $count ports, [llength $exempted] left unconstrained by the mode ([join [string map {\\ ""} $exempt]])"
