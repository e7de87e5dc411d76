source flow/lib.tcl

set block [yerres::block]

# pass-through columns free again for repair and legalization
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# clock mux
# the mux cells go to the centroid of the clk_mc sinks, so that the tree below them is short.
# the pin route from clk_hi and clk_lo to the centre is part of the mux's own budget.
set mux_cells {}
set mux_root ""
foreach inst [$block getInsts] {
  if { ![regexp {^u_clk_mux\.} [yerres::plain [$inst getName]]] } {
    continue
  }
  lappend mux_cells $inst
  if { [yerres::plain [$inst getName]] == "u_clk_mux.u_or" } {
    set mux_root "u_clk_mux.u_or/Y"
  }
}
if { $mux_root == "" } {
  error "place: no output cell u_or in u_clk_mux"
}
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [yerres::is_flop $master] } {
    set clock_pins {CLK}
  } elseif { [$master isBlock] } {
    set clock_pins {rclk wclk}
  } else {
    continue
  }
  foreach pin $clock_pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [yerres::clock_root $iterm] != $mux_root } {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x + [$master getWidth] / 2.0 }]
    set sum_y [expr { $sum_y + $y + [$master getHeight] / 2.0 }]
    incr sinks
  }
}
if { $sinks == 0 } {
  error "place: no sinks found below $mux_root"
}
set centre_x [expr { round($sum_x / $sinks) }]
set centre_y [expr { round($sum_y / $sinks) }]
set step 0
foreach inst $mux_cells {
  $inst setLocation [expr { $centre_x + ($step % 3) * [yerres::dbu 1.0] }] [expr { $centre_y + ($step / 3) * [yerres::dbu 0.27] }]
  $inst setPlacementStatus PLACED
  incr step
}
puts [format "place: %d clk_mc sinks, mux cells moved to their centroid (%.1f, %.1f)" $sinks [yerres::um $centre_x] [yerres::um $centre_y]]

source flow/scan_stitch.tcl

# port buffers
# every port meets the logic through one buffer of its own beside the pin, as the electrical
# sign-off asks. The stock port buffering runs before the scan chains are stitched, so r15 kept
# 24 ports without a buffer: the clock inputs, which the stock step leaves out, test_mode and
# the scan ports. Clock inputs take the tree's buffer cell. The buffers are edited in the
# database like the scan cells (the resizer's insert_buffer stops on the stitched netlist,
# EST-0104). They are not marked dont_touch: repair then could not buffer the long wire from
# a scan-out gate to its port buffer (RSZ-3006 in the first r16 trial).
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set name [$bterm getName]
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    # an input that no logic reads
    continue
  }
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1
       && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  if { [regexp {^(clk_|scan_clk$)} $name] } {
    set cell BUFx12_ASAP7_75t_SL
  } else {
    set cell BUFx4_ASAP7_75t_R
  }
  set box [$bterm getBBox]
  set buffer [yerres::scan_cell $cell port_buf_$port_buffers \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set inner [yerres::new_net port_net_$port_buffers]
  $inner setSigType [$net getSigType]
  # the port keeps its net, which then reaches only the buffer; the logic moves to the inner net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr port_buffers
}
puts "place: $port_buffers ports given a buffer of their own"
