# timing on the router's parasitics
# the stage has estimated with the layer values of wire_rc.tcl. The reading is taken again with
# the resistance of grt_rc.tcl, which follows r15's extraction.
source flow/grt_rc.tcl
estimate_parasitics -global_routing

proc grt_timing {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "grt: %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $label $setup $total $hold]
}
grt_timing "router's parasitics"

# repair on the router's parasitics, GRT_REPAIR=1
# setup repair with the registers and clock gates held, hold repair, then legalization and
# routing of the touched nets. Every repair on r18 that could resize a register stopped in the
# router's maze routing of a clock leaf net (GRT-0183, heap underflow), and a held register
# stops hold repair (RSZ-3009), hence the release in between. The electrical repair is left
# out: with limits of 120 ps of slew and 100 um of wire it took 6,082 buffers (+8.1% cell area)
# on r18, and the incremental route after it was still clearing overflow an hour later.
# -max_iterations 150 did not stop the setup repair on r18 before its 751st step.
if { [env_var_equals GRT_REPAIR 1] } {
  source flow/lib.tcl
  set held {}
  foreach inst [[yerres::block] getInsts] {
    set master [$inst getMaster]
    if { [yerres::is_flop $master] || [yerres::is_latch $master] || [yerres::is_clock_gate $master] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "grt: [llength $held] registers and clock gates held through the setup repair"
  repair_timing -setup -setup_margin 5 -max_iterations 150 -verbose
  grt_timing "after setup repair"

  # hold repair buffers behind the register outputs, which a held register refuses (RSZ-3009),
  # and it resizes no register
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin 10 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  grt_timing "after repair"
  write_guides $::env(RESULTS_DIR)/route.guide
}
