# hold slack of every endpoint in shift on a routed database, one corner at a time
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_VIEW_DB)

# parasitics go in before the constraints, so that the port budgets count from the clock
# arrivals with wires, as in sign-off. SHIFT_VIEW_SPEF=placement takes the flow's estimate.
set spef $::env(SHIFT_VIEW_SPEF)
set plain [expr { [info exists ::env(SHIFT_VIEW_PLAIN)] && $::env(SHIFT_VIEW_PLAIN) == 1 }]
source flow/shift_view.tcl
if { $spef == "placement" } {
  source flow/wire_rc.tcl
  set_wire_rc -clock -layer M5
  if { !$plain } {
    yerres::shift_clock_nets
  }
  estimate_parasitics -placement
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# SHIFT_VIEW_PLAIN=1 reads the mode as the tree stage's probe read it before the view
set ::clock_tree_built 1
if { $plain } {
  read_sdc constraints/shift.sdc
} else {
  yerres::read_shift
}
set_propagated_clock [all_clocks]
if { $spef == "placement" } {
  estimate_parasitics -placement
}

set stream [open $::env(SHIFT_VIEW_OUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  puts $stream [format "%s %.3f %s" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
  incr count
}
foreach key [array names ::clock_arrival::chosen] {
  puts $stream "reference [lindex [split $key ,] 1]"
}
puts $stream "endpoints $count"
close $stream
puts "shift_view_report: $count endpoints, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
