# wire capacitance of every 25th signal net, from the extracted SPEF or from the platform's
# placement estimate, to compare the two on one routed database
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $kit/asap7sc7p5t_*VT_SS_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib [glob $kit/fakeregfile_*.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set parasitics $::env(PROBE_PARASITICS)
if { $parasitics == "estimate" } {
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
source constraints/func_hi.sdc
set_propagated_clock [all_clocks]

set out [open $::env(PROBE_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  incr count
  if { $count % 25 != 0 || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set name [$net getName]
  sta::redirect_string_begin
  set failed [catch { report_net -digits 4 $name }]
  set text [sta::redirect_string_end]
  if { !$failed && [regexp {Wire capacitance: ([0-9.eE+]+)} $text -> wire] } {
    puts $out "$name $wire"
  }
}
close $out
