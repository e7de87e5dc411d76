source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {text} {
  puts "estimate_correlation: FAIL $text"
  exit 1
}

proc setting {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set database [setting CORRELATION_DB]
set spef [setting CORRELATION_SPEF]
set out_file [setting CORRELATION_OUT]
foreach file [list $database $spef] {
  if { ![file exists $file] } {
    fail "$file is missing"
  }
}
set mode func_hi
if { [info exists ::env(MODE)] } {
  set mode $::env(MODE)
}
set count 20
if { [info exists ::env(CORRELATION_ENDPOINTS)] } {
  set count $::env(CORRELATION_ENDPOINTS)
}
# resistance factors tried on the router's parasitics, over the worst 200 endpoints
set factors {1.0 1.2 1.25 1.3 1.35}
if { [info exists ::env(CORRELATION_FACTORS)] } {
  set factors $::env(CORRELATION_FACTORS)
}
set sample_count 200
# a net is listed when its stage delay differs by this much between two readings
set listed_ps 5.0

read_db $database
set block [ord::get_db_block]

# routed wires and global-route guides
set routed 0
set guided 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    incr routed
  }
  if { [llength [$net getGuides]] > 0 } {
    incr guided
  }
}
if { $routed == 0 } {
  fail "$database has no routed wire"
}
if { $guided == 0 } {
  fail "$database holds no global-route guides, so the router's parasitics can't be estimated"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set signal_c [expr { [est::wire_signal_capacitance slow] * 1e9 }]

# parasitics
# the router's guides must come from the database. read_guides leaves the router with nothing
# to estimate from (GRT-0008), and timing then reads almost no wire at all. The corrected
# reading is the router's with the resistance of grt_rc.tcl.
set readings {placement global corrected extracted}
proc use {reading} {
  switch $reading {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    corrected {
      source flow/grt_rc.tcl
      estimate_parasitics -global_routing
    }
    extracted {
      if { [catch { read_spef $::spef } message] } {
        error "read_spef $::spef: $message"
      }
    }
  }
}

proc ps {seconds} {
  return [expr { $seconds * 1e12 }]
}

proc design_slack {} {
  return [list [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]]]
}

# one path report
# returns a dict: launch and capture latency, arrival, required, slack and the points, each
# {pin edge fanout cap slew delay cell}, with fanout and cap empty on load pins
proc parse_path {text} {
  set points {}
  set state head
  set path [dict create launch "" capture "" crpr 0.0 setup "" arrival "" required "" slack ""]
  set number {-?[0-9]+(?:\.[0-9]+)?}
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if { $trimmed == "" } {
      continue
    }
    if { [regexp {^-+$} $trimmed] } {
      if { $state == "head" } {
        set state launch
      }
      continue
    }
    if { $state == "head" } {
      if { [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene|Mode):} $trimmed]
           || [regexp {^\(.*\)$} $trimmed] || [regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $trimmed] } {
        continue
      }
      error "unparsed line before the path: $trimmed"
    }
    if { $state == "done" } {
      if { [regexp {^(Time Borrowing Information|\S+ nominal pulse width|clock latency difference|library setup time|max time borrow|actual time borrow|open edge|borrow limit)} $trimmed] } {
        continue
      }
      error "unparsed line after the slack: $trimmed"
    }
    if { [regexp {^([-0-9.\s]*?)\s*([\^v])\s+(\S+)\s+\(([^)]+)\)$} $trimmed -> prefix edge pin cell] } {
      set fields [regexp -all -inline -- $number $prefix]
      switch [llength $fields] {
        5 { lassign $fields fanout cap slew delay time }
        4 { lassign $fields cap slew delay time ; set fanout "" }
        3 { lassign $fields slew delay time ; set fanout "" ; set cap "" }
        1 {
          if { $state == "launch" } {
            error "path point without delay: $trimmed"
          }
        }
        default { error "unparsed path point: $trimmed" }
      }
      if { $state == "launch" } {
        lappend points [list $pin $edge $fanout $cap $slew $delay $cell]
      }
      continue
    }
    if { ![regexp {^([-0-9.\s]*?)\s*([A-Za-z].*)$} $trimmed -> prefix description] } {
      error "unparsed line: $trimmed"
    }
    set fields [regexp -all -inline -- $number $prefix]
    set delay [lindex $fields 0]
    set time [lindex $fields end]
    switch -regexp -- $description {
      {^clock \S+ \((rise|fall) edge\)$} {}
      {^clock network delay \((propagated|ideal)\)$} {
        dict set path [expr { $state == "launch" ? "launch" : "capture" }] $delay
      }
      {^input external delay$} {}
      {^output external delay$} { dict set path setup $delay }
      {^clock uncertainty$} {}
      {^clock reconvergence pessimism$} { dict set path crpr $delay }
      {^(library setup time|clock gating setup time)$} { dict set path setup $delay }
      {^time borrowed from endpoint$} {}
      {^data arrival time$} {
        if { $state == "launch" } {
          dict set path arrival $time
          set state capture
        }
      }
      {^data required time$} { dict set path required $time }
      {^slack \((MET|VIOLATED)\)$} {
        dict set path slack $time
        set state done
      }
      default { error "unparsed line: $trimmed" }
    }
  }
  if { [dict get $path slack] == "" || [dict get $path arrival] == "" || [llength $points] < 2 } {
    error "incomplete path report:\n$text"
  }
  dict set path points $points
  return $path
}

proc report_path {args} {
  sta::redirect_string_begin
  set failed [catch { report_checks -path_delay max -corner slow -format full \
    -fields {fanout cap slew input_pins} -digits 2 {*}$args } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    error "report_checks $args: $message"
  }
  if { [string match "*No paths found*" $text] || [string trim $text] == "" } {
    return ""
  }
  return [parse_path $text]
}

# wire capacitance of a net under the current parasitics, in fF
proc wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if { ![regexp {Wire capacitance: ([0-9.eE+]+)} $text -> value] } {
    error "no wire capacitance for $name in:\n$text"
  }
  return $value
}

# highest pin of a net and highest point of its global route, in um
proc reach {name} {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net == "NULL" } {
    error "net $name not found in the database"
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_top -1e9
  foreach iterm [$net getITerms] {
    set pin_top [expr { max($pin_top, [[[$iterm getInst] getBBox] yMax]) }]
  }
  foreach bterm [$net getBTerms] {
    set pin_top [expr { max($pin_top, [[$bterm getBBox] yMax]) }]
  }
  set route_top $pin_top
  foreach guide [$net getGuides] {
    set route_top [expr { max($route_top, [[$guide getBox] yMax]) }]
  }
  return [list [expr { double($pin_top) / $micron }] [expr { double($route_top) / $micron }]]
}

proc net_of {pin_name} {
  set pin [sta::find_pin $pin_name]
  if { $pin == "NULL" } {
    error "pin $pin_name not found"
  }
  return [get_full_name [sta::Pin_net $pin]]
}

set started [clock seconds]
if { [catch {

  # the extraction chooses the endpoints
  use extracted
  set whole(extracted) [design_slack]
  set ends [sta::find_timing_paths -path_delay max -corner slow -group_path_count [expr { $sample_count * 4 }] \
    -endpoint_path_count 1 -sort_by_slack]
  set sample {}
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if { ![dict exists $sample $name] } {
      dict set sample $name [ps [$end slack]]
    }
    if { [dict size $sample] == $sample_count } {
      break
    }
  }
  if { [dict size $sample] < max($count, $sample_count) } {
    fail "only [dict size $sample] endpoints in $mode"
  }
  set endpoints [lrange [dict keys $sample] 0 [expr { $count - 1 }]]

  # the same path under every reading: from the start point through every driver pin and
  # edge of the extracted path
  set paths(extracted) {}
  set through {}
  foreach endpoint $endpoints {
    set path [report_path -to [sta::find_pin $endpoint]]
    if { $path == "" } {
      fail "no path to $endpoint"
    }
    lappend paths(extracted) $path
    set points [dict get $path points]
    set start [lindex $points 0 0]
    set options [list -from [sta::find_pin $start]]
    foreach point [lrange $points 1 end-1] {
      lassign $point pin edge fanout
      if { $fanout == "" } {
        continue
      }
      lappend options [expr { $edge == "^" ? "-rise_through" : "-fall_through" }] [sta::find_pin $pin]
    }
    lassign [lindex $points end] pin edge
    lappend options [expr { $edge == "^" ? "-rise_to" : "-fall_to" }] [sta::find_pin $pin]
    lappend through $options
  }

  # nets on the paths, by driver pin
  set nets [dict create]
  foreach path $paths(extracted) {
    foreach point [dict get $path points] {
      lassign $point pin edge fanout cap slew delay cell
      if { $fanout != "" } {
        dict set nets [net_of $pin] [list $pin $cell $fanout]
      }
    }
  }

  puts "estimate_correlation: extracted paths read in [expr { [clock seconds] - $::started }] s"
  foreach reading [concat extracted [lrange $readings 0 end-1]] {
    if { $reading != "extracted" } {
      use $reading
      puts "estimate_correlation: $reading parasitics after [expr { [clock seconds] - $::started }] s"
      set whole($reading) [design_slack]
      set paths($reading) {}
      foreach options $through endpoint $endpoints {
        set path [report_path {*}$options]
        if { $path == "" } {
          fail "the extracted path to $endpoint has no match under the $reading reading"
        }
        lappend paths($reading) $path
      }
    }
    foreach name [dict keys $nets] {
      dict set caps($reading) $name [wire_cap $name]
    }
  }

  # router's parasitics with the layer resistance of the wire estimate scaled, against the
  # extraction at each of the worst endpoints
  set layer_values {}
  set stream [open $::env(LAYER_PARASITICS_FILE)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance] } {
      lappend layer_values $layer $resistance $capacitance
    } elseif { [string match "set_layer_rc*" $line] } {
      fail "unparsed layer value in $::env(LAYER_PARASITICS_FILE): $line"
    }
  }
  close $stream
  if { [llength $layer_values] == 0 } {
    fail "no layer values in $::env(LAYER_PARASITICS_FILE)"
  }
  set sweep {}
  foreach factor $factors {
    foreach {layer resistance capacitance} $layer_values {
      set_layer_rc -layer $layer -resistance [expr { $factor * $resistance }] -capacitance $capacitance
    }
    estimate_parasitics -global_routing
    set offsets {}
    dict for {name slack} $sample {
      set end [lindex [sta::find_timing_paths -path_delay max -corner slow -to [sta::find_pin $name]] 0]
      if { $end == "" } {
        fail "no path to $name with resistance factor $factor"
      }
      lappend offsets [expr { [ps [$end slack]] - $slack }]
    }
    set mean [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }]
    set spread 0.0
    foreach offset $offsets {
      set spread [expr { $spread + ($offset - $mean) ** 2 }]
    }
    set spread [expr { sqrt($spread / [llength $offsets]) }]
    set head [lrange $offsets 0 [expr { $count - 1 }]]
    lappend sweep [list $factor {*}[design_slack] $mean $spread [tcl::mathfunc::min {*}$head] [tcl::mathfunc::max {*}$head]]
  }
  source $::env(LAYER_PARASITICS_FILE)
  puts "estimate_correlation: resistance factors done after [expr { [clock seconds] - $::started }] s"

  # the extraction once more, which must give the first reading back
  use extracted
  set again [design_slack]
  if { abs([lindex $again 0] - [lindex $whole(extracted) 0]) > 0.05 } {
    fail "the extracted reading changed from [lindex $whole(extracted) 0] to [lindex $again 0] ps after the estimates"
  }

  # stage delays: the driver's cell delay and the wire delay to the path's next pin
  foreach reading $readings {
    set stages($reading) [dict create]
    foreach path $paths($reading) {
      set points [dict get $path points]
      for { set index 0 } { $index < [llength $points] - 1 } { incr index } {
        lassign [lindex $points $index] pin edge fanout cap slew delay
        if { $fanout == "" } {
          continue
        }
        set load [lindex $points [expr { $index + 1 }]]
        dict set stages($reading) [net_of $pin] [list [expr { $delay + [lindex $load 5] }] $slew [lindex $load 5] $cap]
      }
    }
  }

  # routed and global-route lengths of the listed nets
  set length_file [file rootname $out_file]_lengths.txt
  file delete $length_file
  report_wire_length -net [dict keys $nets] -global_route -detailed_route -verbose -file $length_file
  if { ![file exists $length_file] } {
    fail "report_wire_length wrote no $length_file"
  }
  set stream [open $length_file]
  set header {}
  set lengths [dict create]
  foreach line [split [read $stream] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] == 0 } {
      continue
    }
    if { [lindex $fields 0] == "tool" } {
      set header [lrange $fields 1 end]
      continue
    }
    if { [lindex $fields 0] ni {grt: drt:} || [llength $header] == 0 } {
      fail "unparsed line in $length_file: $line"
    }
    set row [dict create]
    foreach key $header value [lrange $fields 1 end] {
      dict set row $key $value
    }
    dict set lengths [string map {\\ ""} [dict get $row net]] [lindex $fields 0] [list [dict get $row total_wl] [dict get $row #vias]]
  }
  close $stream

  # tables
  set out [open $out_file w]
  puts $out "database $database"
  puts $out "extraction $spef"
  puts $out "mode $mode, corner slow, wire estimate $::env(LAYER_PARASITICS_FILE), router's resistance flow/grt_rc.tcl"
  puts $out "P placement estimate, G router's parasitics, C router's parasitics with the corrected resistance, X extraction"
  puts $out ""
  puts $out [format "%-10s %10s %12s" reading "WNS (ps)" "TNS (ps)"]
  foreach reading $readings {
    puts $out [format "%-10s %10.1f %12.1f" $reading {*}$whole($reading)]
  }
  puts $out ""
  puts $out "worst $count endpoints by the extraction, one path each, held on its pins and edges under every reading (ps)"
  puts $out "clk is the capture latency less the launch latency"
  set line [format "%-3s %-44s" "" endpoint]
  foreach key {slack arr clk} {
    foreach tag {P G C X} {
      append line [format " %7s" "$key $tag"]
    }
  }
  puts $out $line
  set index 0
  foreach endpoint $endpoints {
    set line [format "%-3d %-44s" [incr index] [string range $endpoint end-43 end]]
    foreach key {slack arrival} {
      foreach reading $readings {
        append line [format " %7.1f" [dict get [lindex $paths($reading) [expr { $index - 1 }]] $key]]
      }
    }
    foreach reading $readings {
      set path [lindex $paths($reading) [expr { $index - 1 }]]
      append line [format " %7.1f" [expr { [dict get $path capture] - [dict get $path launch] }]]
    }
    puts $out $line
  }
  puts $out ""

  puts $out "nets whose stage delay (driver cell and wire to the path's load) differs by $listed_ps ps or more between the readings"
  puts $out "lengths in um, Steiner from the placement estimate's wire capacitance at [format %.4f $signal_c] fF/um"
  puts $out "pins y the highest pin of the net, north how far its global route reaches above it (um)"
  puts $out "c wire capacitance (fF), s slew at the driver, d stage delay, w its wire part (ps)"
  set line [format "%-30s %-22s %3s %7s %7s %7s %6s %6s %6s" net driver fo Steiner grt routed detour "pins y" north]
  foreach key {c s d w} {
    foreach tag {P G C X} {
      if { $key == "c" && $tag == "C" } {
        continue
      }
      append line [format " %6s" "$key$tag"]
    }
  }
  puts $out $line
  set rows {}
  foreach name [dict keys $nets] {
    lassign [dict get $nets $name] pin cell fanout
    set stage_delays {}
    foreach reading $readings {
      if { ![dict exists $stages($reading) $name] } {
        fail "net $name has no stage under the $reading reading"
      }
      lassign [dict get $stages($reading) $name] stage_delay($reading) stage_slew($reading) stage_wire($reading)
      lappend stage_delays $stage_delay($reading)
    }
    if { [tcl::mathfunc::max {*}$stage_delays] - [tcl::mathfunc::min {*}$stage_delays] < $listed_ps } {
      continue
    }
    if { ![dict exists $lengths $name grt:] || ![dict exists $lengths $name drt:] } {
      fail "no global-route or routed length for $name in $length_file"
    }
    set steiner [expr { [dict get $caps(placement) $name] / $signal_c }]
    set global_length [lindex [dict get $lengths $name grt:] 0]
    set routed_length [lindex [dict get $lengths $name drt:] 0]
    set detour [expr { $steiner > 0.5 ? $routed_length / $steiner : 0.0 }]
    lassign [reach $name] pin_top route_top
    set line [format "%-30s %-22s %3d %7.1f %7.1f %7.1f %6.2f %6.1f %6.1f" [string range $name end-29 end] $cell $fanout \
      $steiner $global_length $routed_length $detour $pin_top [expr { $route_top - $pin_top }]]
    foreach reading {placement global extracted} {
      append line [format " %6.1f" [dict get $caps($reading) $name]]
    }
    foreach values {stage_slew stage_delay stage_wire} {
      foreach reading $readings {
        append line [format " %6.1f" [set ${values}($reading)]]
      }
    }
    lappend rows [list [expr { $stage_delay(extracted) - $stage_delay(global) }] $line]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $out [lindex $row 1]
  }

  puts $out ""
  puts $out "router's parasitics with the layer resistance of the wire estimate times a factor, slack less the extraction's (ps)"
  puts $out [format "%-7s %8s %11s %12s %10s %14s %14s" factor WNS TNS "mean $sample_count" "sd $sample_count" "min $count" "max $count"]
  foreach row $sweep {
    puts $out [format "%-7s %8.1f %11.1f %12.1f %10.1f %14.1f %14.1f" {*}$row]
  }

  # totals over the paths
  puts $out ""
  foreach reading $readings {
    set wire 0.0
    set cell 0.0
    set drivers 0
    foreach path $paths($reading) {
      foreach point [dict get $path points] {
        lassign $point pin edge fanout cap slew delay
        if { $fanout == "" } {
          set wire [expr { $wire + $delay }]
        } else {
          set cell [expr { $cell + $delay }]
          incr drivers
        }
      }
    }
    puts $out [format "%-10s cell delay %9.1f ps, wire delay %9.1f ps over the %d paths, %d stages" $reading $cell $wire $count $drivers]
  }
  close $out
  puts "estimate_correlation: wrote $out_file"
  foreach reading $readings {
    puts [format "estimate_correlation: %-10s WNS %.1f ps TNS %.1f ps" $reading {*}$whole($reading)]
  }
  puts "estimate_correlation: PASS [llength $endpoints] endpoints, [llength $rows] nets listed"
} message] } {
  fail $message
}
