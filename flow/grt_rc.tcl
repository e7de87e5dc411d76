# wire resistance of the global router's parasitics
# With the layer values of wire_rc.tcl the router's parasitics gave the wire capacitance of
# r15's extraction within about 12% on its worst paths, but read its 200 worst func_hi endpoints
# 62 ps better than the extraction (standard deviation 5 ps), nearly all of it in wire delay.
# The layer resistance is raised by 1.3 for this reading only. That leaves a mean offset of
# +2 ps on r15 and +16 ps on r18, and every one of the 20 worst endpoints of both runs within
# 30 ps, which 1.35 misses on r15. The vias keep the kit's values. The placement and clock
# estimates are not changed.
set_layer_rc -layer M2 -resistance 4.14138e-02 -capacitance 1.53145e-01
set_layer_rc -layer M3 -resistance 4.26698e-02 -capacitance 1.53632e-01
set_layer_rc -layer M4 -resistance 2.32127e-02 -capacitance 2.06450e-01
set_layer_rc -layer M5 -resistance 2.19955e-02 -capacitance 1.94707e-01
set_layer_rc -layer M6 -resistance 1.46370e-02 -capacitance 2.21853e-01
set_layer_rc -layer M7 -resistance 1.44265e-02 -capacitance 1.69982e-01
