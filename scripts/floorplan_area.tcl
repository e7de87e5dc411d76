# cell area of a floorplan by kind, as scripts/check_floorplan.tcl counts it
#   CHECK_ODB=.../2_3_floorplan_tapcell.odb openroad -no_init -exit scripts/floorplan_area.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set kinds {macro tap sequential other}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] in {CORE_SPACER} || [regexp {^(FILLER|DECAP)} $name] } {
    continue
  }
  if { [$master isBlock] } {
    set kind macro
  } elseif { [regexp {^TAPCELL} $name] } {
    set kind tap
  } elseif { [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $name] } {
    set kind sequential
  } else {
    set kind other
  }
  incr count($kind)
  set area($kind) [expr { $area($kind) + double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
}

set total 0.0
foreach kind $kinds {
  puts [format "floorplan_area: %-10s %6d cells %9.1f um2" $kind $count($kind) $area($kind)]
  set total [expr { $total + $area($kind) }]
}
set core_area [expr { double([$core dx]) * [$core dy] / $micron / $micron }]
puts [format "floorplan_area: total %.1f um2, core %.1f um2, utilization %.3f%%" $total $core_area [expr { 100.0 * $total / $core_area }]]
