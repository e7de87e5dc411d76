# logic ECO on the routed database: the patch that brings the layout's netlist to the current RTL,
# written as the patch variant's fill database. The logic stage trims and judges it (eco_logic_trim.tcl).
source flow/lib.tcl
source flow/eco_lib.tcl

set base [yerres::env ECO_BASE_DIR]
set work $::env(RESULTS_DIR)
set logs $::env(LOG_DIR)
set threads $::env(NUM_CORES)
set start [clock seconds]

# patch from the routed netlist, and its cells from synthesis
exec python3 flow/eco_logic_patch.py $base/6_final.v $base/6_final.def $::env(PLATFORM_DIR)/lib/NLDM \
  $work/eco_logic_patch.v $work/eco_logic_connections.txt >@ stdout
exec env PATCH_V=$work/eco_logic_patch.v PATCH_CELLS=$work/eco_logic_cells.v \
  yosys -q -l $logs/eco_logic_synth.log -c flow/eco_logic_synth.tcl >@ stdout

set failed [yerres::eco_run [list [list flow/eco_logic_edit.tcl $logs/eco_logic_edit.log $threads \
  [dict create ECO_DB $base/6_final.odb ECO_CONNECTIONS $work/eco_logic_connections.txt \
     ECO_PATCH_CELLS $work/eco_logic_cells.v ECO_DB_OUT $work/eco_logic_edit.odb]]]]
if { [llength $failed] > 0 } {
  error "eco_logic: the patch failed, see $logs/eco_logic_edit.log"
}

# detailed route, again with the nets of pins that the router names (eco.tcl, detailed route)
set route_pins $work/eco_route_pins.txt
close [open $route_pins w]
set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
for { set attempt 1 } { 1 } { incr attempt } {
  set log $logs/eco_logic_route_$attempt.log
  set failed [yerres::eco_run [list [list flow/eco_route.tcl $log $threads \
    [dict create ECO_DB $work/eco_logic_edit.odb ECO_ROUTE_PINS $route_pins ECO_ROUTE_DRC $drc \
       ECO_DB_OUT $work/6_1_fill.odb]]]]
  set stream [open $log]
  set text [read $stream]
  close $stream
  if { [llength $failed] == 0 } {
    break
  }
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if { [llength $found] == 0 || $attempt == 3 } {
    error "eco_logic: detailed route failed, see $log"
  }
  set stream [open $route_pins a]
  foreach {match pin} $found {
    puts $stream $pin
  }
  close $stream
}
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if { [llength $counts] == 0 } {
  error "eco_logic: no violation count in $log"
}
if { [lindex $counts end] > 0 } {
  error "eco_logic: [lindex $counts end] routing violations are left, see $drc"
}

file copy -force $base/6_final.sdc $work/6_1_fill.sdc
file copy -force $base/6_final.sdc $work/6_final.sdc
puts "eco_logic: done in [expr { [clock seconds] - $start }] s"
