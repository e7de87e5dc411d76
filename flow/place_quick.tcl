# placement end for CI
# CI places the design to check the floorplan, scan and early sign-off targets. The setup repair
# of flow/place_supply.tcl is left out, because with the fitted wire estimate it takes about
# 14 minutes (r16), more than CI's time allows.
global_connect
