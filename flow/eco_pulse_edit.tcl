# the cell changes of flow/eco_pulse.txt in the routed logic variant, run in a session of its own
# by eco_pulse.tcl: each listed cell takes its new cell, legalization moves only those cells, and
# their nets lose their wires and global routes, so that eco_route.tcl routes them again
source flow/lib.tcl

read_db [yerres::env ECO_DB]
set block [yerres::block]
remove_fillers
if { ![grt::have_routes] } {
  error "eco_pulse_edit: [yerres::env ECO_DB] has no global routes"
}
source flow/grt_pre.tcl

# box that holds a box and another
proc yerres::pulse_grow {box x0 y0 x1 y1} {
  if { $box == {} } {
    return [list $x0 $y0 $x1 $y1]
  }
  lassign $box bx0 by0 bx1 by1
  return [list [expr { min($bx0, $x0) }] [expr { min($by0, $y0) }] [expr { max($bx1, $x1) }] [expr { max($by1, $y1) }]]
}

set stream [open [yerres::env ECO_PULSE]]
set lines [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*(#|$)}]
close $stream
if { [llength $lines] == 0 } {
  error "eco_pulse_edit: [yerres::env ECO_PULSE] lists no cell"
}
set changes {}
foreach line $lines {
  if { [llength $line] != 3 } {
    error "eco_pulse_edit: unparsed line $line"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "eco_pulse_edit: no instance $name"
  }
  # the list was made for one database: a cell that is no longer the listed one stops the stage
  if { [[$inst getMaster] getName] != $old } {
    error "eco_pulse_edit: $name is [[$inst getMaster] getName], not $old"
  }
  set master [[ord::get_db] findMaster $new]
  if { $master == "NULL" } {
    error "eco_pulse_edit: no cell $new"
  }
  lappend changes $inst $master
}

# the global router reroutes the nets whose pins move from here on
global_route -start_incremental
set touched [dict create]
set changed [dict create]
foreach {inst master} $changes {
  set before [[$inst getMaster] getName]
  if { ![$inst swapMaster $master] } {
    error "eco_pulse_edit: [$inst getName] cannot take [$master getName]"
  }
  dict set changed $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
  puts "eco_pulse_edit: [$inst getName] $before -> [$master getName] at [$inst getLocation]"
}

# legalization moves only the changed cells
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $changed $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach {inst master} $changes {
  if { [$inst getPlacementStatus] != "PLACED" } {
    error "eco_pulse_edit: [$inst getName] is [$inst getPlacementStatus], not PLACED"
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach {inst master} $changes {
  puts "eco_pulse_edit: [$inst getName] placed at [$inst getLocation]"
}

# wires of the touched nets go, so that the detailed router takes them again
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
set unguided {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  error "eco_pulse_edit: [llength $unguided] nets without guides, first [lindex $unguided 0]"
}

# the guides of each touched net against the box of its pins: a clock net whose guides leave
# that box by more than ECO_PULSE_DETOUR um goes round congestion, which delays its loads, and
# stops the stage before the detailed route
set units [$block getDbUnitsPerMicron]
set detour_limit [expr { [yerres::env ECO_PULSE_DETOUR] * $units }]
set detours {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  set box {}
  foreach iterm [$net getITerms] {
    set shape [$iterm getBBox]
    set box [yerres::pulse_grow $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  foreach bterm [$net getBTerms] {
    set shape [$bterm getBBox]
    set box [yerres::pulse_grow $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  set guides {}
  set layers {}
  foreach guide [$net getGuides] {
    set shape [$guide getBox]
    set guides [yerres::pulse_grow $guides [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    dict set layers [[$guide getLayer] getName] 1
  }
  lassign $box px0 py0 px1 py1
  lassign $guides gx0 gy0 gx1 gy1
  set out [expr { max($px0 - $gx0, $py0 - $gy0, $gx1 - $px1, $gy1 - $py1, 0) }]
  puts [format "eco_pulse_edit: net %s pins %.2f x %.2f um, guides %.2f x %.2f um on %s, %.2f um beyond the pins" \
    $name [expr { ($px1 - $px0) / double($units) }] [expr { ($py1 - $py0) / double($units) }] \
    [expr { ($gx1 - $gx0) / double($units) }] [expr { ($gy1 - $gy0) / double($units) }] \
    [join [lsort [dict keys $layers]] ,] [expr { $out / double($units) }]]
  if { $out > $detour_limit } {
    lappend detours $name
  }
}
if { [llength $detours] > 0 } {
  error "eco_pulse_edit: guides leave the box of the pins by more than [yerres::env ECO_PULSE_DETOUR] um on [join $detours {, }]"
}
puts "eco_pulse_edit: [expr { [llength $changes] / 2 }] cells changed, $destroyed nets lose their wires"
write_db [yerres::env ECO_DB_OUT]
