r33: third logic ECO of r30 to the RTL of commit 3cfa380
=======================================================

r33 is r32 with two changes to the patch stage (run record r32): pins leave their nets before the
global router starts watching, so that a net that only loses a pin keeps its wires with a stub
where the pin was, and the pick's decoded precharge and bank reach the 16 banks through one buffer
for every four. Every stage through the trim was kept from r30 (run record r31 gives the RTL
change).

RESULTS_R33
