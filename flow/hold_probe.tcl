# hold probe of one sign-off mode, run in a session of its own by cts_hold.tcl
# It reads the database that cts_hold.tcl wrote, times it in the mode named by MODE with the
# propagated tree on placement parasitics, and writes for every data input of a register,
# latch, clock gate or SRAM that misses hold (fast corner) or has less than HOLD_PROBE_LIMIT
# ps: the pin, its hold slack and its setup slack, both in ps. A mode's SDC cannot be swapped
# inside one session, hence a session a mode. Clock gates are in since the trial hold_t1, where
# the tree's repair to 10 ps left the pass-through gates' enables from pt_in_valid at -9.4 ps
# in shift.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib.tcl
read_db [yerres::env HOLD_PROBE_DB]
set mode [yerres::env MODE]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set limit [yerres::env HOLD_PROBE_LIMIT]
set clock_pins {CLK wclk rclk}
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
    set hold_ps $hold
    if { $hold_ps < $limit } {
      set setup [get_property $pin slack_max]
      set setup_ps [expr { $setup == "INF" ? 1e6 : $setup }]
      puts $stream [format "%s/%s %.1f %.1f" [$inst getName] $pin_name $hold_ps $setup_ps]
      incr count
    }
  }
}
close $stream
puts "hold_probe: $mode, $checked pins checked, $count under $limit ps"
