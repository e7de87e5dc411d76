source flow/lib.tcl

proc fail {text} {
  puts "pass_through_tracks: FAIL $text"
  exit 1
}

foreach name {TRACKS_DB TRACKS_PART TRACKS_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
set database $::env(TRACKS_DB)
if { ![file exists $database] } {
  fail "$database is missing"
}
set part $::env(TRACKS_PART)
if { $part ni {routed global} } {
  fail "TRACKS_PART is $part, not routed or global"
}
set horizontal {M2 M4 M6}

# bus nets
# every net of a data or side bit from its west pin through buffers, inverters and both stages
# to its east pin
proc bus_nets {block} {
  set nets [dict create]
  set stage2 [dict create]
  foreach bterm [$block getBTerms] {
    if { ![regexp {^pt_in_(data|side)\[} [$bterm getName]] } {
      continue
    }
    set frontier [list [$bterm getNet]]
    for { set depth 0 } { $depth < 16 && [llength $frontier] > 0 } { incr depth } {
      set next {}
      foreach net $frontier {
        if { $net == "NULL" || [dict exists $nets [$net getName]] } {
          continue
        }
        dict set nets [$net getName] [list $net [$bterm getName]]
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set cell [$load getInst]
          set master [$cell getMaster]
          set cell_name [yerres::plain [$cell getName]]
          if { [yerres::is_flop $master] } {
            if { ![regexp {^u_pass_through\.(west|out)_(data|side)\[} $cell_name -> stage] || [[$load getMTerm] getName] != "D" } {
              continue
            }
            if { $stage == "out" } {
              dict set stage2 $cell_name [yerres::um [[$cell getBBox] xMax]]
            }
          } elseif { ![regexp {^(BUF|INV|HB)} [$master getName]] } {
            continue
          }
          foreach output [$cell getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [list $nets $stage2]
}

# horizontal wire shapes of a routed net, as {layer y left right} in um
proc net_segments {net} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set found {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { $layer ni $::horizontal } {
        continue
      }
      set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
      lappend found [list $layer [yerres::um $y] [yerres::um [$shape xMin]] [yerres::um [$shape xMax]]]
    }
  }
  return $found
}

proc track_positions {block layer_name} {
  foreach grid [$block getTrackGrids] {
    if { [[$grid getTechLayer] getName] == $layer_name } {
      return [lmap y [$grid getGridY] { yerres::um $y }]
    }
  }
  error "no track grid on $layer_name"
}

if { [catch {

  read_db $database
  set block [yerres::block]
  set core [$block getCoreArea]
  set core_left [yerres::um [$core xMin]]
  set core_right [yerres::um [$core xMax]]
  set width [expr { $core_right - $core_left }]
  set middle_left [expr { $core_left + $width / 3.0 }]
  set middle_right [expr { $core_left + 2.0 * $width / 3.0 }]

  # band of the pass-through pins
  set low 1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    if { [regexp {^pt_(in|out)_(data|side)} [$bterm getName]] } {
      set box [$bterm getBBox]
      set y [yerres::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set low [expr { min($low, $y) }]
      set high [expr { max($high, $y) }]
    }
  }
  if { $low > $high } {
    fail "no pass-through pins in $database"
  }

  lassign [bus_nets $block] nets stage2
  set pin_height [dict create]
  foreach bterm [$block getBTerms] {
    if { [regexp {^pt_in_(data|side)\[} [$bterm getName]] } {
      set box [$bterm getBBox]
      dict set pin_height [$bterm getName] [yerres::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  if { [dict size $stage2] != 280 } {
    fail "[dict size $stage2] stage 2 flops reached from the 280 west pins"
  }

  # queue logic: the middle 80% of the cell positions of both request queues
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { [regexp {^u_(rdq|wrq)\.} [yerres::plain [$inst getName]]] } {
      set box [$inst getBBox]
      lappend xs [yerres::um [$box xMin]]
      lappend ys [yerres::um [$box yMin]]
    }
  }
  if { [llength $xs] < 100 } {
    fail "only [llength $xs] cells of the request queues found"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  set queue_box [list [lindex $xs [expr { $count / 10 }]] [lindex $ys [expr { $count / 10 }]] \
    [lindex $xs [expr { $count * 9 / 10 }]] [lindex $ys [expr { $count * 9 / 10 }]]]

  if { $part == "routed" } {
    set astray 0
    dict for {name right} $stage2 {
      if { $right < $core_right - 10.0 } {
        incr astray
      }
    }

    # routed bus: layers, and the track on which each bit crosses the middle of the core
    set centre [expr { ($core_left + $core_right) / 2.0 }]
    set layer_length [dict create M2 0.0 M4 0.0 M6 0.0]
    set crossing [dict create]
    set bus_segments [dict create]
    dict for {name entry} $nets {
      lassign $entry net bit
      set segments [net_segments $net]
      dict set bus_segments $name $segments
      foreach segment $segments {
        lassign $segment layer y left right
        dict set layer_length $layer [expr { [dict get $layer_length $layer] + $right - $left }]
        if { $left <= $centre && $right >= $centre } {
          dict lappend crossing $bit [list $layer $y]
        }
      }
    }
    set crossing_layers [dict create]
    set level 0
    set below 0
    set offsets {}
    dict for {bit runs} $crossing {
      lassign [lindex $runs 0] layer y
      dict incr crossing_layers $layer
      if { $y < $low - 0.5 } {
        incr below
      }
      set offset [expr { abs($y - [dict get $pin_height $bit]) }]
      lappend offsets $offset
      if { $offset <= 0.5 } {
        incr level
      }
    }
    set offsets [lsort -real $offsets]

    # tracks taken at cut lines by the routed wires of every signal net
    set cuts {}
    for { set step 1 } { $step < 8 } { incr step } {
      lappend cuts [expr { $core_left + $step * $width / 8.0 }]
    }
    set occupied [dict create]
    set occupied_bus [dict create]
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set name [$net getName]
      set bus [dict exists $bus_segments $name]
      set segments [expr { $bus ? [dict get $bus_segments $name] : [net_segments $net] }]
      foreach segment $segments {
        lassign $segment layer y left right
        foreach cut $cuts {
          if { $left <= $cut && $right >= $cut } {
            dict set occupied $layer $cut [format %.3f $y] 1
            if { $bus } {
              dict set occupied_bus $layer $cut [format %.3f $y] 1
            }
          }
        }
      }
    }

    # tracks blocked at the cuts by the power grid and by the macros below M5
    set blocked [dict create]
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] } {
            continue
          }
          set layer [[$box getTechLayer] getName]
          if { $layer ni $horizontal } {
            continue
          }
          foreach cut $cuts {
            if { [yerres::um [$box xMin]] <= $cut && [yerres::um [$box xMax]] >= $cut } {
              dict lappend blocked "$layer $cut" [list [yerres::um [$box yMin]] [yerres::um [$box yMax]]]
            }
          }
        }
      }
    }
    foreach inst [yerres::macros] {
      set box [$inst getBBox]
      foreach layer {M2 M4} {
        foreach cut $cuts {
          if { [yerres::um [$box xMin]] <= $cut && [yerres::um [$box xMax]] >= $cut } {
            dict lappend blocked "$layer $cut" [list [yerres::um [$box yMin]] [yerres::um [$box yMax]]]
          }
        }
      }
    }

    set out [open $::env(TRACKS_OUT) w]
    puts $out "routed database $database"
    puts $out [format "pass-through pins from y %.2f to %.2f um, core x %.2f to %.2f um" $low $high $core_left $core_right]
    puts $out [format "request queue cells (middle 80%%): x %.1f to %.1f um, y %.1f to %.1f um" \
      [lindex $queue_box 0] [lindex $queue_box 2] [lindex $queue_box 1] [lindex $queue_box 3]]
    puts $out ""
    puts $out "bus: 280 bits in [dict size $nets] nets, $astray of the 280 stage 2 flops more than 10 um from the east edge"
    puts $out [format "routed horizontal length of the bus: M2 %.0f um, M4 %.0f um, M6 %.0f um" \
      [dict get $layer_length M2] [dict get $layer_length M4] [dict get $layer_length M6]]
    puts $out [format "bits crossing x %.1f um: %d (%s), %d of them within 0.5 um of their pin height, median offset %.1f um, largest %.1f um" \
      $centre [dict size $crossing] [lsort -stride 2 -index 0 $crossing_layers] $level \
      [lindex $offsets [expr { [llength $offsets] / 2 }]] [lindex $offsets end]]
    puts $out [format "bits crossing there below the band: %d" $below]
    puts $out ""
    puts $out "horizontal tracks taken by routed signal wires at cut lines, of the tracks that the grid and the macros leave free"
    puts $out [format "%-6s %6s %-23s %-23s %s" layer x "in the band" "south of the band" "bus tracks in the band"]
    foreach layer $horizontal {
      set tracks [track_positions $block $layer]
      foreach cut $cuts {
        set counts [dict create band_free 0 band_used 0 south_free 0 south_used 0 bus 0]
        set spans {}
        if { [dict exists $blocked "$layer $cut"] } {
          set spans [dict get $blocked "$layer $cut"]
        }
        foreach y $tracks {
          if { $y >= $low - 0.5 && $y <= $high + 0.5 } {
            set zone band
          } elseif { $y < $low } {
            set zone south
          } else {
            continue
          }
          set hit 0
          foreach span $spans {
            if { $y >= [lindex $span 0] && $y <= [lindex $span 1] } {
              set hit 1
              break
            }
          }
          if { $hit } {
            continue
          }
          dict incr counts ${zone}_free
          set key [format %.3f $y]
          if { [dict exists $occupied $layer $cut $key] } {
            dict incr counts ${zone}_used
            if { [dict exists $occupied_bus $layer $cut $key] } {
              dict incr counts bus
            }
          }
        }
        set shares {}
        foreach zone {band south} {
          set free [dict get $counts ${zone}_free]
          lappend shares [dict get $counts ${zone}_used] $free [expr { $free ? 100.0 * [dict get $counts ${zone}_used] / $free : 0.0 }]
        }
        puts $out [format "%-6s %6.1f %4d of %4d %5.1f%%    %4d of %4d %5.1f%%    %4d" $layer $cut {*}$shares [dict get $counts bus]]
      }
    }
    puts $out ""
    close $out
    puts "pass_through_tracks: PASS routed: [dict size $nets] bus nets, [dict size $crossing] bits across the middle, $astray stage 2 flops away from the east edge"
  } else {

    # global route: usage and capacity that the router stored for each gcell. The stored usage
    # counts the layer adjustment and the blockages as used.
    set grid [$block getGCellGrid]
    if { $grid == "NULL" } {
      fail "$database holds no gcell grid"
    }
    set grid_x [lmap x [$grid getGridX] { yerres::um $x }]
    set grid_y [lmap y [$grid getGridY] { yerres::um $y }]
    set tech [ord::get_db_tech]

    # bus guides across the middle cut
    set centre [expr { ($core_left + $core_right) / 2.0 }]
    set guide_layers [dict create]
    set guided 0
    dict for {name entry} $nets {
      set guides [[lindex $entry 0] getGuides]
      if { [llength $guides] > 0 } {
        incr guided
      }
      foreach guide $guides {
        set box [$guide getBox]
        if { [yerres::um [$box xMin]] <= $centre && [yerres::um [$box xMax]] >= $centre } {
          dict incr guide_layers [[$guide getLayer] getName]
        }
      }
    }
    if { $guided == 0 } {
      fail "$database holds no guides for the bus"
    }

    set out [open $::env(TRACKS_OUT) a]
    puts $out "global-routed database $database"
    puts $out "bus guides across x [format %.1f $centre] um: [lsort -stride 2 -index 0 $guide_layers]"
    puts $out "gcells of [format %.2f [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]] um, stored usage over capacity (%), the layer adjustment and blockages counted as used"
    puts $out [format "%-6s %-24s %7s %7s %7s %7s %7s" layer region gcells mean max ">=90%" ">100%"]
    set regions [list \
      "west pins, first 10 um" [list $core_left [expr { $core_left + 10 }] $low $high] \
      "east pins, last 10 um" [list [expr { $core_right - 10 }] $core_right $low $high] \
      "band, middle third" [list $middle_left $middle_right $low $high] \
      "band, all of it" [list $core_left $core_right $low $high] \
      "south of the band" [list $core_left $core_right [lindex $grid_y 0] $low] \
      "queues" [list [lindex $queue_box 0] [lindex $queue_box 2] [lindex $queue_box 1] [lindex $queue_box 3]]]
    foreach layer $horizontal {
      set tech_layer [$tech findLayer $layer]
      foreach {label box} $regions {
        lassign $box left right bottom top
        set cells 0
        set sum 0.0
        set peak 0.0
        set busy 0
        set over 0
        for { set i 0 } { $i < [llength $grid_x] } { incr i } {
          set x [lindex $grid_x $i]
          if { $x < $left || $x >= $right } {
            continue
          }
          for { set j 0 } { $j < [llength $grid_y] } { incr j } {
            set y [lindex $grid_y $j]
            if { $y < $bottom || $y >= $top } {
              continue
            }
            set capacity [$grid getCapacity $tech_layer $i $j]
            if { $capacity <= 0 } {
              continue
            }
            set share [expr { 100.0 * [$grid getUsage $tech_layer $i $j] / $capacity }]
            incr cells
            set sum [expr { $sum + $share }]
            set peak [expr { max($peak, $share) }]
            if { $share >= 90.0 } {
              incr busy
            }
            if { $share > 100.0 } {
              incr over
            }
          }
        }
        if { $cells == 0 } {
          fail "no gcell of $layer in the region $label"
        }
        puts $out [format "%-6s %-24s %7d %7.1f %7.1f %7d %7d" $layer $label $cells [expr { $sum / $cells }] $peak $busy $over]
      }
    }
    close $out
    puts "pass_through_tracks: PASS global: [dict size $nets] bus nets, $guided with guides"
  }
} message] } {
  fail $message
}
