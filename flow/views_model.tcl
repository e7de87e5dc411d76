source flow/lib.tcl

# one corner per session
# with both corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner [yerres::env VIEWS_CORNER]
set corner_name [dict get {slow SS fast FF} $corner]
set mode [yerres::env VIEWS_MODE]
define_corners $corner
foreach file [yerres::env [string toupper $corner]_LIB_FILES] {
  read_liberty -corner $corner $file
}

set database [yerres::env VIEWS_DB]
set spef [yerres::env VIEWS_SPEF]
set sdc [yerres::env VIEWS_SDC]
foreach file [list $database $spef $sdc] {
  if { ![file exists $file] } {
    error "views: $file is missing"
  }
}
read_db $database
read_spef -corner $corner $spef

# the mode's views constraints without port drivers and port delays
# write_timing_model adds the driving cell's delay (about 25 ps) to every arc, the clock
# port's included, so set_driving_cell is left out. The writer sets port delays, loads and
# derates aside itself, and the port delays are left out too, so that the arcs below can be
# timed from each port without replacing a delay that has a reference pin.
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set drivers {}
set derates {}
set references {}
foreach line $lines {
  set command [lindex [split $line] 0]
  if { $command == "set_driving_cell" } {
    lappend drivers $line
    continue
  }
  if { $command in {set_input_delay set_output_delay} } {
    if { [regexp {\-clock (\S+) -reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> clock braced plain] } {
      dict set references $clock $braced$plain
    }
    continue
  }
  if { $command == "set_timing_derate" } {
    lappend derates $line
  }
  lappend kept $line
}
if { [llength $drivers] == 0 || [llength $derates] == 0 || [dict size $references] == 0 } {
  error "views: $sdc has no port driver, derate or budget reference"
}
set model_sdc [yerres::env VIEWS_WORK]/${mode}_${corner_name}_model.sdc
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream
read_sdc $model_sdc

# budget references at this corner
# the views fix each budget's reference pin at SS, where sign-off at this corner picks the pin
# nearest the mean of its own session.
source /opt/signoff/sdc.tcl
dict for {clock pin} $references {
  set mean [mean_clock_arrival $clock]
  set latency [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] $clock]
  set latency [expr { [lindex [dict values $latency] 0] * 1e12 }]
  puts [format "views_reference: %s %s %s mean %.1f ps without the port driver, reference pin %.1f ps (%+.1f)" \
    $mode $corner_name $clock $mean $latency [expr { $latency - $mean }]]
}

# the model relates arcs only to clocks defined on ports. clk_mc and clk_mc_out are taken out,
# so that the mode's mux input propagates through the mux and the cmd_ and tag_ arcs are
# related to it.
set mc_source [get_name [get_clocks [dict get {func_hi clk_hi func_lo clk_lo} $mode]]]
delete_generated_clock [get_clocks {clk_mc_out clk_mc}]

set model [yerres::env VIEWS_MODEL]
write_timing_model -library_name yerres_sched_${mode}_$corner_name -cell_name yerres_sched $model

# every port in the model
set stream [open $model]
set text [read $stream]
close $stream
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [string first "pin(\"$name\")" $text] < 0 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  error "views: [llength $missing] ports missing from $model ([lrange $missing 0 4])"
}
puts "views: $model, $mode at $corner_name, [llength [get_ports *]] ports"

namespace eval views {}

# arcs of a sample of ports against the block's own timing
# each port is timed from an edge at its clock port, as the model's arcs are: an input from
# a delay of 0 at that edge, an output to a delay of 0. Setup and hold are the data's delay to
# the register against the clock's delay to it, with the register's own margin.
proc views::group { text start } {
  set depth 0
  set length [string length $text]
  for { set index [string first "\{" $text $start] } { $index < $length } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return [string range $text $start $index]
        }
      }
    }
  }
  error "views: unbalanced group in the model"
}

# the model's setup, hold and clock-to-output of a port, in ps
proc views::model_arcs { text port load } {
  set start [string first "pin(\"$port\")" $text]
  if { $start < 0 } {
    error "views: $port is not in the model"
  }
  set pin [views::group $text $start]
  set arcs [dict create]
  set at 0
  while { [set at [string first "timing()" $pin $at]] >= 0 } {
    set timing [views::group $pin $at]
    incr at [string length $timing]
    regexp {related_pin\s*:\s*"([^"]+)"} $timing -> clock
    regexp {timing_type\s*:\s*(\S+);} $timing -> type
    set kinds {setup_rising setup hold_rising hold rising_edge output}
    if { ![dict exists $kinds $type] } {
      continue
    }
    set kind [dict get $kinds $type]
    foreach match [regexp -all -inline {(?:rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\)\s*\{[^\}]*\}} $timing] {
      set edge [expr { [string match *rise* $match] ? "rise" : "fall" }]
      regexp {values\("([^"]+)"\)} $match -> numbers
      set numbers [split [string map {" " ""} $numbers] ","]
      if { [llength $numbers] == 1 } {
        set value [lindex $numbers 0]
      } else {
        regexp {index_1\("([^"]+)"\)} $match -> index
        set value [views::interpolate [split [string map {" " ""} $index] ","] $numbers $load]
      }
      if { [dict exists $arcs $kind $clock $edge] } {
        set value [expr { max($value, [dict get $arcs $kind $clock $edge]) }]
      }
      dict set arcs $kind $clock $edge $value
    }
  }
  return $arcs
}

proc views::interpolate { index values at } {
  for { set point 1 } { $point < [llength $index] - 1 && [lindex $index $point] < $at } { incr point } {}
  set x0 [lindex $index [expr { $point - 1 }]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr { $point - 1 }]]
  set y1 [lindex $values $point]
  return [expr { $y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0) }]
}

# the block's worst figure for a port: setup and hold as the model defines them, and the
# latest and earliest clock-to-output
proc views::block_arcs { port direction clock } {
  set arcs [dict create]
  if { $port == "clk_mc_out" } {
    # the forwarded clock is the mux input's clock path to the port
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    foreach {side kind} {max output min output_early} {
      foreach {key time} [::clock_arrival::edges $vertex rise $side] {
        if { [lindex $key 0] == $clock && [lindex $key 2] == "rise" } {
          dict set arcs $kind [expr { $time * 1e12 }]
        }
      }
    }
  } elseif { $direction == "input" } {
    foreach {side kind} {max setup min hold} {
      set worst ""
      foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if { ![$path_end is_check] || [get_name [$path_end target_clk]] != $clock } {
          continue
        }
        set arrival [$path_end data_arrival_time]
        set clock_delay [$path_end target_clk_delay]
        set margin [$path_end margin]
        if { $side == "max" } {
          set value [expr { ($arrival - $clock_delay + $margin) * 1e12 }]
        } else {
          set value [expr { ($clock_delay - $arrival + $margin) * 1e12 }]
        }
        if { $worst == "" || $value > $worst } {
          set worst $value
        }
      }
      if { $worst != "" } {
        dict set arcs $kind $worst
      }
    }
  } else {
    foreach {side kind} {max output min output_early} {
      set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
      if { $path_end != "" } {
        dict set arcs $kind [expr { [$path_end data_arrival_time] * 1e12 }]
      }
    }
  }
  return $arcs
}

set samples {
  fab_rd_valid clk_fab fab_rd_addr[33] clk_fab fab_wr_addr[0] clk_fab fab_iss_ready clk_fab
  fab_rd_ready clk_fab fab_iss_record[45] clk_fab fab_cpl_valid clk_fab
  pt_in_valid clk_fab pt_in_data[0] clk_fab pt_out_credit clk_fab
  pt_out_data[255] clk_fab pt_in_credit clk_fab
  cfg_req clk_cfg cfg_wdata[31] clk_cfg cfg_ack clk_cfg cfg_rdata[0] clk_cfg
  cmd_valid MC cmd_data[47] MC tag_id[0] MC clk_mc_out MC
}
set load 4.0
foreach {port clock} $samples {
  set clock [string map [list MC $mc_source] $clock]
  if { [get_property [get_ports $port] direction] == "input" } {
    set_input_delay 0 -clock $clock [get_ports $port]
  } elseif { $port != "clk_mc_out" } {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# first as the model is written, then with the mode's derates and port drivers
unset_timing_derate
set figures [dict create]
foreach {port clock} $samples {
  set clock [string map [list MC $mc_source] $clock]
  dict set figures $port bare [views::block_arcs $port [get_property [get_ports $port] direction] $clock]
}
foreach line [concat $derates $drivers] {
  eval $line
}
foreach {port clock} $samples {
  set clock [string map [list MC $mc_source] $clock]
  dict set figures $port signoff [views::block_arcs $port [get_property [get_ports $port] direction] $clock]
}

set rows {}
foreach {port clock} $samples {
  set clock [string map [list MC $mc_source] $clock]
  set model_arcs [views::model_arcs $text $port $load]
  set direction [get_property [get_ports $port] direction]
  set kinds [expr { $direction == "input" ? {setup hold} : {output output_early} }]
  foreach kind $kinds {
    set model_kind [expr { $kind == "output_early" ? "output" : $kind }]
    if { ![dict exists $model_arcs $model_kind $clock] } {
      error "views: $port has no $model_kind arc related to $clock in $model"
    }
    # the forwarded clock is compared on its rising edge alone
    set edges [dict get $model_arcs $model_kind $clock]
    if { $port == "clk_mc_out" } {
      set value [dict get $edges rise]
    } else {
      set value [tcl::mathfunc::max {*}[dict values $edges]]
    }
    foreach conditions {bare signoff} {
      if { ![dict exists $figures $port $conditions $kind] } {
        error "views: no $kind path of $port in the block"
      }
    }
    set bare [dict get $figures $port bare $kind]
    set signoff [dict get $figures $port signoff $kind]
    lappend rows [format "%s,%s,%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f" $mode $corner_name $port $clock $kind \
      $value $bare $signoff [expr { $value - $bare }] [expr { $value - $signoff }]]
  }
}
set stream [open [yerres::env VIEWS_ARCS] w]
puts $stream "mode,corner,port,clock,arc,model_ps,block_as_model_ps,block_signoff_ps,model_minus_as_model_ps,model_minus_signoff_ps"
puts $stream [join $rows "\n"]
close $stream
puts "views: [yerres::env VIEWS_ARCS], [llength $rows] arcs of [expr { [llength $samples] / 2 }] ports"
