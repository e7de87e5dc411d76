source flow/lib.tcl

set block [yerres::block]
set db [ord::get_db]

# clock wire estimate
# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7.
# M5's figures keep the tree builder from inserting buffers for resistance that is not there.
set_wire_rc -clock -layer M5

# SRAM clock pins
# the tree builder would put the six macros on a tree of their own, balanced apart from the
# registers. Their clock pins are taken off before the tree and hung on a leaf of the register
# tree afterwards (cts_post.tcl), so that each macro is clocked with the flops around it.
set ::yerres_sram_clocks {}
foreach inst [yerres::macros] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "cts: [$inst getName]/$pin is not connected"
    }
    set driver [yerres::driver $net]
    if { $driver == "NULL" } {
      error "cts: the clock net [$net getName] of [$inst getName]/$pin has no driver"
    }
    set root "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend ::yerres_sram_clocks [list [$inst getName] $pin $root]
    $iterm disconnect
  }
}
puts "cts: [llength $::yerres_sram_clocks] SRAM clock pins taken off their nets"

# clock gates at the leaves
# a gate with its own subtree is clocked that subtree's delay before the registers that launch
# its enable, which the gating check then loses (-190 ps in r12). Each gate is therefore split
# into clones of at most 32 registers, placed among them, and driving them without buffers.
# The tree builder sees the gates as ordinary sinks of the root trees.
set gate_limit 32
proc yerres::gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

set gates {}
foreach inst [$block getInsts] {
  if { [yerres::is_clock_gate [$inst getMaster]] } {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set loads [yerres::gate_loads $gated]
  set count [llength $loads]
  if { $count == 0 } {
    continue
  }

  # sinks in groups of neighbours: the group is halved at its median along its longer side
  # until it holds at most gate_limit registers within 20 um. A gate whose registers stand at
  # both edges of the block (the pass-through) so never gets a clone that spans the core.
  set entries {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend entries [list $x $y $iterm]
  }
  set pending [list $entries]
  set clusters {}
  while { [llength $pending] > 0 } {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap entry $group { lindex $entry 0 }]
    set ys [lmap entry $group { lindex $entry 1 }]
    set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { [llength $group] <= $gate_limit && max($dx, $dy) <= [yerres::dbu 20.0] } {
      lappend clusters $group
      continue
    }
    set group [lsort -integer -index [expr { $dx >= $dy ? 0 : 1 }] $group]
    set half [expr { [llength $group] / 2 }]
    lappend pending [lrange $group 0 [expr { $half - 1 }]] [lrange $group $half end]
  }
  set group 0
  foreach members $clusters {
    set sinks [llength $members]
    set drive [expr { $sinks <= 8 ? 2 : ($sinks <= 20 ? 3 : 5) }]
    set master [$db findMaster ICGx${drive}_ASAP7_75t_SL]
    if { $group == 0 } {
      set cell $gate
      $cell swapMaster $master
    } else {
      set cell [odb::dbInst_create $block $master "[yerres::plain [$gate getName]]_clone_$group"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if { $net == "NULL" } {
          error "cts: [$gate getName]/$pin is not connected"
        }
        [$cell findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[yerres::plain [$gated getName]]_clone_$group"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    $cell setLocation [expr { $sum_x / $sinks }] [expr { $sum_y / $sinks }]
    $cell setPlacementStatus PLACED
    incr group
  }
}
puts "cts: [llength $gates] clock gates on SLVT drives of 2 to 5, $clones clones added"

# gate enables
# the clones share their gate's enable and test enable nets, which placement repaired for one
# gate only. On r18 the pass-through's east gate enable reached its 20 clones with 1.1 ns of
# slew, so the nets are repaired again with the clones in place.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# the driver that feeds each gate's clock before the tree, to find its root again afterwards
set ::yerres_gate_roots [dict create]
foreach inst [$block getInsts] {
  if { ![yerres::is_clock_gate [$inst getMaster]] } {
    continue
  }
  set driver [yerres::driver [[$inst findITerm CLK] getNet]]
  if { $driver != "NULL" } {
    dict set ::yerres_gate_roots [$inst getName] "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
}

# tree roots
# the roots are the nets that reach registers, gates or SRAMs through buffers only and are
# driven by anything else: the clock mux output, the root test muxes and their synchronizer
# roots. The mux inputs and the gated nets get no tree of their own.
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [yerres::is_flop $master] || [yerres::is_latch $master] || [yerres::is_clock_gate $master] } {
    set net [[$inst findITerm CLK] getNet]
  } else {
    continue
  }
  for { set depth 0 } { $net != "NULL" && $depth < 16 } { incr depth } {
    set driver [yerres::driver $net]
    if { $driver == "NULL" || [llength [$net getBTerms]] > 0 } {
      break
    }
    set driver_master [[$driver getInst] getMaster]
    if { [regexp {^BUF} [$driver_master getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if { ![yerres::is_clock_gate $driver_master] } {
      dict set roots [$net getName] 1
    }
    break
  }
}
foreach net [dict keys $roots] {
  puts "cts: tree root $net"
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[dict keys $roots]}"
