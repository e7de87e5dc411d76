set mode $::env(MODE)
set corner $::env(CORNER)
if { $mode ni {func_hi func_lo} } {
  puts "command_window_report: FAIL no clk_mc in mode $mode"
  exit 1
}

# one corner a session
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF}
if { ![dict exists $corner_tags $corner] } {
  puts "command_window_report: FAIL unknown corner $corner"
  exit 1
}
set tag [dict get $corner_tags $corner]
suppress_message STA 1212
foreach lib [lsort [glob $kit/asap7sc7p5t_*VT_${tag}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib [glob $kit/fakeregfile_*.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# every net that the figures rest on must carry extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    dict set unannotated $name 1
  }
}
set on_paths [get_fanin -to [get_ports clk_mc_out] -flat]

# earliest and latest arrival at a pin of paths or clock edges that start at a rising edge of clock
proc rise_launched {pin clock kind} {
  upvar #0 on_paths on_paths
  set times {}
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^( \(clock prop\))?} [$path tag] -> name clock_path] || $name != $clock } {
          continue
        }
        if { ($kind == "clock") != ($clock_path != "") } {
          continue
        }
        lappend on_paths {*}[$path pins]
        set time [sta::time_sta_ui [$path arrival]]
        if { [dict exists $times $side] } {
          set time [expr { $side == "min" ? min($time, [dict get $times $side]) : max($time, [dict get $times $side]) }]
        }
        dict set times $side $time
      }
      $paths finish
    }
  }
  if { [dict size $times] != 2 } {
    error "[get_full_name $pin] has no $kind arrival of $clock"
  }
  return [list [dict get $times min] [dict get $times max]]
}

# the forwarded clock's rising edge at its port, and at the mux output, where it parts from the
# registers' clock. Both sides are counted from the mux output, which removes the derates' pessimism
# on the common part.
set period [get_property [get_clocks clk_mc] period]

# the sequencer's budget: settled 40% of the period before the next clk_mc_out rise and stable
# after the launching rise, less the SDC's uncertainties (3% of the period for setup, 10 ps for hold)
set budget [dict create setup [expr { 0.40 * $period }] hold 0 \
  setup_uncertainty [expr { 0.03 * $period }] hold_uncertainty 10]
# a larger WINDOW_SETUP shows the check failing on a budget that the window can't leave
if { [info exists ::env(WINDOW_SETUP)] } {
  dict set budget setup $::env(WINDOW_SETUP)
}

set root [lindex [get_property [get_clocks clk_mc] sources] 0]
set clock_port [sta::find_pin clk_mc_out]
if { [catch {
  lassign [rise_launched $root clk_mc clock] root_early root_late
  set clock_pin_rise [rise_launched $clock_port clk_mc_out clock]
} message] } {
  puts "command_window_report: FAIL $message"
  exit 1
}
lassign $clock_pin_rise clock_early clock_late
set clock_early [expr { $clock_early - $root_early }]
set clock_late [expr { $clock_late - $root_late }]
puts [format "command_window_report: %s %s clk_mc_out rises %.1f to %.1f ps after the mux output" $mode $corner $clock_early $clock_late]

# data change at each port against that edge. A port tied to a constant never changes.
set setup_worst {}
set hold_worst {}
set constant {}
set changing 0
set failed 0
set names {}
foreach port [get_ports {cmd_* tag_*}] {
  lappend names [get_full_name $port]
}
foreach name [lsort -dictionary $names] {
  set pin [sta::find_pin $name]
  if { [sta::pin_sim_logic_value $pin] in {0 1} } {
    lappend constant $name
    continue
  }
  if { [catch { rise_launched $pin clk_mc data } result] } {
    puts "command_window_report: FAIL $result"
    set failed 1
    continue
  }
  incr changing
  lassign $result data_early data_late
  set earliest [expr { $data_early - $root_early - $clock_late }]
  set latest [expr { $data_late - $root_late - $clock_early }]
  set setup [expr { $period - [dict get $budget setup_uncertainty] - [dict get $budget setup] - $latest }]
  set hold [expr { $earliest - [dict get $budget hold_uncertainty] - [dict get $budget hold] }]
  puts [format "  %-14s changes %7.1f to %7.1f ps after clk_mc_out, setup margin %7.1f, hold margin %7.1f ps" $name $earliest $latest $setup $hold]
  if { ![llength $setup_worst] || $setup < [lindex $setup_worst 0] } {
    set setup_worst [list $setup $name $latest]
  }
  if { ![llength $hold_worst] || $hold < [lindex $hold_worst 0] } {
    set hold_worst [list $hold $name $earliest]
  }
}
if { !$changing } {
  puts "command_window_report: FAIL no cmd_ or tag_ port is driven from clk_mc"
  exit 1
}
set missing {}
foreach pin $on_paths {
  if { [dict exists $unannotated [get_full_name $pin]] } {
    dict set missing [get_full_name $pin] 1
  }
}
if { [dict size $missing] } {
  puts "command_window_report: FAIL no parasitics at [dict size $missing] drivers on the measured paths, among them [lrange [dict keys $missing] 0 4]"
  set failed 1
}

# the SDC's own output checks, against the mean clk_mc arrival at the registers, for comparison
set ports [get_ports {cmd_* tag_*}]
foreach side {max min} {
  set slacks {}
  foreach end [sta::find_timing_paths -to $ports -path_delay $side -group_path_count 1] {
    lappend slacks [sta::time_sta_ui [$end slack]]
  }
  set sdc_slack($side) [tcl::mathfunc::min {*}$slacks]
}

set prefix "command_window_report: $mode $corner"
lassign $setup_worst setup setup_port latest
lassign $hold_worst hold hold_port earliest
set setup_verdict [expr { $setup < 0 ? "FAIL" : "pass" }]
set hold_verdict [expr { $hold < 0 ? "FAIL" : "pass" }]
puts [format "%s %d ports change, %d are constant (%s)" $prefix $changing [llength $constant] [join $constant " "]]
puts [format "%s setup: latest change %.1f ps after clk_mc_out at %s, margin %.1f ps to the next rise less %.1f ps uncertainty and the budget of %.1f ps: %s" \
  $prefix $latest $setup_port $setup [dict get $budget setup_uncertainty] [dict get $budget setup] $setup_verdict]
puts [format "%s hold: earliest change %.1f ps after clk_mc_out at %s, margin %.1f ps with %.1f ps uncertainty and the budget of %.1f ps: %s" \
  $prefix $earliest $hold_port $hold [dict get $budget hold_uncertainty] [dict get $budget hold] $hold_verdict]
puts [format "%s the SDC's output checks against the mean clk_mc arrival: setup slack %.1f, hold slack %.1f ps" $prefix $sdc_slack(max) $sdc_slack(min)]
if { $failed || $setup < 0 || $hold < 0 } {
  puts "$prefix: FAIL"
  exit 1
}
puts "$prefix: PASS"
