# limits in ps: insertion delay from the clock pin, skew over the clock's registers
set limits {
  func_hi {clk_mc {400 80} clk_fab {350 80}}
  func_lo {clk_mc {400 80} clk_fab {350 80}}
}
set mode $::env(MODE)
set corner $::env(CORNER)
if { ![dict exists $limits $mode] } {
  puts "clock_tree_report: FAIL no limits for mode $mode"
  exit 1
}
# a lower INSERTION_LIMIT shows the check failing on a limit below the real insertion
if { [info exists ::env(INSERTION_LIMIT)] } {
  dict set limits $mode clk_mc [list $::env(INSERTION_LIMIT) 80]
}

# one corner a session, so that latencies of two corners are never mixed
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF}
if { ![dict exists $corner_tags $corner] } {
  puts "clock_tree_report: FAIL unknown corner $corner"
  exit 1
}
set tag [dict get $corner_tags $corner]
foreach lib [lsort [glob $kit/asap7sc7p5t_*VT_${tag}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib [glob $kit/fakeregfile_*.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# extracted parasitics, or with CHECK_SPEF=placement an estimate for a database before routing
set parasitics $::env(CHECK_SPEF)
if { $parasitics == "placement" } {
  source flow/wire_rc.tcl
  set_wire_rc -clock -layer M5
} else {
  read_spef $parasitics
}

set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
if { $parasitics == "placement" } {
  estimate_parasitics -placement
}

# rise to rise, as report_clock_latency prints it: source latency, network latency and skew
proc latency_report {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 1
  set text [sta::redirect_string_end]
  set block ""
  regexp "rise -> rise\n(.*?)\n\n" "$text\n\n" -> block
  set source_early 0.0
  set source_late 0.0
  regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) source latency\n} "\n$block\n" -> source_early source_late
  if { ![regexp {\n\s*([-0-9.]+)\s+network latency } "\n$block\n" -> network_early]
       || ![regexp {\n\s+([-0-9.]+) network latency } "\n$block\n" -> network_late] } {
    error "no network latency lines for $clock in:\n$text"
  }
  if { ![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} "\n$block\n" -> early late] } {
    error "no latency line for $clock in:\n$text"
  }
  return [list $source_early $source_late $network_early $network_late $early $late]
}

# earliest and latest rising arrival of the clock at a register clock pin, from its pin
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set early ""
  set late ""
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name != $clock } {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if { $side == "min" && ($early == "" || $time < $early) } {
          set early $time
        }
        if { $side == "max" && ($late == "" || $time > $late) } {
          set late $time
        }
      }
      $paths finish
    }
  }
  if { $early == "" || $late == "" } {
    error "$clock reaches no register clock pin"
  }
  return [list $early $late]
}

# For clk_mc, generated at the mux output, the timer's network latency already runs from the
# clk_hi or clk_lo pin through the mux, and its latency line adds the source latency a second
# time (r19 on the estimate: 114.6 ps twice, 441.1 ps against 326.6 ps at the latest register).
# The insertion is therefore taken from the register arrivals, and the report must agree with
# them in one of the two readings.
proc measure {clock} {
  lassign [latency_report $clock] source_early source_late network_early network_late report_early report_late
  lassign [register_arrivals $clock] early late
  set tolerance 0.15
  if { abs($late - $network_late) <= $tolerance && abs($early - $network_early) <= $tolerance } {
    set reading network
  } elseif { abs($late - $report_late) <= $tolerance && abs($early - $report_early) <= $tolerance } {
    set reading latency
  } else {
    error [format "the latency report of %s (network %.1f to %.1f ps, source %.1f to %.1f ps) matches neither reading of the register arrivals %.1f to %.1f ps" \
      $clock $network_early $network_late $source_early $source_late $early $late]
  }
  return [list $early $late [expr { $late - $early }] $source_late $reading]
}

# the tree is judged at the corner's nominal delays. The 5% derates of the SDC are printed
# beside, since on-chip variation is judged by the slack checks.
set derated {}
dict for {clock bounds} [dict get $limits $mode] {
  if { [catch { measure $clock } figures] } {
    puts "clock_tree_report: FAIL $figures"
    exit 1
  }
  dict set derated $clock $figures
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeregfile_*]

set failed 0
dict for {clock bounds} [dict get $limits $mode] {
  lassign $bounds insertion_limit skew_limit
  if { [catch { measure $clock } figures] } {
    puts "clock_tree_report: FAIL $figures"
    exit 1
  }
  lassign $figures early late skew source
  lassign [dict get $derated $clock] derated_early derated_late derated_skew
  set verdict pass
  if { $late > $insertion_limit || $skew > $skew_limit } {
    set verdict FAIL
    set failed 1
  }
  puts [format "clock_tree_report: %s %s %s %s insertion %.1f ps (limit %g) with %.1f ps to the clock's source, earliest register %.1f ps, skew %.1f ps (limit %g), with OCV derates %.1f and %.1f ps: %s" \
    $mode $corner [expr { $parasitics == "placement" ? "estimate" : "extracted" }] $clock $late $insertion_limit $source $early $skew $skew_limit \
    $derated_late $derated_skew $verdict]
}
if { $failed } {
  exit 1
}
