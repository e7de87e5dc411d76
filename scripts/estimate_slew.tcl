# input pins over the slew limit on the placement estimate of one database, func_hi at the
# slow corner: make estimate-slew AREA=r19 SLEW_STAGE=4_cts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLEW_DB)
read_sdc constraints/func_hi.sdc
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set limit 320.0
set count 0
set checked 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] != "input" } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew == "" } {
    continue
  }
  incr checked
  if { $slew > $limit } {
    incr count
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if { $checked == 0 } {
  error "estimate_slew: no input pin with a slew"
}
puts [format "estimate_slew: %d of %d input pins over %.0f ps, worst %.1f ps at %s" $count $checked $limit $worst $worst_pin]
