namespace eval yerres {}

proc yerres::block {} {
  return [ord::get_db_block]
}

proc yerres::plain {name} {
  return [string map {\\ ""} $name]
}

proc yerres::env {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "yerres: $name is not set"
  }
  return $::env($name)
}

proc yerres::um {dbu} {
  return [expr { double($dbu) / [[yerres::block] getDbUnitsPerMicron] }]
}

proc yerres::dbu {um} {
  return [expr { round($um * [[yerres::block] getDbUnitsPerMicron]) }]
}

proc yerres::snap {um pitch} {
  return [expr { round(floor($um / $pitch + 1e-6) * $pitch * 1000.0) / 1000.0 }]
}

# synchronizer cells listed by synthesis
proc yerres::scan_excluded {} {
  set file $::env(OBJECTS_DIR)/scan_exclude.txt
  if { ![file exists $file] } {
    error "yerres: $file is missing, synthesis did not list the synchronizer cells"
  }
  set names [dict create]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { $line == "" } {
      continue
    }
    dict set names [yerres::plain [string range $line [expr { [string first / $line] + 1 }] end]] 1
  }
  close $stream
  return $names
}

proc yerres::is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc yerres::is_latch {master} {
  return [regexp {^D[HL]Lx} [$master getName]]
}

proc yerres::is_clock_gate {master} {
  return [regexp {^ICGx} [$master getName]]
}

proc yerres::is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc yerres::port_net {name} {
  set bterm [[yerres::block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "yerres: port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [yerres::block] $name]
    $bterm connect $net
  }
  return $net
}

proc yerres::driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc yerres::macros {} {
  set found {}
  foreach inst [[yerres::block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

# the one macro of a master whose name contains a unit's instance name
proc yerres::macro {unit master} {
  set found {}
  foreach inst [yerres::macros] {
    set name [yerres::plain [$inst getName]]
    if { [[$inst getMaster] getName] == $master && [regexp "(^|\\.)${unit}(\\.|$)" $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "yerres: [llength $found] instances of $master in $unit, expected one"
  }
  return [lindex $found 0]
}

# the clock root of a sink: walk back through buffers, inverters and clock gates.
# the root is the first other driver (the mux OR3, a test mux, a port). Roots are kept by
# net, because a clock net before the tree has thousands of sinks to search for its driver.
proc yerres::clock_root {iterm} {
  variable roots
  set net [$iterm getNet]
  set start $net
  set passed {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return "unclocked"
    }
    if { [info exists roots($net)] } {
      set root $roots($net)
      break
    }
    lappend passed $net
    set bterms [$net getBTerms]
    set driver [yerres::driver $net]
    if { [llength $bterms] > 0 } {
      set root "port:[[lindex $bterms 0] getName]"
      break
    }
    if { $driver == "NULL" } {
      set root "undriven:[$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if { [yerres::is_clock_gate $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      set root "[yerres::plain [$inst getName]]/[[$driver getMTerm] getName]"
      break
    }
  }
  if { ![info exists root] } {
    error "yerres: clock trace from [[$iterm getInst] getName] is too deep"
  }
  foreach net $passed {
    set roots($net) $root
  }
  return $root
}

proc yerres::count_masters {pattern} {
  set count 0
  foreach inst [[yerres::block] getInsts] {
    if { [regexp $pattern [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

# flops within a few cells of a port, forward from an input or backward from an output
proc yerres::port_flops {bterm {depth 2}} {
  set found {}
  set frontier [list [$bterm getNet]]
  set output [expr { [$bterm getIoType] == "OUTPUT" }]
  for { set level 0 } { $level <= $depth && [llength $frontier] > 0 } { incr level } {
    set next {}
    foreach net $frontier {
      if { $net == "NULL" } {
        continue
      }
      if { $output } {
        set iterms {}
        set driver [yerres::driver $net]
        if { $driver != "NULL" } {
          set iterms [list $driver]
        }
      } else {
        set iterms [$net getITerms]
      }
      foreach iterm $iterms {
        if { !$output && ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [yerres::is_flop $master] } {
          lappend found $inst
        } elseif { ![$master isBlock] && ![yerres::is_clock_gate $master] } {
          foreach other [$inst getITerms] {
            if { [$other getSigType] in {POWER GROUND} } {
              continue
            }
            if { $output && [$other isInputSignal] } {
              lappend next [$other getNet]
            } elseif { !$output && [$other isOutputSignal] } {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# rows indexed by their lower edge, with the placed cells that already take room in them.
proc yerres::row_map {} {
  set rows [dict create]
  foreach row [[yerres::block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# place a cell at the free site nearest to x in the row nearest to y, searching outward row by row.
# occupied space is kept in the dict named by taken, keyed by row.
proc yerres::place_near {inst x y taken_name} {
  upvar $taken_name taken
  set block [yerres::block]
  set site [yerres::dbu 0.054]
  set row_height [yerres::dbu 0.27]
  set width [[$inst getMaster] getWidth]
  set rows [yerres::row_map]
  set target_row [expr { round(double($y) / $row_height) * $row_height }]
  set reach [expr { 40 * 4 * $site }]
  for { set step 0 } { $step < 200 } { incr step } {
    foreach row_y [list [expr { $target_row + $step * $row_height }] [expr { $target_row - $step * $row_height }]] {
      if { ![dict exists $rows $row_y] } {
        continue
      }
      foreach segment [dict get $rows $row_y] {
        lassign $segment row_left row_right orient
        set slot [expr { $row_left + round(double($x - $row_left) / $site) * $site }]
        set slot [expr { max($row_left, min($slot, $row_right - $width)) }]
        # a segment on the far side of a macro is skipped, since the rows above and below are
        # nearer. Taking it put 120 stage 2 flops of the pass-through beside the west pins in
        # r15 and r18.
        if { abs($slot - $x) > $reach } {
          continue
        }
        set used {}
        if { [dict exists $taken $row_y] } {
          set used [dict get $taken $row_y]
        }
        foreach {offset} [list 0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 24 -24 32 -32 40 -40] {
          set left [expr { $slot + $offset * $site * 4 }]
          if { $left < $row_left || $left + $width > $row_right } {
            continue
          }
          set free 1
          foreach span $used {
            if { $left < [lindex $span 1] && $left + $width > [lindex $span 0] } {
              set free 0
              break
            }
          }
          if { $free } {
            $inst setOrient $orient
            $inst setLocation $left $row_y
            dict lappend taken $row_y [list $left [expr { $left + $width }]]
            return 1
          }
        }
      }
    }
  }
  return 0
}

# space that fixed cells (taps, end caps) already hold, by row
proc yerres::fixed_space {} {
  set taken [dict create]
  foreach inst [[yerres::block] getInsts] {
    if { ![$inst isFixed] } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}
