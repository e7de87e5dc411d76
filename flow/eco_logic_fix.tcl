# the reroutes of flow/eco_fix.txt on the trimmed logic variant: each listed net loses its wires
# and is routed again with a keepout that holds it off the wire it broke a rule with
source flow/lib.tcl
source flow/eco_lib.tcl

set work $::env(RESULTS_DIR)
set logs $::env(LOG_DIR)
set threads $::env(NUM_CORES)
set fix flow/eco_fix.txt
set pins $work/eco_fix_pins.txt
set drc $::env(REPORTS_DIR)/eco_fix_drc.rpt

set steps [list \
  [list flow/eco_fix_edit.tcl $logs/eco_fix_add.log \
     [dict create ECO_DB $work/6_1_fill.odb ECO_FIX $fix ECO_FIX_STEP add ECO_ROUTE_PINS $pins ECO_DB_OUT $work/eco_fix_keepout.odb]] \
  [list flow/eco_route.tcl $logs/eco_fix_route.log \
     [dict create ECO_DB $work/eco_fix_keepout.odb ECO_ROUTE_PINS $pins ECO_ROUTE_DRC $drc ECO_DB_OUT $work/eco_fix_routed.odb]] \
  [list flow/eco_fix_edit.tcl $logs/eco_fix_remove.log \
     [dict create ECO_DB $work/eco_fix_routed.odb ECO_FIX $fix ECO_FIX_STEP remove ECO_DB_OUT $work/6_1_fill.odb]]]
foreach step $steps {
  lassign $step script log vars
  if { [llength [yerres::eco_run [list [list $script $log $threads $vars]]]] > 0 } {
    error "eco_logic_fix: $script failed, see $log"
  }
  if { $script == "flow/eco_route.tcl" } {
    set stream [open $log]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $stream]]
    close $stream
    if { [llength $counts] == 0 } {
      error "eco_logic_fix: no violation count in $log"
    }
    if { [lindex $counts end] > 0 } {
      error "eco_logic_fix: [lindex $counts end] routing violations are left, see $drc"
    }
  }
}
file delete $work/eco_fix_keepout.odb $work/eco_fix_routed.odb
puts "eco_logic_fix: done"
