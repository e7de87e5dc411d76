# shortest clk_mc pulse, high or low, in ps
set limit 600
# a higher PULSE_LIMIT shows the check failing on a limit above the real pulse
if { [info exists ::env(PULSE_LIMIT)] } {
  set limit $::env(PULSE_LIMIT)
}
set mode $::env(MODE)
set corner $::env(CORNER)
if { $mode ni {func_hi func_lo} } {
  puts "clock_pulse_report: FAIL no clk_mc in mode $mode"
  exit 1
}

# one corner a session
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF}
if { ![dict exists $corner_tags $corner] } {
  puts "clock_pulse_report: FAIL unknown corner $corner"
  exit 1
}
set tag [dict get $corner_tags $corner]
suppress_message STA 1212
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

# arrivals of the clock's own edges at a pin: {rise,min t rise,max t fall,min t fall,max t}
proc edge_times {pin clock} {
  set times {}
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] \(clock prop\)} [$path tag] -> name] || $name != $clock } {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        set key $transition,$side
        if { [dict exists $times $key] } {
          set time [expr { $side == "min" ? min($time, [dict get $times $key]) : max($time, [dict get $times $key]) }]
        }
        dict set times $key $time
      }
      $paths finish
    }
  }
  return $times
}

proc fold {width period} {
  while { $width <= 0 } {
    set width [expr { $width + $period }]
  }
  while { $width > $period } {
    set width [expr { $width - $period }]
  }
  return $width
}

# high and low pulse, each from the later opening and the earlier closing edge, and how much
# later the pin falls than it rises
proc pulses {times period} {
  foreach key {rise,min rise,max fall,min fall,max} {
    if { ![dict exists $times $key] } {
      error "no $key arrival"
    }
  }
  set high [fold [expr { [dict get $times fall,min] - [dict get $times rise,max] }] $period]
  set low [fold [expr { [dict get $times rise,min] - [dict get $times fall,max] }] $period]
  set lag [expr { [fold [expr { [dict get $times fall,max] - [dict get $times rise,max] }] $period] - $period / 2.0 }]
  return [list $high $low $lag]
}

set period [get_property [get_clocks clk_mc] period]
set root [lindex [get_property [get_clocks clk_mc] sources] 0]
set root_name [get_full_name $root]

# sinks: register, latch and SRAM clock pins, and the clock pins of the tree's clock gates
set candidates [all_registers -clock_pins]
foreach gate [get_cells -filter "ref_name =~ ICGx*" *] {
  lappend candidates {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}
sta::worst_slack_cmd max
set sinks {}
foreach pin $candidates {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      if { [regexp {^\S+ \S+ [v^](?:min|max) clk_mc [v^] } [[$paths next] tag]] } {
        lappend sinks $pin
        break
      }
    }
    $paths finish
    if { [lindex $sinks end] == $pin } {
      break
    }
  }
}
set sinks [lsort -unique $sinks]
if { ![llength $sinks] } {
  puts "clock_pulse_report: FAIL clk_mc reaches no register clock pin"
  exit 1
}

# a register on the mux output net means that the database has no clk_mc tree
set root_loads [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]
set sink_names {}
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
set untreed 0
foreach pin $root_loads {
  if { [dict exists $sink_names [get_full_name $pin]] } {
    incr untreed
  }
}
if { $untreed } {
  puts "clock_pulse_report: FAIL no clk_mc tree, $untreed of [llength $sinks] clock pins hang on the mux output net $root_name"
  exit 1
}

# every net that the figures rest on must carry extracted parasitics. A SPEF of another
# database leaves nets without them and would pass with wire delays missing.
if { $parasitics != "placement" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if { [regexp {^\s+(\S+)$} $line -> name] } {
      dict set unannotated $name 1
    }
  }
  set on_paths [get_fanin -to [get_ports clk_mc_out] -flat]
  foreach pin $sinks {
    set paths [[lindex [sta::Pin_vertices $pin] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ [v^](?:min|max) clk_mc [v^] } [$path tag]] } {
        lappend on_paths {*}[$path pins]
      }
    }
    $paths finish
  }
  set missing {}
  foreach pin $on_paths {
    if { [dict exists $unannotated [get_full_name $pin]] } {
      dict set missing [get_full_name $pin] 1
    }
  }
  if { [dict size $missing] } {
    puts "clock_pulse_report: FAIL no parasitics at [dict size $missing] drivers on the measured clock paths, among them [lrange [dict keys $missing] 0 4]"
    exit 1
  }
}

# the SDC's derates put one edge late and the other early. The two edges of a pulse pass the same
# cells, so the pulse is judged at the corner's nominal delays and the derated figure is printed beside.
proc measure {root sinks period} {
  sta::worst_slack_cmd max
  set figures {}
  dict set figures root [pulses [edge_times $root clk_mc] $period]
  dict set figures port [pulses [edge_times [sta::find_pin clk_mc_out] clk_mc_out] $period]
  set root_lag [lindex [dict get $figures root] 2]
  set high_worst {}
  set low_worst {}
  set lag_least {}
  set lag_most {}
  foreach pin $sinks {
    if { [catch { pulses [edge_times $pin clk_mc] $period } result] } {
      error "[get_full_name $pin]: $result"
    }
    lassign $result high low lag
    set name [get_full_name $pin]
    set tree_lag [expr { $lag - $root_lag }]
    if { ![llength $high_worst] || $high < [lindex $high_worst 0] } {
      set high_worst [list $high $name]
    }
    if { ![llength $low_worst] || $low < [lindex $low_worst 0] } {
      set low_worst [list $low $name]
    }
    if { ![llength $lag_least] || $tree_lag < [lindex $lag_least 0] } {
      set lag_least [list $tree_lag $name]
    }
    if { ![llength $lag_most] || $tree_lag > [lindex $lag_most 0] } {
      set lag_most [list $tree_lag $name]
    }
  }
  dict set figures high $high_worst
  dict set figures low $low_worst
  dict set figures lag [list $lag_least $lag_most]
  return $figures
}

if { [catch { measure $root $sinks $period } derated] } {
  puts "clock_pulse_report: FAIL $derated"
  exit 1
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeregfile_*]
if { [catch { measure $root $sinks $period } nominal] } {
  puts "clock_pulse_report: FAIL $nominal"
  exit 1
}

set failed 0
proc verdict {args} {
  upvar failed failed
  foreach width $args {
    if { $width < $::limit } {
      set failed 1
      return FAIL
    }
  }
  return pass
}
set prefix "clock_pulse_report: $mode $corner"
foreach {point label} [list root "mux output $root_name" port "port clk_mc_out"] {
  lassign [dict get $nominal $point] high low lag
  lassign [dict get $derated $point] derated_high derated_low
  puts [format "%s %s high %.1f low %.1f ps (limit %g), fall %.1f ps behind the rise, with OCV derates high %.1f low %.1f ps: %s" \
    $prefix $label $high $low $limit $lag $derated_high $derated_low [verdict $high $low]]
}
lassign [dict get $nominal high] high high_pin
lassign [dict get $nominal low] low low_pin
lassign [dict get $nominal lag] lag_least lag_most
lassign [lindex [dict get $derated high] 0] derated_high
lassign [lindex [dict get $derated low] 0] derated_low
puts [format "%s %d clock pins, shortest high %.1f ps at %s, shortest low %.1f ps at %s (limit %g), with OCV derates high %.1f low %.1f ps: %s" \
  $prefix [llength $sinks] $high $high_pin $low $low_pin $limit $derated_high $derated_low [verdict $high $low]]
puts [format "%s tree distortion, fall behind rise from the mux output to the clock pins: %.1f ps at %s to %.1f ps at %s" \
  $prefix {*}[lindex $lag_least] {*}[lindex $lag_most]]
if { $failed } {
  puts "$prefix: FAIL"
  exit 1
}
puts "$prefix: PASS"
