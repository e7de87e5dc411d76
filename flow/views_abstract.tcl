source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/lib.tcl

set database [yerres::env VIEWS_DB]
if { ![file exists $database] } {
  error "views: $database is missing"
}
read_db $database
set block [yerres::block]

# abstract
# every routing layer that the block uses is blocked whole, so the top routes across it
# on M8 and M9 only.
set lef [yerres::env VIEWS_LEF]
write_abstract_lef -bloat_occupied_layers $lef

# netlists
# the physical netlist holds every instance with its supply pins, and the timing netlist all
# but the taps, fill and decaps. The logic netlist leaves out the tie cells too and writes
# their nets as constants. The SPEF names the tie cells' pins, so timing reads the netlist
# that keeps them.
set physical [find_physical_only_masters]
set ties {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^TIE(HI|LO)} [$master getName]] } {
      lappend ties [$master getName]
    }
  }
}
set physical_netlist [yerres::env VIEWS_PHYSICAL_NETLIST]
write_verilog -include_pwr_gnd $physical_netlist
set timing_netlist [yerres::env VIEWS_NETLIST]
write_verilog -remove_cells $physical $timing_netlist
set netlist [yerres::env VIEWS_LOGIC_NETLIST]
write_verilog -remove_cells [concat $physical $ties] $netlist

# a port bit keeps its bus syntax, other names with special characters are escaped
proc yerres::verilog_name { net } {
  set name [$net getName]
  set port [regexp {^[A-Za-z_][A-Za-z0-9_]*\[\d+\]$} $name]
  if { [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] || $port && [llength [$net getBTerms]] > 0 } {
    return $name
  }
  return "\\$name "
}

set constants {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni $ties } {
    continue
  }
  set value [expr { [string match TIEHI* $master] ? "1'b1" : "1'b0" }]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend constants "  assign [yerres::verilog_name [$iterm getNet]] = $value;"
    }
  }
}
set stream [open $netlist]
set text [read $stream]
close $stream
set end [string last "endmodule" $text]
if { $end < 0 } {
  error "views: $netlist has no endmodule"
}
set stream [open $netlist w]
puts -nonewline $stream "[string range $text 0 [expr { $end - 1 }]][join $constants "\n"]\n[string range $text $end end]"
close $stream

proc yerres::read_text { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# abstract: outline, one pin for each port, obstructions
set text [yerres::read_text $lef]
set die [$block getDieArea]
set width [yerres::um [$die dx]]
set height [yerres::um [$die dy]]
if { ![regexp -line "^\\s*MACRO [$block getName]\\s*$" $text] } {
  error "views: $lef has no macro [$block getName]"
}
if { ![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text line lef_width lef_height]
     || abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001 } {
  error "views: $lef does not give the die of $width by $height um"
}
set pins [dict create]
foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $text] {
  dict set pins $name 1
}
set missing {}
foreach bterm [$block getBTerms] {
  if { ![dict exists $pins [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "views: [llength $missing] ports have no pin in $lef ([lrange $missing 0 4])"
}
set obstructions [regexp -all -line {^\s*OBS\s*$} $text]
if { $obstructions != 1 } {
  error "views: $lef has $obstructions obstruction sections, expected one"
}
puts "views: $lef, [llength [$block getBTerms]] pins, $lef_width by $lef_height um"

# netlists: the timing one with every instance that has logic, the logic one without the ties,
# the physical one with every instance
proc yerres::instances { file } {
  set text [yerres::read_text $file]
  set found {}
  foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if { $master ni {module input output inout wire} } {
      lappend found $master
    }
  }
  return $found
}

proc yerres::check_netlist { file left_out } {
  set expected 0
  foreach inst [[yerres::block] getInsts] {
    if { [[$inst getMaster] getName] ni $left_out } {
      incr expected
    }
  }
  set masters [yerres::instances $file]
  set stray [lsort -unique [lmap master $masters { expr { $master in $left_out ? $master : [continue] } }]]
  if { [llength $stray] > 0 } {
    error "views: $file holds cells that it leaves out ($stray)"
  }
  if { [llength $masters] != $expected } {
    error "views: $file holds [llength $masters] instances, the database $expected"
  }
  return $expected
}

set count [yerres::check_netlist $timing_netlist $physical]
puts "views: $timing_netlist, $count instances, [llength $physical] physical-only masters left out"

set count [yerres::check_netlist $netlist [concat $physical $ties]]
set assigned [regexp -all -line {^\s*assign .* = 1'b[01];$} [yerres::read_text $netlist]]
if { $assigned != [llength $constants] } {
  error "views: $netlist has $assigned constant nets, the database [llength $constants] tie outputs"
}
puts "views: $netlist, $count instances, [llength $constants] tie nets as constants"

set count [yerres::check_netlist $physical_netlist {}]
puts "views: $physical_netlist, $count instances"

# pin order: each signal port by edge, west to east and south to north
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    error "views: port [$bterm getName] has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list north [expr { [$die yMax] - [$box yMax] }] south [expr { [$box yMin] - [$die yMin] }] \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }]]
  set edge ""
  foreach {side distance} $distances {
    if { $distance == 0 } {
      set edge $side
    }
  }
  if { $edge == "" } {
    error "views: port [$bterm getName] is on no edge"
  }
  set position [expr { $edge in {north south} ? $x : $y }]
  lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] [yerres::um $x] [yerres::um $y]]
}
set order [yerres::env VIEWS_PINS]
set stream [open $order w]
puts $stream "# generated by flow/views_abstract.tcl from the routed database; edge, position along it, port, layer, pin centre in um"
set count 0
foreach edge {north south west east} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side position name layer x y
    puts $stream [format "%-5s %3d %-22s %-3s %8.3f %8.3f" $edge [incr index] $name $layer $x $y]
    incr count
  }
}
close $stream
puts "views: $order, $count signal ports"
