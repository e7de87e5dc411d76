# hold at register and SRAM data inputs and at output ports in every sign-off mode
# The repair above times the flow's SDC, which is the func_hi mode with the scan enable free.
# In r13 it left the SRAMs' write data from the fabric ports at -59.4 ps (func_hi) and
# -99.9 ps (shift, which the flow's SDC does not describe) at the fast corner: the SRAM view
# asks 50 ps of hold, and repair stopped adding buffers there (RSZ-0064). Here every mode is
# timed in a session of its own (hold_probe.tcl), and each input that is under the margin in
# any mode gets a chain of buffers in front of it, as long as its setup slack in every mode
# leaves room. Two rounds; the second tops up what the first left.
namespace eval yerres {}

# target slack of each mode above the SDC's hold uncertainty
# Paths inside one clock root take the repair's margin: on r18's routed design the estimate read
# the hold slack of 99% of the inputs under 60 ps within 9.1 ps above the extraction in the
# flow's SDC. In shift, paths between roots and from or to ports take 10 ps more. As sign-off
# times the mode (shift_view.tcl), the estimate reads the scan gate's branch of scan_clk's net
# 11 ps shorter than the extraction, and on r18 it read sign-off's 454 violators, nearly all
# between roots or at ports, 13.9 ps above the extraction at the median and 21.9 ps at 99%. The
# trial hold_t4, with the 10 ps more on every shift input, needed 7,434 chain buffers.
set margin [yerres::env HOLD_SLACK_MARGIN]
set yerres::hold_margins [dict create func_hi $margin func_lo $margin shift $margin]
set yerres::cross_margins [dict create func_hi $margin func_lo $margin shift [expr { $margin + 10 }]]
set yerres::hold_modes [dict keys $yerres::hold_margins]
# a chain buffer's delay: 11.1 ps at the fast corner on average over r18's chains with the
# fitted wire estimate, 9.2 ps inside long chains, which the second round tops up (9.1 ps on
# r13 with the platform's estimate). With the fitted estimate the slow figure is 28 to 31 ps,
# and r16's chains of 18 buffers into the write FIFO's SRAM took 90 ps of setup more than the
# step allowed, so the setup step is 31 ps.
set yerres::hold_cell BUFx2_ASAP7_75t_L
set yerres::hold_step_ps 11.0
set yerres::setup_step_ps 31.0
set yerres::setup_keep_ps 50.0

# worst hold and setup slack of each pin over the modes, from one probe session a mode
proc yerres::hold_probe {round} {
  set db $::env(RESULTS_DIR)/4_1_cts_hold_probe.odb
  write_db $db
  set jobs {}
  foreach mode $yerres::hold_modes {
    set out $::env(RESULTS_DIR)/hold_probe_${round}_$mode.txt
    set log $::env(LOG_DIR)/hold_probe_${round}_$mode.log
    file delete -force $out
    lappend jobs [list $mode $out $log]
  }
  set command ""
  foreach job $jobs {
    lassign $job mode out log
    append command "MODE=$mode HOLD_PROBE_DB=$db HOLD_PROBE_OUT=$out HOLD_PROBE_LIMIT=[dict get $yerres::hold_margins $mode] \
      HOLD_PROBE_CROSS_LIMIT=[dict get $yerres::cross_margins $mode] \
      $::env(OPENROAD_EXE) -no_init -no_splash -exit flow/hold_probe.tcl > $log 2>&1 & "
  }
  append command "wait"
  exec sh -c $command
  set outs {}
  foreach job $jobs {
    lassign $job mode out log
    if { ![file exists $out] } {
      error "cts_hold: the $mode probe wrote no result (see $log)"
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if { ![regexp {hold_probe: \S+, (\d+) pins checked, (\d+) under their target} $text -> checked under] } {
      error "cts_hold: the $mode probe did not finish (see $log)"
    }
    puts "cts_hold: round $round, $mode: $checked pins, $under under [dict get $yerres::hold_margins $mode] ps\
      ([dict get $yerres::cross_margins $mode] ps between roots)"
    lappend outs $mode $out
  }
  set worst [yerres::hold_read $outs]
  file delete -force $db
  return $worst
}

# pin, hold and setup slack and target a line; names keep their backslashes, so no list parsing.
# Each pin keeps the largest delay that a mode asks for, and its least hold and setup slack.
proc yerres::hold_read {outs} {
  set worst [dict create]
  foreach {mode out} $outs {
    set stream [open $out]
    foreach line [split [read $stream] "\n"] {
      if { [string trim $line] == "" } {
        continue
      }
      set fields [regexp -all -inline {\S+} $line]
      if { [llength $fields] != 4 || ![string is double [lindex $fields 1]] || ![string is double [lindex $fields 2]] \
           || ![string is double [lindex $fields 3]] } {
        error "cts_hold: unparsed line in $out: $line"
      }
      set pin [lindex $fields 0]
      set hold [lindex $fields 1]
      set need [expr { [lindex $fields 3] - $hold }]
      set setup [lindex $fields 2]
      if { [dict exists $worst $pin] } {
        lassign [dict get $worst $pin] old_need old_hold old_setup
        set need [expr { max($need, $old_need) }]
        set hold [expr { min($hold, $old_hold) }]
        set setup [expr { min($setup, $old_setup) }]
      }
      dict set worst $pin [list $need $hold $setup]
    }
    close $stream
  }
  return $worst
}

proc yerres::hold_chains {round worst} {
  set block [yerres::block]
  set added 0
  set pins 0
  set short 0
  dict for {pin slacks} $worst {
    lassign $slacks need hold setup
    set count [expr { int(ceil($need / $yerres::hold_step_ps)) }]
    set room [expr { int(floor(($setup - $yerres::setup_keep_ps) / $yerres::setup_step_ps)) }]
    if { $room < $count } {
      puts [format "cts_hold: %s hold %.1f ps, setup %.1f ps: room for %d of %d buffers" \
        $pin $hold $setup [expr { max($room, 0) }] $count]
      set count [expr { max($room, 0) }]
      incr short
    }
    if { $count <= 0 } {
      continue
    }
    set slash [string last / $pin]
    if { $slash < 0 } {
      # an output port: the chain goes beside its port buffer
      set driver [yerres::driver [[$block findBTerm $pin] getNet]]
      if { $driver == "NULL" } {
        error "cts_hold: output port $pin has no driver"
      }
      lassign [[$driver getInst] getLocation] x y
      set loads [get_ports $pin]
    } else {
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [$inst getLocation] x y
      }
      # a macro's pins sit on its edge: the chain goes just outside it
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        if { abs($x - [$box xMin]) <= abs($x - [$box xMax]) } {
          set x [expr { [$box xMin] - [yerres::dbu 2.0] }]
        } else {
          set x [expr { [$box xMax] + [yerres::dbu 2.0] }]
        }
      }
      set loads [get_pins $pin]
    }
    for { set k 0 } { $k < $count } { incr k } {
      insert_buffer -buffer_cell $yerres::hold_cell -load_pins $loads \
        -location [list [yerres::um $x] [yerres::um $y]] \
        -buffer_name hold_mode_${round}_ -net_name hold_mode_net_${round}_
      incr added
    }
    incr pins
  }
  puts "cts_hold: round $round, $added buffers in front of $pins pins, $short pins short of room"
  return $added
}

for { set round 1 } { $round <= 2 } { incr round } {
  set worst [yerres::hold_probe $round]
  if { [yerres::hold_chains $round $worst] == 0 } {
    break
  }
  estimate_parasitics -placement
}
set worst [yerres::hold_probe final]
set misses 0
dict for {pin slacks} $worst {
  if { [lindex $slacks 1] < 0 } {
    incr misses
  }
}
puts "cts_hold: after the chains, [dict size $worst] pins under their mode's target in some mode, $misses of them under 0"
