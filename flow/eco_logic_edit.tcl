# the logic patch placed into the routed database, run in a session of its own by eco_logic.tcl
source flow/lib.tcl

read_db [yerres::env ECO_DB]
set block [yerres::block]
remove_fillers
if { ![grt::have_routes] } {
  error "eco_logic_edit: [yerres::env ECO_DB] has no global routes"
}
source flow/grt_pre.tcl

# names as the Verilog writer gives them, with odb's escapes on brackets where it keeps them
proc yerres::logic_find {kind name} {
  set block [yerres::block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr { $kind == "net" ? [$block findNet $candidate] : [$block findInst $candidate] }]
    if { $object != "NULL" } {
      return $object
    }
  }
  error "eco_logic_edit: no $kind $name"
}

# port connections and starting places
set port_net [dict create]
set port_pins [dict create]
set port_driven [dict create]
set near [dict create]
set stream [open [yerres::env ECO_CONNECTIONS]]
foreach line [split [string trim [read $stream]] "\n"] {
  set fields [split $line]
  switch [lindex $fields 0] {
    input {
      dict set port_net [lindex $fields 1] [yerres::logic_find net [lindex $fields 2]]
    }
    pin {
      set inst [yerres::logic_find inst [lindex $fields 2]]
      set iterm [$inst findITerm [lindex $fields 3]]
      if { $iterm == "NULL" } {
        error "eco_logic_edit: no pin [lindex $fields 3] on [lindex $fields 2]"
      }
      dict lappend port_pins [lindex $fields 1] $iterm
    }
    driver {
      dict set port_driven [lindex $fields 1] [yerres::logic_find net [lindex $fields 2]]
    }
    near {
      dict set near [lindex $fields 1] [[yerres::logic_find inst [lindex $fields 2]] getLocation]
    }
    default {
      error "eco_logic_edit: unparsed line $line"
    }
  }
}
close $stream

# patch cells from synthesis
set stream [open [yerres::env ECO_PATCH_CELLS]]
set text [read $stream]
close $stream
set cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\?[^\s(]+)\s*\(([^;]*)\);} $text] {
  if { $master in {module input output wire assign} } {
    continue
  }
  if { [[ord::get_db] findMaster $master] == "NULL" } {
    error "eco_logic_edit: no master $master"
  }
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    lappend pins $pin [string trim [string trimleft [string trim $net] \\]]
  }
  lappend cells [list [string trimleft $name \\] $master $pins]
}
if { [regexp {\n\s*assign\s} $text] } {
  error "eco_logic_edit: the patch holds an assignment"
}
puts "eco_logic_edit: [llength $cells] patch cells, [dict size $port_net] inputs, [dict size $port_pins] outputs to pins,\
  [dict size $port_driven] to nets whose driver they replace"

# nets of the patch: inputs are routed nets, outputs and inner wires new ones
set touched [dict create]
set nets [dict create]
dict for {port net} $port_net {
  dict set nets $port $net
}
proc yerres::logic_net {name} {
  upvar nets nets
  if { ![dict exists $nets $name] } {
    set net [odb::dbNet_create [yerres::block] "eco_logic_$name"]
    if { $net == "NULL" } {
      error "eco_logic_edit: net eco_logic_$name exists"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

# each output pin leaves its old net for the patch, and each driven net its old driver, whose
# inputs then lose a load
set losing [dict create]
set replaced 0
dict for {port net} $port_driven {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || [[$driver getMaster] isSequential] } {
    error "eco_logic_edit: [$net getName] has no combinational driver to replace"
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && ![$input isSpecial] && [$iterm isInputSignal] } {
      dict set losing [$input getName] $input
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  incr replaced
  dict set nets $port $net
  dict set touched [$net getName] 1
}

set moved {}
dict for {port iterms} $port_pins {
  foreach iterm $iterms {
    set old [$iterm getNet]
    if { $old != "NULL" } {
      dict set losing [$old getName] $old
    }
    $iterm disconnect
    lappend moved $port $iterm
  }
}

# the global router reroutes every net whose pins change from here on and takes its wires, so
# pins leave their nets before it starts. A net that only lost a pin keeps its wires, with a stub
# where the pin was: in r32 two queue entries' valid outputs routed again from 5 to 22 fF of wire.
global_route -start_incremental

set added {}
set new [dict create]
foreach {port iterm} $moved {
  set net [yerres::logic_net $port]
  $iterm connect $net
  dict set touched [$net getName] 1
}
foreach cell $cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_logic_$name"]
  if { $inst == "NULL" } {
    error "eco_logic_edit: cell eco_logic_$name exists"
  }
  if { [dict exists $near $name] } {
    $inst setLocation {*}[dict get $near $name]
    $inst setPlacementStatus PLACED
  }
  lappend added $inst
  dict set new $inst 1
  foreach {pin name} $pins {
    set net [yerres::logic_net $name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# cells whose outputs lost every load go, and with them the cells in front that are left unread
# the global router keeps its dirty nets until the end of the incremental route, so nets left
# without pins are destroyed after it
set removed 0
set dead {}
set pending [dict keys $losing]
while { [llength $pending] > 0 } {
  set next [dict create]
  foreach name [lsort -unique $pending] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { $driver != "NULL" && ![[$driver getMaster] isSequential] } {
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if { $input != "NULL" && ![$input isSpecial] && [$iterm isInputSignal] } {
          dict set next [$input getName] 1
          dict set touched [$input getName] 1
        }
        $iterm disconnect
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    dict unset touched $name
    if { [llength [$net getITerms]] == 0 } {
      lappend dead $name
    }
  }
  set pending [dict keys $next]
}
puts "eco_logic_edit: $replaced drivers replaced, $removed cells left unread removed"

# placement: a cell that the patch places starts where it says, each other new cell at the centre
# of the routed cells that it connects to or else of its placed neighbours, and legalization moves
# only the new cells
proc yerres::logic_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour != $inst && [dict exists $placed $neighbour] } {
        lassign [dict get $placed $neighbour] nx ny
        set x [expr { $x + $nx }]
        set y [expr { $y + $ny }]
        incr count
      }
    }
  }
  return [expr { $count ? [list [expr { $x / $count }] [expr { $y / $count }]] : {} }]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {PLACED LOCKED FIRM} } {
    dict set placed $inst [$inst getLocation]
  }
}
set waiting {}
foreach inst $added {
  if { [$inst getPlacementStatus] != "PLACED" } {
    lappend waiting $inst
  }
}
while { [llength $waiting] > 0 } {
  set still {}
  foreach inst $waiting {
    set centre [yerres::logic_centre $inst $placed]
    if { $centre == {} } {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst $centre
  }
  if { [llength $still] == [llength $waiting] } {
    error "eco_logic_edit: [llength $still] patch cells connect to no placed cell"
  }
  set waiting $still
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $new $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of touched nets go, so that the detailed router takes them again
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
foreach name [lsort -unique $dead] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
set unguided {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  error "eco_logic_edit: [llength $unguided] nets without guides, first [lindex $unguided 0]"
}
puts "eco_logic_edit: [llength $added] cells added, $destroyed nets lose their wires"
write_db [yerres::env ECO_DB_OUT]
