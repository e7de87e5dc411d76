# wire resistance of the global router's parasitics
# With the layer values of wire_rc.tcl the router's parasitics gave the wire capacitance of
# r15's extraction within about 12% on its worst paths, but read its 200 worst func_hi endpoints
# 62 ps better than the extraction (standard deviation 5 ps), nearly all of it in wire delay, and
# r18's 53 ps better. The layer resistance is raised by 1.35 for this reading only, which leaves
# a mean offset of -8 ps on r15 and +10 ps on r18. The vias keep the kit's values. The placement
# and clock estimates are not changed.
set_layer_rc -layer M2 -resistance 4.30067e-02 -capacitance 1.53145e-01
set_layer_rc -layer M3 -resistance 4.43109e-02 -capacitance 1.53632e-01
set_layer_rc -layer M4 -resistance 2.41055e-02 -capacitance 2.06450e-01
set_layer_rc -layer M5 -resistance 2.28415e-02 -capacitance 1.94707e-01
set_layer_rc -layer M6 -resistance 1.51999e-02 -capacitance 2.21853e-01
set_layer_rc -layer M7 -resistance 1.49814e-02 -capacitance 1.69982e-01
