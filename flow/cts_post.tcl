source flow/lib.tcl

set block [yerres::block]

# SRAM clock pins back onto the register tree
# each pin joins the leaf net of the nearest flop whose clock comes, through tree buffers
# only, from the driver that fed the pin before the tree. A leaf behind a clock gate would
# stop the macro's clock with the gate, so such leaves are never taken.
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

foreach entry $::yerres_sram_clocks {
  lassign $entry name pin root
  set iterm [[$block findInst $name] findITerm $pin]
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
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its nearest flop" $name $pin [$best getName] [yerres::um $best_distance]]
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
