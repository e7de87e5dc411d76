# timing ECO on the routed database
source flow/lib.tcl
source flow/eco_lib.tcl

set base [yerres::env ECO_BASE_DIR]
set work $::env(RESULTS_DIR)
set logs $::env(LOG_DIR)
set threads $::env(NUM_CORES)

# the extraction for the passes and probes: the routed design's, with each touched net kept or
# left out. A touched net keeps its extracted wires when it still connects the same cells, one pin
# on each, as in the routed design (a resized cell, a pin swap, a cell moved by legalization):
# the detailed router lays its wires again between the same cells. Its pin names are written as
# they are now, since a pin swap moves a net from one input of a cell to another. The other
# touched nets are left out and listed in estimate_file, to be timed on the placement estimate.
# On r19's eco variant the nets that its passes touched read func_hi at SS +5.0 ps with all of
# them on the placement estimate, -54.4 ps with this rule, and -53.6 ps on the variant's own
# extraction after the detailed route. Of the 1,639 touched nets, 67 kept their cells; they hold
# 11 of the 17 nets that the estimate read more than 5 fF light (the other six feed or leave new
# hold buffers). One of them, _12702_, an OAI22x1 to an OR4x2 31.5 um away, reads 8.9 fF on the
# estimate and 23.5 fF routed, before the ECO and after it.
proc yerres::eco_spef {source touched_file pins_file target estimate_file} {
  # pins of the touched nets now, one net a line: name|pin|pin..., a pin as cell:terminal or a
  # port name
  set now [dict create]
  set wanted [dict create]
  set stream [open $pins_file]
  foreach line [split [read $stream] "\n"] {
    if { $line == "" } {
      continue
    }
    set fields [split $line "|"]
    set cells [dict create]
    foreach pin [lrange $fields 1 end] {
      set pin [yerres::plain $pin]
      set colon [string last : $pin]
      if { $colon < 0 } {
        dict lappend cells $pin ""
        dict set wanted $pin 1
      } else {
        dict lappend cells [string range $pin 0 [expr { $colon - 1 }]] [string range $pin [expr { $colon + 1 }] end]
        dict set wanted [string range $pin 0 [expr { $colon - 1 }]] 1
      }
    }
    dict set now [yerres::plain [lindex $fields 0]] $cells
  }
  close $stream
  set touched {}
  set stream [open $touched_file]
  foreach name [split [read $stream] "\n"] {
    if { $name == "" } {
      continue
    }
    if { ![dict exists $now [yerres::plain $name]] } {
      error "eco: touched net $name has no pin list in $pins_file"
    }
    lappend touched $name
  }
  close $stream
  set in [open $source]
  set out [open $target w]
  fconfigure $in -buffersize 1000000
  fconfigure $out -buffersize 1000000
  set ids [dict create]
  set owners [dict create]
  set in_map 0
  set kept [dict create]
  set renamed 0
  while { [gets $in line] >= 0 } {
    if { [string equal -length 9 $line "*NAME_MAP"] } {
      set in_map 1
    } elseif { $in_map && [regexp {^(\*\d+) (.*)$} $line -> id name] } {
      set name [yerres::plain $name]
      if { [dict exists $now $name] } {
        dict set ids $id $name
      }
      if { [dict exists $wanted $name] } {
        dict set owners $id $name
      }
    } elseif { [string equal -length 6 $line "*D_NET"] } {
      set in_map 0
      set id [lindex [split $line " "] 1]
      if { [dict exists $ids $id] } {
        # a touched net: its block is read whole, then kept or left out
        set name [dict get $ids $id]
        set block [list $line]
        set section ""
        set before [dict create]
        set unknown 0
        while { [gets $in line] >= 0 } {
          lappend block $line
          if { [string equal -length 4 $line "*END"] } {
            break
          } elseif { [string equal -length 5 $line "*CONN"] } {
            set section conn
          } elseif { [string index $line 0] == "*" && [string index $line 1] ni {I P} } {
            set section ""
          } elseif { $section == "conn" && [regexp {^\*([IP]) (\S+)} $line -> kind ref] } {
            if { $kind == "P" } {
              set owner [expr { [dict exists $owners $ref] ? [dict get $owners $ref] : [yerres::plain $ref] }]
              dict lappend before $owner ""
            } else {
              set colon [string last : $ref]
              set owner_id [string range $ref 0 [expr { $colon - 1 }]]
              if { ![dict exists $owners $owner_id] } {
                set unknown 1
                continue
              }
              dict lappend before [dict get $owners $owner_id] [list $owner_id [string range $ref [expr { $colon + 1 }] end]]
            }
          }
        }
        set cells [dict get $now $name]
        set same [expr { !$unknown && [lsort [dict keys $before]] == [lsort [dict keys $cells]] }]
        set rename [dict create]
        if { $same } {
          dict for {owner terms} $before {
            set terms_now [dict get $cells $owner]
            if { [llength $terms] != 1 || [llength $terms_now] != 1 } {
              set same 0
              break
            }
            lassign [lindex $terms 0] owner_id term
            if { $term != [lindex $terms_now 0] } {
              dict set rename "$owner_id:$term" "$owner_id:[lindex $terms_now 0]"
            }
          }
        }
        if { $same } {
          dict set kept $name 1
          if { [dict size $rename] > 0 } {
            incr renamed
          }
          foreach text $block {
            if { [dict size $rename] > 0 } {
              set text [join [lmap token [split $text " "] {
                if { [dict exists $rename $token] } { dict get $rename $token } else { set token } }] " "]
            }
            puts $out $text
          }
        }
        continue
      }
    } elseif { [string index $line 0] == "*" && $line != "" } {
      set in_map 0
    }
    puts $out $line
  }
  close $in
  close $out
  set stream [open $estimate_file w]
  set estimated 0
  # the names as the touched list has them, which the timer reads as patterns
  foreach name $touched {
    if { ![dict exists $kept [yerres::plain $name]] } {
      puts $stream $name
      incr estimated
    }
  }
  close $stream
  return [list $estimated [dict size $kept] $renamed]
}

# pins under the hold limit in some mode, and the buffers that each one can take
# a chain buffer (BUFx2, LVT) adds about 9 ps at the fast corner and, with its wire, up to 31 ps
# at the slow one (measured at the tree, cts_hold.tcl). 50 ps of setup are kept in every mode.
proc yerres::eco_chain_plan {pins plan_file} {
  set stream [open $plan_file w]
  set buffers 0
  set short 0
  dict for {pin slacks} $pins {
    lassign $slacks hold setup
    set count [expr { int(ceil(($yerres::eco_hold_limit - $hold) / 9.0)) }]
    set room [expr { max(int(floor(($setup - 50.0) / 31.0)), 0) }]
    if { $room < $count } {
      puts [format "eco: %s hold %.1f ps, setup %.1f ps: room for %d of %d buffers" $pin $hold $setup $room $count]
      set count $room
      incr short
    }
    if { $count > 0 } {
      puts $stream "$pin $count"
      incr buffers $count
    }
  }
  close $stream
  puts "eco: chain plan with $buffers buffers for [dict size $pins] pins, $short short of room"
  return $buffers
}

# baseline
set start [clock seconds]
close [open $work/eco_touched_0.txt w]
close [open $work/eco_estimate_0.txt w]
lassign [yerres::eco_probe 0 $base/6_final.odb $base/6_final.spef $work/eco_estimate_0.txt] before pins slews
puts [yerres::eco_table "eco: timing of the routed design" $before $before]
puts "eco: [dict size $pins] register inputs under $yerres::eco_hold_limit ps of hold in some mode"

# one pass from a state (database, extraction and touched list), with its probe
proc yerres::eco_try {step label state} {
  set pass [incr ::pass]
  set result [dict create db $::work/eco_pass_$pass.odb spef $::work/eco_pass_$pass.spef \
    touched $::work/eco_touched_$pass.txt pins $::work/eco_pins_$pass.txt \
    estimate $::work/eco_estimate_$pass.txt label "$pass ($label)"]
  set failed [yerres::eco_run [list [list flow/eco_pass.tcl $::logs/eco_pass_$pass.log $::threads \
    [dict create ECO_DB [dict get $state db] ECO_SPEF [dict get $state spef] ECO_TOUCHED [dict get $state touched] \
       ECO_ESTIMATE [dict get $state estimate] ECO_PASS $pass ECO_STEP $step ECO_DB_OUT [dict get $result db] \
       ECO_TOUCHED_OUT [dict get $result touched] ECO_PINS_OUT [dict get $result pins]]]]]
  if { [llength $failed] > 0 } {
    error "eco: pass $pass ($label) failed, see $::logs/eco_pass_$pass.log"
  }
  lassign [yerres::eco_spef $::base/6_final.spef [dict get $result touched] [dict get $result pins] \
    [dict get $result spef] [dict get $result estimate]] estimated kept renamed
  lassign [yerres::eco_probe $pass [dict get $result db] [dict get $result spef] [dict get $result estimate]] timing pins slews
  puts [yerres::eco_table "eco: pass $pass ($label), $estimated touched nets on the placement estimate,\
    $kept on their extraction ($renamed with a pin renamed)" [dict get $state timing] $timing]
  dict set result timing $timing
  dict set result pins $pins
  dict set result slews $slews
  return $result
}

proc yerres::eco_discard {state} {
  if { [dict get $state db] != "$::base/6_final.odb" } {
    file delete -force [dict get $state db] [dict get $state spef]
  }
}

# repair passes
# slew and load first (repair_design with the flow's margins), then setup (with hold on the
# flow's SDC after it) in up to ten steps of at most 50 repair iterations each, then hold on the
# flow's SDC alone, then hold chains for what the other modes still miss, then a buffer at the
# driver of each net that still has a pin over the slew limit on the probes. The repair's
# iteration limit does not hold in this OpenROAD version, so each setup step also takes only
# the worst 3% of the failing endpoints. A pass is dropped if it leaves any mode and corner with
# less setup or hold slack below its repair margin, or any mode with more slew or load
# violations, than before (eco_lib.tcl). The setup repair swaps hundreds of cells to faster
# threshold voltages, and the hold that this takes is often seen only by the probes (other
# modes, or the nets it timed on extraction before), so a setup or electrical pass that loses
# hold and nothing else gets a chain pass on the probe's pins before it is judged. A dropped
# setup pass ends the setup steps: in the r15 trial, steps of 25 and 12 iterations after a
# dropped one of 50 lost setup WNS in the same way.
set pass 0
set state [dict create db $base/6_final.odb spef $base/6_final.spef touched $work/eco_touched_0.txt \
  estimate $work/eco_estimate_0.txt timing $before pins $pins slews $slews label "0 (routed design)"]
set setup_open 2
set kept {}
# Up to ten setup steps, where r18 and r19 had three: with every touched net on the placement
# estimate the first step read func_hi at SS as met on r19 and the next two found nothing to
# repair. On r23 the six steps of commit 48367fe took func_hi at SS from -69.1 to -0.3 ps, the
# last three by 17.9, 17.5 and 3.8 ps, and ran out. The steps end when every mode and corner has
# its setup margin.
# The repair times the nets it changes on the placement estimate, so a pin swap onto a net that
# the extraction reads far heavier looks like a large gain inside the pass: on r22 the third
# step's first nine pin swaps read -54.4 ps as -7.7 ps, and the fourth step, with ten swaps and
# eight resized cells, lost 14.7 ps on the probes. After the first dropped setup step the
# following steps therefore leave the pins as they are, and the second dropped step ends setup.
foreach kind {design setup setup setup setup setup setup setup setup setup setup hold chains chains slew} {
  if { $kind == "design" } {
    set trial [yerres::eco_try design "slew and load" $state]
  } elseif { $kind == "setup" } {
    if { $setup_open <= 0 } {
      continue
    }
    set short 0
    foreach mode $yerres::eco_modes {
      foreach corner $yerres::eco_corners {
        if { [lindex [dict get $state timing $mode $corner] 0] < $yerres::eco_setup_margin } {
          incr short
        }
      }
    }
    if { $short == 0 } {
      puts "eco: every mode and corner has $yerres::eco_setup_margin ps of setup, no more setup steps"
      set setup_open 0
      continue
    }
    if { $setup_open == 2 } {
      set trial [yerres::eco_try [list setup 50 3 swap] "setup 50" $state]
    } else {
      set trial [yerres::eco_try [list setup 50 3 noswap] "setup 50, no pin swaps" $state]
    }
  } elseif { $kind == "slew" } {
    if { [llength [dict get $state slews]] == 0 } {
      continue
    }
    set plan $work/eco_slew_[expr { $pass + 1 }].txt
    set stream [open $plan w]
    puts $stream [join [dict get $state slews] "\n"]
    close $stream
    puts "eco: slew plan with a buffer for each of [llength [dict get $state slews]] nets"
    set trial [yerres::eco_try [list slew $plan] slew $state]
  } elseif { $kind == "chains" } {
    set plan $work/eco_chains_[expr { $pass + 1 }].txt
    if { [yerres::eco_chain_plan [dict get $state pins] $plan] == 0 } {
      continue
    }
    set trial [yerres::eco_try [list chains $plan] chains $state]
  } else {
    set trial [yerres::eco_try hold hold $state]
  }
  set worse [yerres::eco_worse [dict get $state timing] [dict get $trial timing]]
  set lost_other [lsearch -all -inline -not $worse "* hold *"]
  if { $kind in {design setup} && [llength $worse] > 0 && [llength $lost_other] == 0 } {
    set plan $work/eco_chains_[expr { $pass + 1 }].txt
    if { [yerres::eco_chain_plan [dict get $trial pins] $plan] > 0 } {
      set chained [yerres::eco_try [list chains $plan] "chains after pass [lindex [dict get $trial label] 0]" $trial]
      yerres::eco_discard $trial
      set trial $chained
      set worse [yerres::eco_worse [dict get $state timing] [dict get $trial timing]]
    }
  }
  if { [llength $worse] == 0 } {
    puts "eco: pass [dict get $trial label] kept"
    yerres::eco_discard $state
    set state $trial
    lappend kept [dict get $trial label]
    continue
  }
  puts "eco: pass [dict get $trial label] dropped, worse in [join $worse {, }]"
  yerres::eco_discard $trial
  if { $kind == "setup" } {
    incr setup_open -1
  }
}
set db [dict get $state db]
puts [yerres::eco_table "eco: before and after the repair passes (extraction, placement estimate for touched nets whose cells changed)" \
  $before [dict get $state timing]]
puts "eco: passes kept: [expr { [llength $kept] ? [join $kept {, }] : {none} }], [expr { [clock seconds] - $start }] s"

# detailed route
# the router can stop with DRT-1231 (a pin without access point inside one of its workers) on a
# net that no pass touched. On r28's routed database, before any edit, 19 of 235,080 wire landings
# lay off every access point that a new session computes. eco_route.tcl therefore unroutes each
# net whose wire lands on a pin in a gcell without one of the pin's access points before it routes.
# A pin that the router still names is listed in eco_route_pins.txt, its net loses its wires too
# and the route starts again, three times at most.
set route_pins $work/eco_route_pins.txt
close [open $route_pins w]
set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc
if { [llength $kept] == 0 } {
  puts "eco: no pass kept, the routed design stays as it is"
  file copy -force $base/6_final.odb $work/6_1_fill.odb
} else {
  for { set attempt 1 } { 1 } { incr attempt } {
    set route_start [clock seconds]
    set log $logs/eco_route_$attempt.log
    set failed [yerres::eco_run [list [list flow/eco_route.tcl $log $threads \
      [dict create ECO_DB $db ECO_ROUTE_PINS $route_pins ECO_ROUTE_DRC $drc ECO_DB_OUT $work/6_1_fill.odb]]]]
    set stream [open $log]
    set text [read $stream]
    close $stream
    puts "eco: detailed route attempt $attempt, [expr { [clock seconds] - $route_start }] s"
    if { [llength $failed] == 0 } {
      break
    }
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if { [llength $found] == 0 || $attempt == 3 } {
      error "eco: detailed route failed, see $log"
    }
    set stream [open $route_pins a]
    foreach {match pin} $found {
      puts $stream $pin
      puts "eco: DRT-1231 at $pin, its net is routed again"
    }
    close $stream
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if { [llength $counts] == 0 } {
    error "eco: no violation count in $log"
  }
  set violations [lindex $counts end]
  puts "eco: detailed route ends with $violations violations"
  if { $violations > 0 } {
    error "eco: $violations routing violations are left, see $drc"
  }
}
file copy -force $base/6_final.sdc $work/6_1_fill.sdc
file copy -force $base/6_final.sdc $work/6_final.sdc
puts "eco: done in [expr { [clock seconds] - $start }] s"
