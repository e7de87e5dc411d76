# timing ECO on the routed database
# setup and hold are repaired on the extracted parasitics of the routed design, then only the
# nets whose pins were touched are routed again. The result is written as 6_1_fill of the eco
# variant, from which the stock final report and GDS steps run.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib.tcl

set base [yerres::env ECO_BASE_DIR]
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc [yerres::env YERRES_SDC]
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# cells and places before the repair
set block [yerres::block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source flow/grt_pre.tcl
global_route -start_incremental
# each repair step times the whole block again (about 7 s at this size), so the steps are
# capped to keep the stage near 20 minutes. Buffers are not removed, because a removed buffer
# joins two routed nets whose old wires no pin list here would name.
repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -max_iterations 150 -skip_buffer_removal -verbose

# only new and resized cells move in legalization: the others are locked around it, so that
# few routed nets lose their wires
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] \
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $locked cells held in place while the new and resized ones were legalized"
check_placement -verbose

# wires of every net on a new, resized or moved cell are removed, so that the router takes them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                     DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    lappend route_args $flag $::env($name)
  }
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
