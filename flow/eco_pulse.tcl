# clk_mc pulse ECO on the routed logic variant, written as the pulse variant's fill database:
# the cell changes of flow/eco_pulse.txt (eco_pulse_edit.tcl), then the detailed route of their
# nets (eco_route.tcl). The stage fails on a routing violation left; pins that the router names
# for want of an access point go into flow/eco_pulse_pins.txt, which the route takes again.
source flow/lib.tcl
source flow/eco_lib.tcl

set base [yerres::env ECO_BASE_DIR]
set work $::env(RESULTS_DIR)
set logs $::env(LOG_DIR)
set threads $::env(NUM_CORES)
set start [clock seconds]

set failed [yerres::eco_run [list [list flow/eco_pulse_edit.tcl $logs/eco_pulse_edit.log $threads \
  [dict create ECO_DB $base/6_final.odb ECO_PULSE flow/eco_pulse.txt ECO_PULSE_DETOUR 3.0 \
     ECO_DB_OUT $work/eco_pulse_edit.odb]]]]
if { [llength $failed] > 0 } {
  error "eco_pulse: the cell changes failed, see $logs/eco_pulse_edit.log"
}

set log $logs/eco_pulse_route.log
set drc $::env(REPORTS_DIR)/eco_pulse_drc.rpt
set failed [yerres::eco_run [list [list flow/eco_route.tcl $log $threads \
  [dict create ECO_DB $work/eco_pulse_edit.odb ECO_ROUTE_PINS flow/eco_pulse_pins.txt ECO_ROUTE_DRC $drc \
     ECO_DB_OUT $work/6_1_fill.odb]]]]
set stream [open $log]
set text [read $stream]
close $stream
if { [llength $failed] > 0 } {
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  foreach {match pin} $found {
    puts "eco_pulse: the router names $pin, for flow/eco_pulse_pins.txt"
  }
  error "eco_pulse: detailed route failed, see $log"
}
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if { [llength $counts] == 0 } {
  error "eco_pulse: no violation count in $log"
}
if { [lindex $counts end] > 0 } {
  error "eco_pulse: [lindex $counts end] routing violations are left, see $drc"
}
file delete $work/eco_pulse_edit.odb

# the eco check's baseline is the logic variant's last probe
foreach mode $yerres::eco_modes {
  file copy -force $base/eco_probe_final_$mode.txt $work/eco_probe_0_$mode.txt
}
file copy -force $base/6_final.sdc $work/6_1_fill.sdc
file copy -force $base/6_final.sdc $work/6_final.sdc
puts "eco_pulse: done in [expr { [clock seconds] - $start }] s"
