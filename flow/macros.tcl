source flow/lib.tcl

set block [yerres::block]
set core [$block getCoreArea]
set core_x [yerres::um [$core xMin]]
set core_y [yerres::um [$core yMin]]
set core_width [yerres::um [$core dx]]
set core_height [yerres::um [$core dy]]
set site_width 0.054
set row_height 0.27
# the SRAMs' pins sit on the M4 tracks (0.048 um) only when the macro's bottom edge is a
# multiple of 0.048 um from the die origin, and rows of 0.27 um meet that every 2.16 um. In
# r14 the payload SRAMs stood at 17.010 um, 18 nm off the tracks, and detailed routing
# stalled at about 2,900 violations at their pins.
set macro_pitch 2.16

# macro plan, in fractions of the core. The FIFOs sit on the north edge beside their fabric
# pins and the payload SRAMs just below the middle beside their queues. Every SRAM has its pins
# on its left edge, so MY turns them east and R0 keeps them west, towards the centre where
# their logic sits. The issued-command FIFO stands east of its fabric ports, so that both its read
# data to them and its write data from the south meet its west-facing pins. The read queue's
# payload SRAM stands below the read-request FIFO, so that its write data from that FIFO and its
# read data to the centre both arrive at its east-facing pins. A payload top at 0.5 keeps M4 free
# in the northern half for the pass-through.
#   unit          master             anchor  x     top   orientation
set plan {
  u_fifo_rd     fakeregfile_32x46  left   0.10  1.0   MY
  u_fifo_wr     fakeregfile_32x46  left   0.29  1.0   MY
  u_fifo_iss    fakeregfile_32x46  right  0.75  1.0   R0
  u_fifo_cpl    fakeregfile_32x46  right  0.90  1.0   R0
  u_rdq_payload fakeregfile_64x64  left   0.10  0.5   MY
  u_wrq_payload fakeregfile_64x64  right  0.78  0.5   R0
}

set keepout [yerres::env MACRO_PIN_KEEPOUT_UM]
set halo [yerres::env MACRO_ROWS_HALO_X]
foreach {unit master anchor x top orientation} $plan {
  set inst [yerres::macro $unit $master]
  set width [yerres::um [[$inst getMaster] getWidth]]
  set height [yerres::um [[$inst getMaster] getHeight]]
  set left [expr { $x * $core_width }]
  if { $anchor == "right" } {
    set left [expr { $left - $width }]
  }
  set left [expr { $core_x + [yerres::snap $left $site_width] }]
  set bottom [yerres::snap [expr { $core_y + $top * $core_height - $height }] $macro_pitch]
  $inst setOrient $orientation
  $inst setLocation [yerres::dbu $left] [yerres::dbu $bottom]
  $inst setPlacementStatus FIRM

  # soft blockage on the pin side. Global placement keeps logic out of it, so that the hold
  # buffers on the SRAM inputs find room next to the pins later.
  if { $orientation == "MY" } {
    set pin_side [list [expr { $left + $width + $halo }] [expr { $left + $width + $halo + $keepout }]]
  } else {
    set pin_side [list [expr { $left - $halo - $keepout }] [expr { $left - $halo }]]
  }
  set blockage [odb::dbBlockage_create $block [yerres::dbu [lindex $pin_side 0]] [yerres::dbu [expr { $bottom - $halo }]] \
    [yerres::dbu [lindex $pin_side 1]] [yerres::dbu [expr { min($bottom + $height + $halo, $core_y + $core_height) }]]]
  $blockage setSoft
  puts [format "macros: %-34s %-18s %-2s at (%.3f, %.3f)" [$inst getName] $master $orientation $left $bottom]
}
