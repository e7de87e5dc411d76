source flow/lib.tcl

set block [yerres::block]
set db [ord::get_db]
set excluded [yerres::scan_excluded]
set scan_enable [yerres::port_net scan_en]

# flop swap
set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if { [dict exists $excluded [yerres::plain $name]] } {
    if { [yerres::is_flop $master] } {
      incr kept
    }
    continue
  }
  if { [yerres::is_latch $master] } {
    lappend refused "$name ($master_name)"
    continue
  }
  if { ![yerres::is_flop $master] || [yerres::is_scan_flop $master] } {
    continue
  }
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    lappend refused "$name ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "scan: no SDF${edge}x${drive}_ASAP7_75t_$vt in the loaded LEFs"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if { [llength $refused] > 0 } {
  puts "scan: [llength $refused] storage cells have no scan equivalent:"
  foreach line [lrange $refused 0 19] {
    puts "  $line"
  }
  error "scan: functional storage outside the synchronizers must be plain rising or falling flops"
}

# clock gates from synthesis have SE tied low. Tie it to scan_en so shift reaches every flop behind them.
# The clock mux's three gates keep theirs low: test mode alone chooses the clock there, and on
# scan_en they would let clk_hi and clk_lo through beside scan_clk in shift.
set gates 0
foreach inst [$block getInsts] {
  if { ![yerres::is_clock_gate [$inst getMaster]] } {
    continue
  }
  if { [dict exists $excluded [yerres::plain [$inst getName]]] || [regexp {^u_clk_mux\.} [$inst getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net != "NULL" } {
    set driver [yerres::driver $net]
    if { $driver == "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    $enable disconnect
  }
  $enable connect $scan_enable
  incr gates
}

puts "scan: $swapped flops replaced by scan flops, $kept synchronizer flops kept, $gates clock gates enabled by scan_en"
