namespace eval yerres {}

set yerres::eco_modes {func_hi func_lo shift}
set yerres::eco_corners {slow fast}
# repair margins: a worst slack above its margin counts as the margin when passes are compared
set yerres::eco_setup_margin 5.0
set yerres::eco_hold_limit 10.0

# nets of a list on the placement estimate
# read_spef drops the parasitics of every net that the file leaves out, so the listed nets,
# which the extraction for the ECO leaves out, are estimated again one by one after it.
proc yerres::eco_estimate {estimate_file} {
  set stream [open $estimate_file]
  set names [split [read $stream] "\n"]
  close $stream
  set count 0
  foreach name $names {
    if { $name == "" } {
      continue
    }
    set net [get_nets -quiet $name]
    if { $net == "" } {
      error "eco: touched net $name is missing"
    }
    est::estimate_parasitic_net $net
    incr count
  }
  sta::delays_invalid
  return $count
}

# sessions side by side, each a list of script, log, thread count and variables
proc yerres::eco_run {jobs} {
  set command ""
  foreach job $jobs {
    lassign $job script log threads vars
    set assign ""
    dict for {name value} $vars {
      append assign "$name='$value' "
    }
    file delete -force $log.rc
    append command "( env $assign $::env(OPENROAD_EXE) -no_init -no_splash -threads $threads -exit $script \
      > $log 2>&1; echo \$? > $log.rc ) & "
  }
  append command "wait"
  exec sh -c $command
  set failed {}
  foreach job $jobs {
    set log [lindex $job 1]
    if { ![file exists $log.rc] } {
      lappend failed $log
      continue
    }
    set stream [open $log.rc]
    set status [string trim [read $stream]]
    close $stream
    if { $status != "0" } {
      lappend failed $log
    }
  }
  return $failed
}

# setup WNS and TNS and hold WNS of every mode and corner, the hold pins under the limit
# with their worst hold and setup over the modes, and the nets with a pin over the slew limit in
# some mode
proc yerres::eco_probe {tag db spef estimate} {
  set threads [expr { max($::env(NUM_CORES) / [llength $yerres::eco_modes], 1) }]
  set jobs {}
  foreach mode $yerres::eco_modes {
    set out $::env(RESULTS_DIR)/eco_probe_${tag}_$mode.txt
    file delete -force $out
    lappend jobs [list flow/eco_probe.tcl $::env(LOG_DIR)/eco_probe_${tag}_$mode.log $threads \
      [dict create MODE $mode ECO_DB $db ECO_SPEF $spef ECO_ESTIMATE $estimate ECO_PROBE_OUT $out \
         ECO_HOLD_LIMIT $yerres::eco_hold_limit]]
  }
  set failed [yerres::eco_run $jobs]
  if { [llength $failed] > 0 } {
    error "eco: timing probe failed, see [join $failed {, }]"
  }
  return [yerres::eco_read_probe $tag]
}

proc yerres::eco_read_probe {tag} {
  set timing [dict create]
  set pins [dict create]
  set slews [dict create]
  foreach mode $yerres::eco_modes {
    set out $::env(RESULTS_DIR)/eco_probe_${tag}_$mode.txt
    if { ![file exists $out] } {
      error "eco: $out is missing"
    }
    set stream [open $out]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set done 0
    foreach line $lines {
      if { [regexp {^corner (\S+) setup (\S+) tns (\S+) hold (\S+)$} $line -> corner setup tns hold]
           && [string is double $setup] && [string is double $tns] && [string is double $hold] } {
        dict set timing $mode $corner [list $setup $tns $hold]
      } elseif { [regexp {^electrical slew (\d+) cap (\d+)$} $line -> slew cap] } {
        dict set timing $mode electrical [list $slew $cap]
      } elseif { [regexp {^pin (\S+) (\S+) (\S+)$} $line -> pin hold setup]
                 && [string is double $hold] && [string is double $setup] } {
        if { [dict exists $pins $pin] } {
          lassign [dict get $pins $pin] old_hold old_setup
          set hold [expr { min($hold, $old_hold) }]
          set setup [expr { min($setup, $old_setup) }]
        }
        dict set pins $pin [list $hold $setup]
      } elseif { [regexp {^slew (\S+)$} $line -> net] } {
        dict set slews $net 1
      } elseif { [regexp "^done $mode \\d+ \\d+$" $line] } {
        set done 1
      } else {
        error "eco: unparsed line in $out: $line"
      }
    }
    if { !$done } {
      error "eco: $out has no closing line"
    }
    foreach corner $yerres::eco_corners {
      if { ![dict exists $timing $mode $corner] } {
        error "eco: $out has no $corner corner"
      }
    }
    if { ![dict exists $timing $mode electrical] } {
      error "eco: $out has no slew and load count"
    }
  }
  return [list $timing $pins [dict keys $slews]]
}

# mode, corner and check that lost slack below its repair margin, and modes with more slew or
# load violations than before. Both slacks are printed to 0.1 ps, and a slack above the margin
# counts as the margin, so that a hold slack of 41.7 ps that falls to 20.8 ps is no loss, while
# one of 8.3 ps that falls to 4.0 ps is.
proc yerres::eco_worse {before after} {
  set worse {}
  foreach mode $yerres::eco_modes {
    foreach corner $yerres::eco_corners {
      lassign [dict get $before $mode $corner] setup_before tns_before hold_before
      lassign [dict get $after $mode $corner] setup_after tns_after hold_after
      if { min($setup_after, $yerres::eco_setup_margin) < min($setup_before, $yerres::eco_setup_margin) } {
        lappend worse "$mode $corner setup $setup_before -> $setup_after"
      }
      if { min($hold_after, $yerres::eco_hold_limit) < min($hold_before, $yerres::eco_hold_limit) } {
        lappend worse "$mode $corner hold $hold_before -> $hold_after"
      }
    }
    lassign [dict get $before $mode electrical] slew_before cap_before
    lassign [dict get $after $mode electrical] slew_after cap_after
    if { $slew_after > $slew_before } {
      lappend worse "$mode slew violations $slew_before -> $slew_after"
    }
    if { $cap_after > $cap_before } {
      lappend worse "$mode load violations $cap_before -> $cap_after"
    }
  }
  return $worse
}

proc yerres::eco_table {title before after} {
  set lines [list "$title, worst slack and TNS in ps" [format "%-8s %-6s %12s %12s %12s %12s %12s %12s" \
    mode corner "setup before" "setup after" "TNS before" "TNS after" "hold before" "hold after"]]
  foreach mode $yerres::eco_modes {
    foreach corner $yerres::eco_corners {
      lassign [dict get $before $mode $corner] setup_before tns_before hold_before
      lassign [dict get $after $mode $corner] setup_after tns_after hold_after
      lappend lines [format "%-8s %-6s %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f" $mode $corner \
        $setup_before $setup_after $tns_before $tns_after $hold_before $hold_after]
    }
  }
  lappend lines [format "%-8s %12s %12s %12s %12s" mode "slew before" "slew after" "load before" "load after"]
  foreach mode $yerres::eco_modes {
    lassign [dict get $before $mode electrical] slew_before cap_before
    lassign [dict get $after $mode electrical] slew_after cap_after
    lappend lines [format "%-8s %12d %12d %12d %12d" $mode $slew_before $slew_after $cap_before $cap_after]
  }
  return [join $lines "\n"]
}
