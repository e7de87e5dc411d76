# hold probe of one sign-off mode, run in a session of its own by cts_hold.tcl
# It reads the database that cts_hold.tcl wrote, times it in the mode named by MODE with the
# propagated tree on placement parasitics, and writes for every data input of a register,
# latch, clock gate or SRAM, and every output port, that misses hold (fast corner) or has less
# than HOLD_PROBE_LIMIT ps: the pin, its hold slack and its setup slack, both in ps. A mode's
# SDC cannot be swapped inside one session, hence a session a mode. Clock gates are in since the
# trial hold_t1, where the tree's repair to 10 ps left the pass-through gates' enables from
# pt_in_valid at -9.4 ps in shift. Output ports are in since r18's sign-off, where cfg_rdata
# missed hold by 14.3 ps at FF in shift.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib.tcl
read_db [yerres::env HOLD_PROBE_DB]
set mode [yerres::env MODE]
set ::clock_tree_built 1

# the estimate goes in before the constraints as well, so that the port budgets count from
# estimated clock arrivals. Shift is read as sign-off times it (shift_view.tcl).
source flow/wire_rc.tcl
source flow/shift_view.tcl
set_wire_rc -clock -layer M5
if { $mode == "shift" } {
  puts "hold_probe: [yerres::shift_clock_nets] nets of scan_clk estimated as clock nets"
}
estimate_parasitics -placement
if { $mode == "shift" } {
  yerres::read_shift
} else {
  read_sdc constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD_PROBE_LIMIT is the target of paths inside one clock root, HOLD_PROBE_CROSS_LIMIT that of
# paths between roots and from or to ports, where in shift the estimate's gap to the extraction
# is wider (cts_hold.tcl). Each line ends with its pin's target.
set limit [yerres::env HOLD_PROBE_LIMIT]
set cross_limit [yerres::env HOLD_PROBE_CROSS_LIMIT]
set clock_pins {CLK wclk rclk}

# clock root of a clock pin: the first net up its driver chain that no buffer, inverter or
# clock gate drives
set roots [dict create]
proc clock_root {net} {
  set walked {}
  while { ![dict exists $::roots [$net getName]] } {
    lappend walked [$net getName]
    set driver [yerres::driver $net]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|ICG|HB)} [[[$driver getInst] getMaster] getName]] } {
      dict set ::roots [$net getName] [$net getName]
      break
    }
    set input [[$driver getInst] findITerm [expr { [yerres::is_clock_gate [[$driver getInst] getMaster]] ? "CLK" : "A" }]]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      dict set ::roots [$net getName] [$net getName]
      break
    }
    set net [$input getNet]
  }
  set root [dict get $::roots [$net getName]]
  foreach name $walked {
    dict set ::roots $name $root
  }
  return $root
}

# the clock pin that times a pin of an instance; an SRAM's read side is on rclk
proc capture_root {inst pin_name} {
  set clock CLK
  if { [[$inst getMaster] isBlock] } {
    set clock [expr { [regexp {^r} $pin_name] ? "rclk" : "wclk" }]
  }
  set iterm [$inst findITerm $clock]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return ""
  }
  return [clock_root [$iterm getNet]]
}

# the target of a pin under the cross limit: the cross limit unless its worst hold path starts
# at a register on the root that captures it
proc target {pin capture} {
  if { $::cross_limit == $::limit || $capture == "" } {
    return $::cross_limit
  }
  set path_end [find_timing_paths -to $pin -path_delay min]
  if { $path_end == "" } {
    return $::cross_limit
  }
  set start [get_property [lindex $path_end 0] startpoint]
  if { [$start is_top_level_port] } {
    return $::cross_limit
  }
  set inst [sta::sta_to_db_inst [$start instance]]
  set launch [capture_root $inst rdata]
  return [expr { $launch == $capture ? $::limit : $::cross_limit }]
}

set stream [open [yerres::env HOLD_PROBE_OUT] w]
set count 0
set checked 0
foreach inst [[yerres::block] getInsts] {
  set master [$inst getMaster]
  if { ![yerres::is_flop $master] && ![yerres::is_latch $master] && ![yerres::is_clock_gate $master] && ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin_name [$iterm getMTerm]
    set pin_name [$pin_name getName]
    if { [lsearch -exact $clock_pins $pin_name] >= 0 } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if { $pin == "" } {
      error "hold_probe: no timing pin for [$inst getName]/$pin_name"
    }
    incr checked
    set hold [get_property $pin slack_min]
    if { $hold == "INF" || $hold == "" } {
      continue
    }
    # get_property gives slacks in the SDC's unit, ps here
    if { $hold >= max($limit, $cross_limit) } {
      continue
    }
    set goal [target $pin [capture_root $inst $pin_name]]
    if { $hold < $goal } {
      set setup [get_property $pin slack_max]
      set setup_ps [expr { $setup == "INF" ? 1e6 : $setup }]
      puts $stream [format "%s/%s %.1f %.1f %.1f" [$inst getName] $pin_name $hold $setup_ps $goal]
      incr count
    }
  }
}

# output ports, whose chains go between the port buffer and the pin
# A port that the clock reaches (clk_mc_out) gets no chain, because a delay there would move the
# forwarded clock against the command bus in the functional modes.
foreach bterm [[yerres::block] getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set port [get_ports -quiet [$bterm getName]]
  if { $port == "" } {
    error "hold_probe: no timing port for [$bterm getName]"
  }
  if { [sta::is_clock [sta::get_port_pin_error port $port]] } {
    continue
  }
  incr checked
  set hold [get_property $port slack_min]
  if { $hold == "INF" || $hold == "" || $hold >= $cross_limit } {
    continue
  }
  set setup [get_property $port slack_max]
  set setup_ps [expr { $setup == "INF" ? 1e6 : $setup }]
  puts $stream [format "%s %.1f %.1f %.1f" [$bterm getName] $hold $setup_ps $cross_limit]
  incr count
}
close $stream
puts "hold_probe: $mode, $checked pins checked, $count under their target ($limit ps, $cross_limit ps between roots)"
