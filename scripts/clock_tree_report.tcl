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

# rise to rise, as report_clock_latency prints it: latency (min max) and skew
proc measure {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 1
  set text [sta::redirect_string_end]
  set block ""
  regexp "rise -> rise\n(.*?)\n\n" "$text\n\n" -> block
  if { ![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} "\n$block\n" -> early late] } {
    error "no latency line for $clock in:\n$text"
  }
  if { ![regexp {\n\s*([-0-9.]+) skew\n} "\n$block\n" -> skew] } {
    error "no skew line for $clock in:\n$text"
  }
  return [list $early $late $skew]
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
  lassign $figures early late skew
  lassign [dict get $derated $clock] derated_early derated_late derated_skew
  set verdict pass
  if { $late > $insertion_limit || $skew > $skew_limit } {
    set verdict FAIL
    set failed 1
  }
  puts [format "clock_tree_report: %s %s %s %s insertion %.1f ps (limit %d), earliest register %.1f ps, skew %.1f ps (limit %d), with OCV derates %.1f and %.1f ps: %s" \
    $mode $corner [expr { $parasitics == "placement" ? "estimate" : "extracted" }] $clock $late $insertion_limit $early $skew $skew_limit \
    $derated_late $derated_skew $verdict]
}
if { $failed } {
  exit 1
}
