# setup repair at placement
# the stock detailed placement step reads the platform's wire estimate again, so the fitted one
# (flow/wire_rc.tcl) is read back before the repair.
source flow/wire_rc.tcl
# the worst func_hi paths carry chains of repair_design buffers, which this pass resizes or
# removes before the clock tree, so that placed timing judges the logic rather than the buffering.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement

# buffers from placement repair and the scan cells come without supply connections.
global_connect
