source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage 3_place
if { [info exists ::env(TIMING_STAGE)] } {
  set stage $::env(TIMING_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# after the tree, port budgets count from the propagated clocks
set mode $::env(MODE)
if { $stage != "3_place" } {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
source flow/wire_rc.tcl
if { $stage != "3_place" } {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
# after global routing, the router's parasitics from the guides held in the database, with the
# resistance of grt_rc.tcl. read_guides would leave the router nothing to estimate from.
if { $stage == "5_1_grt" } {
  source flow/grt_rc.tcl
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# worst paths, setup at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/${stage}_$mode.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $stage $mode $setup $total $hold]
puts "timing: $line"
set stream [open $::env(REPORTS_DIR)/${stage}_$mode.summary w]
puts $stream $line
close $stream
