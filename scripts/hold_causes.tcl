source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib.tcl

set step [yerres::env HOLD_STEP]
set out_file [yerres::env HOLD_OUT]
file delete -force $out_file

proc fail {text} {
  puts "hold_causes: FAIL $text"
  exit 1
}

read_db [yerres::env HOLD_CAUSES_DB]
set block [yerres::block]

proc ps {seconds} {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

proc hold_cell {name} {
  return [regexp {^hold(\d+|_mode_)} $name]
}

proc timed_setup {} {
  set ::clock_tree_built 1
  source flow/wire_rc.tcl
  set parasitics [yerres::env HOLD_SPEF]

  # parasitics go in before the constraints, so that the port budgets count from the clock
  # arrivals with wires, as in the tree stage's probe
  source flow/shift_view.tcl
  if { $parasitics == "placement" } {
    set_wire_rc -clock -layer M5
    if { [yerres::env MODE] == "shift" } {
      yerres::shift_clock_nets
    }
    estimate_parasitics -placement
  } else {
    set divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    sta::set_path_divider $divider
    if { [info exists ::env(CORNERS)] && $::env(CORNERS) != "" } {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $parasitics
      }
    } else {
      read_spef $parasitics
    }
    sta::set_path_divider /
  }
  if { [yerres::env MODE] == "shift" } {
    yerres::read_shift
  } else {
    read_sdc constraints/[yerres::env MODE].sdc
  }
  set_propagated_clock [all_clocks]
  if { $parasitics == "placement" } {
    estimate_parasitics -placement
  }
}

proc data_inputs {} {
  set found {}
  foreach inst [[yerres::block] getInsts] {
    set master [$inst getMaster]
    if { ![yerres::is_flop $master] && ![yerres::is_latch $master] && ![yerres::is_clock_gate $master] && ![$master isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [[$iterm getMTerm] getName] in {CLK wclk rclk} } {
        continue
      }
      lappend found $iterm
    }
  }
  return $found
}

# clock leaf of a clock pin: the net and what drives it
proc leaf {iterm} {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return [list none none]
  }
  set driver [yerres::driver $net]
  if { $driver == "NULL" } {
    return [list [$net getName] port]
  }
  set kind [expr { [yerres::is_clock_gate [[$driver getInst] getMaster]] ? "gate" : "buffer" }]
  return [list [$net getName] $kind]
}

proc clock_pin {inst {names {CLK rclk wclk}}} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# same leaf, another leaf of one tree, a gate on either side, another root, a port or a latch
proc relation {start_pin capture_iterm} {
  if { [$start_pin is_top_level_port] } {
    return port
  }
  set launch [sta::sta_to_db_inst [$start_pin instance]]
  if { [yerres::is_latch [$launch getMaster]] } {
    return latch
  }
  set launch_clock [clock_pin $launch]
  if { $launch_clock == "NULL" } {
    return other
  }
  if { [yerres::clock_root $launch_clock] != [yerres::clock_root $capture_iterm] } {
    return root
  }
  lassign [leaf $launch_clock] launch_net launch_kind
  lassign [leaf $capture_iterm] capture_net capture_kind
  if { $launch_net == $capture_net } {
    return same
  }
  if { $launch_kind == "gate" || $capture_kind == "gate" } {
    return gate
  }
  return leaf
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return sram
  }
  if { [[$iterm getMTerm] getName] == "SI" || ([yerres::is_latch $master] && [string match scan_lockup_* [$inst getName]]) } {
    return scan
  }
  return data
}

# hold slack of every data input and clock gate enable in one mode, with the worst path's clocks
# under HOLD_DETAIL_PS
if { $step == "endpoints" } {
  timed_setup
  set limit [yerres::env HOLD_DETAIL_PS]
  set stream [open $out_file w]
  set checked 0
  set untimed 0
  set detailed 0
  foreach iterm [data_inputs] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      fail "no timing pin for $name"
    }
    incr checked
    set slack [get_property $pin slack_min]
    if { $slack == "INF" || $slack == "" } {
      incr untimed
      continue
    }
    if { $slack >= $limit } {
      puts $stream [format "%s %.1f" [yerres::plain $name] $slack]
      continue
    }
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if { [llength $ends] == 0 } {
      fail "no hold path to $name, whose slack is $slack ps"
    }
    # everything is read off the path end before the next timing query, which frees it
    set end [lindex $ends 0]
    set start_pin [get_property $end startpoint]
    set capture_path [$end target_clk_path]
    if { $capture_path == "NULL" || ![$end is_check] } {
      puts $stream [format "%s %.1f %s unclocked - - - - %s" [yerres::plain $name] $slack [endpoint_class $iterm] [get_full_name $start_pin]]
      incr detailed
      continue
    }
    set capture [ps [$capture_path arrival]]
    set capture_iterm [sta::sta_to_db_pin [$capture_path pin]]
    set start_arrival [[[$end path] start_path] arrival]
    set hold_time [ps [$end margin]]
    set required [ps [$end data_required_time]]
    if { [$start_pin is_top_level_port] } {
      set launch [ps $start_arrival]
    } else {
      set launch_clock [clock_pin [sta::sta_to_db_inst [$start_pin instance]]]
      set launch_name "[[$launch_clock getInst] getName]/[[$launch_clock getMTerm] getName]"
      set launch [format %.1f [get_property [get_pins $launch_name] arrival_min_rise]]
    }
    puts $stream [format "%s %.1f %s %s %s %s %s %s %s" [yerres::plain $name] $slack [endpoint_class $iterm] \
      [relation $start_pin $capture_iterm] $hold_time $launch $capture $required [get_full_name $start_pin]]
    incr detailed
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    incr checked
    set slack [get_property [get_ports [$bterm getName]] slack_min]
    if { $slack == "INF" || $slack == "" } {
      incr untimed
      continue
    }
    puts $stream [format "port:%s %.1f" [$bterm getName] $slack]
  }
  close $stream
  if { $checked == 0 } {
    fail "no data inputs in [yerres::env HOLD_CAUSES_DB]"
  }
  puts "hold_causes: endpoints [yerres::env MODE] [yerres::env HOLD_SPEF], $checked pins, $untimed untimed, $detailed under $limit ps"
  exit 0
}

# endpoints a net reaches through buffers and at most a few levels of logic, nearest first
proc reached {net depth} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for { set level 0 } { $level <= $depth && [llength $found] == 0 && [llength $frontier] > 0 } { incr level } {
    set next {}
    while { [llength $frontier] > 0 } {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" } {
          lappend found "port:[$bterm getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [yerres::is_flop $master] || [yerres::is_latch $master] || [yerres::is_clock_gate $master] || [$master isBlock] } {
          if { [[$iterm getMTerm] getName] ni {CLK wclk rclk} } {
            lappend found "[yerres::plain [$inst getName]]/[[$iterm getMTerm] getName]"
          }
          continue
        }
        # buffers do not count as a level
        set buffer [regexp {^(BUF|HB)} [$master getName]]
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
            if { $buffer } {
              lappend frontier [$other getNet]
            } else {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# the inputs that each hold buffer and chain buffer serves
if { $step == "cells" } {
  set stream [open $out_file w]
  set cells 0
  set lost 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![hold_cell $name] } {
      continue
    }
    incr cells
    set kind [expr { [string match hold_mode_* $name] ? "chain" : "repair" }]
    set output [$inst findITerm Y]
    set ends {}
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      set ends [reached [$output getNet] 6]
    }
    if { [llength $ends] == 0 } {
      set ends none
      incr lost
    }
    puts $stream "$name [[$inst getMaster] getName] $kind [join $ends ,]"
  }
  close $stream
  if { $cells == 0 } {
    fail "no hold cells in [yerres::env HOLD_CAUSES_DB]"
  }
  puts "hold_causes: cells, $cells hold cells, $lost reach no register, SRAM input or port"
  exit 0
}

# delay of every 20th hold cell in place, and with each candidate cell swapped in, at the fast
# corner (min) and the slow one (max)
if { $step == "delays" } {
  timed_setup
  set candidates [yerres::env HOLD_CANDIDATES]
  set sample {}
  set index 0
  foreach inst [$block getInsts] {
    if { [hold_cell [$inst getName]] && [incr index] % 20 == 0 } {
      lappend sample $inst
    }
  }
  if { [llength $sample] == 0 } {
    fail "no hold cells to sample in [yerres::env HOLD_CAUSES_DB]"
  }
  set stream [open $out_file w]
  foreach master_name [list current {*}$candidates] {
    set fast 0.0
    set slow 0.0
    foreach inst $sample {
      set name [$inst getName]
      set original [[$inst getMaster] getName]
      if { $master_name != "current" } {
        if { [[ord::get_db] findMaster $master_name] == "NULL" } {
          fail "$master_name is not in the database's libraries"
        }
        replace_cell $name $master_name
      }
      set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
      if { [llength $edges] == 0 } {
        fail "no timing arc through $name"
      }
      set fast [expr { $fast + min([get_property $edges delay_min_rise], [get_property $edges delay_min_fall]) }]
      set slow [expr { $slow + max([get_property $edges delay_max_rise], [get_property $edges delay_max_fall]) }]
      if { $master_name != "current" } {
        replace_cell $name $original
      }
    }
    set count [llength $sample]
    set area 0.0
    if { $master_name != "current" } {
      set master [[ord::get_db] findMaster $master_name]
      set area [expr { [yerres::um [$master getWidth]] * [yerres::um [$master getHeight]] }]
    }
    puts $stream [format "%s %d %.2f %.2f %.4f" $master_name $count [expr { $fast / $count }] [expr { $slow / $count }] $area]
  }
  close $stream
  puts "hold_causes: delays, [llength $sample] sampled cells, [llength $candidates] candidates"
  exit 0
}

fail "unknown HOLD_STEP $step"
