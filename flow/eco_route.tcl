# detailed route of the timing ECO, run in a session of its own by eco.tcl
source flow/lib.tcl

read_db [yerres::env ECO_DB]
set block [yerres::block]

set access_args {}
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    lappend access_args $flag $::env($name)
  }
}

# pins named by DRT-1231 in an earlier attempt
set reroute [dict create]
set stream [open [yerres::env ECO_ROUTE_PINS]]
set listed [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*(#|$)}]
close $stream
foreach pin $listed {
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr { $slash - 1 }]]
  set term [string range $pin [expr { $slash + 1 }] end]
  set inst [$block findInst $owner]
  if { $inst != "NULL" && [$inst findITerm $term] != "NULL" } {
    set net [[$inst findITerm $term] getNet]
  } elseif { $owner == "PIN" && [$block findBTerm $term] != "NULL" } {
    set net [[$block findBTerm $term] getNet]
  } else {
    error "eco_route: no pin $pin"
  }
  if { $net == "NULL" } {
    error "eco_route: pin $pin has no net"
  }
  dict set reroute $net $pin
}

# access points of this session
# the router stops with DRT-1231 when a worker takes in a pin through a wire end or via of its
# net on the pin, and none of the pin's access points lies inside the worker. Workers are made of
# whole gcells, so a net whose wire lands on a pin in a gcell without one of the pin's access
# points loses its wires and is routed again with the ECO's nets. odb keeps an access point
# relative to the lower left corner of the placed instance, in its orientation, and gives a Tcl
# session no instance class's own set, so the points of the master pin in every class are taken.
set query_start [clock milliseconds]
# pin_access adds to the access points that the database holds from earlier sessions, so those
# go first
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
pin_access {*}$access_args
set access_time [expr { [clock milliseconds] - $query_start }]
set access [dict create]
set access_by_term [dict create]
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if { $mpin != "NULL" } {
    set mterm [$mpin getMTerm]
    dict set access "$mterm [$point getPoint]" 1
    dict lappend access_by_term $mterm [$point getPoint]
  }
}

# gcell lines, the die edge included
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "eco_route: the database has no gcell grid"
}
set die [$block getDieArea]
set lines_x [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
set lines_y [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]

# closed span of the gcells that hold a coordinate, a single line when it lies on one
proc yerres::gcell_span {lines coord} {
  set index [lsearch -sorted -integer -bisect $lines $coord]
  if { $index < 0 } {
    return [list [lindex $lines 0] [lindex $lines 1]]
  }
  if { [lindex $lines $index] == $coord && $index > 0 } {
    return [list $coord $coord]
  }
  return [list [lindex $lines $index] [lindex $lines [expr { min($index + 1, [llength $lines] - 1) }]]]
}

# wire ends and vias on one layer inside a box
proc yerres::landings {ends layer x0 y0 x1 y1} {
  set found {}
  for { set column [expr { $x0 / 1000 }] } { $column <= $x1 / 1000 } { incr column } {
    for { set row [expr { $y0 / 1000 }] } { $row <= $y1 / 1000 } { incr row } {
      if { ![dict exists $ends "$layer $column $row"] } {
        continue
      }
      foreach at [dict get $ends "$layer $column $row"] {
        lassign $at x y
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          lappend found $at
        }
      }
    }
  }
  return $found
}

# wire ends and vias of every routed net, against the pins they land on
set decoder [odb::dbWireDecoder]
set blocked {}
set stale {}
set landings 0
set off_access 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net isSpecial] } {
    continue
  }
  # by layer and square of 1000 units, which keeps nets of many pins quick
  set ends [dict create]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      set layers [list [$decoder getLayer]]
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      continue
    }
    foreach layer $layers {
      dict lappend ends "$layer [expr { $x / 1000 }] [expr { $y / 1000 }]" [list $x $y]
    }
  }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    set pin "[$inst getName]/[$mterm getName]"
    if { ![dict exists $access_by_term $mterm]
         || ([llength [$iterm getPrefAccessPoints]] == 0 && [[$inst getMaster] isCore]) } {
      lappend blocked $pin
      dict set reroute $net $pin
      continue
    }
    set points {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend points {*}[yerres::landings $ends $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lassign [$inst getLocation] origin_x origin_y
    set lost 0
    foreach at [lsort -unique $points] {
      incr landings
      lassign $at x y
      if { [dict exists $access "$mterm [expr { $x - $origin_x }] [expr { $y - $origin_y }]"] } {
        continue
      }
      incr off_access
      lassign [yerres::gcell_span $lines_x $x] gx0 gx1
      lassign [yerres::gcell_span $lines_y $y] gy0 gy1
      set near 0
      foreach target [dict get $access_by_term $mterm] {
        lassign $target ax ay
        set ax [expr { $ax + $origin_x }]
        set ay [expr { $ay + $origin_y }]
        if { $ax >= $gx0 && $ax <= $gx1 && $ay >= $gy0 && $ay <= $gy1 } {
          set near 1
          break
        }
      }
      if { !$near } {
        set lost 1
      }
    }
    if { $lost } {
      lappend stale $pin
      dict set reroute $net $pin
    }
  }

  foreach bterm [$net getBTerms] {
    set pin "PIN/[$bterm getName]"
    set points {}
    set targets {}
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] {
        lappend targets [$point getPoint]
      }
      foreach box [$bpin getBoxes] {
        lappend points {*}[yerres::landings $ends [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [llength $targets] == 0 } {
      lappend blocked $pin
      dict set reroute $net $pin
      continue
    }
    set lost 0
    foreach at [lsort -unique $points] {
      incr landings
      if { $at in $targets } {
        continue
      }
      incr off_access
      lassign $at x y
      lassign [yerres::gcell_span $lines_x $x] gx0 gx1
      lassign [yerres::gcell_span $lines_y $y] gy0 gy1
      set near 0
      foreach target $targets {
        lassign $target ax ay
        if { $ax >= $gx0 && $ax <= $gx1 && $ay >= $gy0 && $ay <= $gy1 } {
          set near 1
          break
        }
      }
      if { !$near } {
        set lost 1
      }
    }
    if { $lost } {
      lappend stale $pin
      dict set reroute $net $pin
    }
  }
}

set removed 0
dict for {net pin} $reroute {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
foreach pin $blocked {
  puts "eco_route: no access point at $pin"
}
foreach pin $stale {
  puts "eco_route: wire lands in a gcell without access point at $pin"
}
puts [format "eco_route: %d pins listed, %d without access point, %d with a wire landing in a gcell without one\
  (%d of %d landings off an access point), %d nets lose their wires, pin access %.1f s, query %.1f s" \
  [llength $listed] [llength $blocked] [llength $stale] $off_access $landings $removed \
  [expr { $access_time / 1000.0 }] [expr { ([clock milliseconds] - $query_start - $access_time) / 1000.0 }]]

# the route takes the query's access points, so pin access runs once
set route_args [list -output_drc [yerres::env ECO_ROUTE_DRC] -verbose 1 -no_pin_access {*}$access_args]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) != "" } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db [yerres::env ECO_DB_OUT]
