source flow/lib.tcl

set block [yerres::block]

# SRAM clock pins back onto the register tree
# each pin gets a tree buffer of its own beside the macro, fed from the net above the leaf of
# the nearest flop whose clock comes, through tree buffers only, from the driver that fed the
# pin before the tree. A leaf behind a clock gate would stop the macro's clock with the gate,
# so such leaves are never taken. In r18 the pins hung on the leaves themselves, and their
# 25 fF each made those leaves up to 34 ps later than the median register at the slow corner,
# the latest sinks of clk_mc and the cause of longer hold chains at the SRAMs' data pins.
proc yerres::leaf_root {net} {
  variable leaf_roots
  set start $net
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [info exists leaf_roots($net)] } {
      set leaf_roots($start) $leaf_roots($net)
      return $leaf_roots($net)
    }
    set driver [yerres::driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set leaf_roots($start) "[$inst getName]/[[$driver getMTerm] getName]"
    return $leaf_roots($start)
  }
  set leaf_roots($start) ""
  return ""
}

set flop_clocks {}
foreach inst [$block getInsts] {
  if { [yerres::is_flop [$inst getMaster]] } {
    set iterm [$inst findITerm CLK]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend flop_clocks $iterm
    }
  }
}

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set count 0
foreach entry $::yerres_sram_clocks {
  lassign $entry name pin root
  set macro [$block findInst $name]
  set iterm [$macro findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach flop_clock $flop_clocks {
    set net [$flop_clock getNet]
    if { [yerres::leaf_root $net] != $root } {
      continue
    }
    lassign [[$flop_clock getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "cts: no flop leaf of $root near $name/$pin"
  }
  set leaf_buffer [[yerres::driver $best] getInst]
  if { ![regexp {^BUF} [[$leaf_buffer getMaster] getName]] } {
    error "cts: the leaf [$best getName] near $name/$pin is not driven by a tree buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$count"]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  set x [expr { abs($pin_x - [$box xMin]) <= abs($pin_x - [$box xMax]) ? [$box xMin] - [yerres::dbu 2.0] : [$box xMax] + [yerres::dbu 2.0] }]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on clkbuf_sram_%d from %s, beside the leaf %s %.1f um from its nearest flop" \
    $name $pin $count [$parent getName] [$best getName] [yerres::um $best_distance]]
  incr count
}

# the tree before repair, for clock reports and repair trials
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# clock gates that the tree builder left without a clock
# in r13 one gate clone came out of the tree with its clock pin unconnected, and its three
# registers took no clock. Such a gate joins the nearest leaf of the root that fed it before.
foreach inst [$block getInsts] {
  if { ![yerres::is_clock_gate [$inst getMaster]] || [[$inst findITerm CLK] getNet] != "NULL" } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $::yerres_gate_roots $name] } {
    error "cts: $name has no clock and no recorded root"
  }
  set root [dict get $::yerres_gate_roots $name]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  foreach flop_clock $flop_clocks {
    set net [$flop_clock getNet]
    if { [yerres::leaf_root $net] != $root } {
      continue
    }
    lassign [[$flop_clock getInst] getLocation] x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "cts: no flop leaf of $root near $name"
  }
  [$inst findITerm CLK] connect $best
  puts [format "cts: %s had no clock after the tree, now on %s, %.1f um from its nearest flop" $name [$best getName] [yerres::um $best_distance]]
}

# port budgets against the built tree
set ::clock_tree_built 1
source [yerres::env YERRES_SDC]
estimate_parasitics -placement

# gate clones against the registers of their tree
# every clone hangs on the gate tree at one depth, so its registers arrive with its own load.
# In r18 at the slow corner, clones of one to six registers on ICGx2 were 12 to 24 ps before
# the median register of clk_mc, and three of 21 to 23 registers on ICGx5 were 15 ps after it.
# A clone more than 6 ps off takes the ICG whose registers arrive nearest the median, as long
# as their clock slew stays within the worst of all register clock pins.
proc yerres::gate_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ([yerres::is_flop [$inst getMaster]] || [yerres::is_latch [$inst getMaster]]) } {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc yerres::sink_timing {sinks} {
  set sum 0.0
  set slew 0.0
  foreach pin $sinks {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return [list [expr { $sum / [llength $sinks] }] $slew]
}

set arrivals [dict create]
set slew_limit 0.0
foreach flop_clock $flop_clocks {
  set pin [get_pins "[[$flop_clock getInst] getName]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" } {
    continue
  }
  dict lappend arrivals [yerres::clock_root $flop_clock] $arrival
  set slew_limit [expr { max($slew_limit, [get_property $pin slew_max]) }]
}
set medians [dict create]
dict for {root values} $arrivals {
  dict set medians $root [lindex [lsort -real $values] [expr { [llength $values] / 2 }]]
}

set gate_masters {}
foreach size {1 2 3 5} {
  foreach vt {SL L R} {
    lappend gate_masters ICGx${size}_ASAP7_75t_$vt
  }
}
lappend gate_masters ICGx8DC_ASAP7_75t_SL
set trimmed 0
set worst_before 0.0
set worst_after 0.0
foreach gate [$block getInsts] {
  if { ![yerres::is_clock_gate [$gate getMaster]] } {
    continue
  }
  set sinks [yerres::gate_sinks $gate]
  set root [yerres::clock_root [$gate findITerm CLK]]
  if { [llength $sinks] == 0 || ![dict exists $medians $root] } {
    continue
  }
  set median [dict get $medians $root]
  lassign [yerres::sink_timing $sinks] arrival slew
  set offset [expr { $arrival - $median }]
  set worst_before [expr { max($worst_before, abs($offset)) }]
  if { abs($offset) <= 6.0 } {
    set worst_after [expr { max($worst_after, abs($offset)) }]
    continue
  }
  # the smallest master within 2 ps of the nearest arrival, the list being in order of area
  set name [$gate getName]
  set original [[$gate getMaster] getName]
  set tried [list [list $original $offset]]
  foreach master $gate_masters {
    replace_cell $name $master
    lassign [yerres::sink_timing $sinks] arrival slew
    if { $slew <= $slew_limit } {
      lappend tried [list $master [expr { $arrival - $median }]]
    }
  }
  set nearest [tcl::mathfunc::min {*}[lmap entry $tried { expr { abs([lindex $entry 1]) } }]]
  foreach entry [lrange $tried 1 end] {
    if { abs([lindex $entry 1]) <= $nearest + 2.0 } {
      break
    }
  }
  if { abs($offset) <= $nearest + 2.0 } {
    set entry [lindex $tried 0]
  }
  lassign $entry best best_offset
  replace_cell $name $best
  set worst_after [expr { max($worst_after, abs($best_offset)) }]
  if { $best != $original } {
    puts [format "cts: %s %s to %s, registers %+.1f ps to %+.1f ps from the median of %s" \
      $name $original $best $offset $best_offset $root]
    incr trimmed
  }
}
puts [format "cts: %d clock gates trimmed, largest offset from the median register %.1f ps before and %.1f ps after" \
  $trimmed $worst_before $worst_after]
# the swapped gates leave the estimate stale, and repair would stop on it (EST-0104)
estimate_parasitics -placement

# setup and hold repair on the propagated tree
# each repair step times the whole block again (about 7 s), and in r12 the worst path took 420
# steps to go from -97 to -25 ps with most of the failing endpoints untouched. The repair here
# is capped, and the rest is left to the repair on the routed design (eco.tcl).
repair_timing_helper -max_iterations 150
source flow/cts_hold.tcl
detailed_placement
check_placement -verbose

# clock wiring rule
# every clock net gets twice the minimum spacing on M4 to M7, where its long runs lie, which
# keeps coupling off the tree. M2 and M3 keep the default spacing: they carry the short drops
# to the register pins, and r12's first detailed-routing pass had most of its 75,066
# violations there (eolKeepOut, spacing and shorts on M2 and M3).
create_ndr -name clock_spacing -spacing {M4:M7 *2}
assign_ndr -ndr clock_spacing -all_clocks

global_connect
