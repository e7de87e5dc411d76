# detailed route of the timing ECO, run in a session of its own by eco.tcl
source flow/lib.tcl

read_db [yerres::env ECO_DB]
set block [yerres::block]

# nets of pins that the router found without an access point (DRT-1231) in an earlier attempt,
# or in earlier runs (flow/eco_route_pins.txt, copied by eco.tcl ahead of the first attempt).
# They lose their wires too, so that the router takes them again with the ECO's nets.
set stream [open [yerres::env ECO_ROUTE_PINS]]
set pins [split [string trim [read $stream]] "\n"]
close $stream
set destroyed 0
foreach pin $pins {
  if { $pin == "" || [string index $pin 0] == "#" } {
    continue
  }
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr { $slash - 1 }]]
  set term [string range $pin [expr { $slash + 1 }] end]
  set inst [$block findInst $owner]
  if { $inst != "NULL" && [$inst findITerm $term] != "NULL" } {
    set net [[$inst findITerm $term] getNet]
  } elseif { [$block findBTerm $term] != "NULL" } {
    set net [[$block findBTerm $term] getNet]
  } else {
    error "eco_route: no pin $pin"
  }
  if { $net == "NULL" } {
    error "eco_route: pin $pin has no net"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_route: [llength [lsearch -all -inline -not -regexp $pins {^(#|$)}]] pins without access before, $destroyed more wires removed"

set route_args [list -output_drc [yerres::env ECO_ROUTE_DRC] -verbose 1]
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
write_db [yerres::env ECO_DB_OUT]
