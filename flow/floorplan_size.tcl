source flow/lib.tcl

# core outline from the scan netlist: standard cells, the tap cells that the rows will take
# and the macros, over the core at the target utilization, 2:1 with the long side east-west.
set block [yerres::block]
set site_width 0.054
set row_height 0.27
set tap_pitch 25.0
set tap_area [expr { 0.108 * $row_height }]

# synthesis buffers are removed right after this step (REMOVE_ABC_BUFFERS), so they are left out.
set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [yerres::um [$master getWidth]] * [yerres::um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { $::env(REMOVE_ABC_BUFFERS) && [regexp {^BUFx} [$master getName]] } {
    set buffer_area [expr { $buffer_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization [expr { [yerres::env TARGET_UTILIZATION] / 100.0 }]
set aspect [yerres::env CORE_ASPECT]
set tap_estimate 0.0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set core_area [expr { ($cell_area + $macro_area + $tap_estimate) / $utilization }]
  set height [expr { sqrt($core_area / $aspect) }]
  set width [expr { $aspect * $height }]
  set rows [expr { int($height / $row_height) }]
  set tap_estimate [expr { $rows * (int($width / $tap_pitch) + 2) * $tap_area }]
}
set height [expr { round(ceil($height / $row_height)) * $row_height }]
set width [expr { round(ceil($width / $site_width)) * $site_width }]
puts [format "floorplan: the netlist asks for a core of %.3f x %.3f um at %.0f%% utilization" $width $height [expr { 100 * $utilization }]]

# outline fixed at RTL freeze
# the size derived above moves with every change of the netlist (r17 came out 0.27 um larger
# each way), so the core is the frozen outline whenever one is given
if { [info exists ::env(FROZEN_CORE_UM)] && $::env(FROZEN_CORE_UM) != "" } {
  lassign $::env(FROZEN_CORE_UM) width height
}

set margin [yerres::env CORE_MARGIN_UM]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]

puts [format "floorplan: cells %.1f um2 (buffers %.1f um2 left out), macros %.1f um2, taps about %.1f um2" $cell_area $buffer_area $macro_area $tap_estimate]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), %.1f%% utilization" $width $height [expr { $width * $height }] \
  [expr { 100.0 * ($cell_area + $macro_area + $tap_estimate) / ($width * $height) }]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
