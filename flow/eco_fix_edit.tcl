# keepouts of the listed reroutes, before the route (ECO_FIX_STEP add) and after it (remove),
# run in sessions of their own by eco_logic_fix.tcl
source flow/lib.tcl

read_db [yerres::env ECO_DB]
set block [yerres::block]
set step [yerres::env ECO_FIX_STEP]
set stream [open [yerres::env ECO_FIX]]
set lines [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*(#|$)}]
close $stream

set pins {}
set boxes {}
foreach line $lines {
  if { [llength $line] != 6 } {
    error "eco_fix_edit: unparsed line $line"
  }
  lassign $line pin layer_name x0 y0 x1 y1
  set layer [[ord::get_db] getTech]
  set layer [$layer findLayer $layer_name]
  if { $layer == "NULL" } {
    error "eco_fix_edit: no layer $layer_name"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" || [$inst findITerm [string range $pin [expr { $slash + 1 }] end]] == "NULL" } {
    error "eco_fix_edit: no pin $pin"
  }
  lappend pins $pin
  set units [$block getDbUnitsPerMicron]
  lappend boxes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $units) } }]]
}

if { $step == "add" } {
  # the route of eco_route.tcl places the fillers again
  remove_fillers
  foreach box $boxes {
    odb::dbObstruction_create $block {*}$box
  }
  set stream [open [yerres::env ECO_ROUTE_PINS] w]
  puts $stream [join $pins "\n"]
  close $stream
  puts "eco_fix_edit: [llength $boxes] keepouts added, [llength $pins] nets to route again"
} elseif { $step == "remove" } {
  set removed 0
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if { [$shape getTechLayer] == $layer && [$shape xMin] == $x0 && [$shape yMin] == $y0
           && [$shape xMax] == $x1 && [$shape yMax] == $y1 } {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  if { $removed != [llength $boxes] } {
    error "eco_fix_edit: $removed of [llength $boxes] keepouts found"
  }
  puts "eco_fix_edit: $removed keepouts removed"
} else {
  error "eco_fix_edit: step $step"
}
write_db [yerres::env ECO_DB_OUT]
