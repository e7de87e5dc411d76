# global routing capacity by layer
# r12 and r13 routed globally with the platform's flat reduction of 0.25, which left M2 at 67%
# and M7 at 9% of their capacity; r12's first detailed-routing pass then had most of its
# 75,066 violations on M2 and M3, where the cells' pins are reached. A larger reduction on M2
# and M3 moves wires up to M4 to M7, which had room. At 0.45, 0.35 and 0.2, r15 kept 38
# overflows after 30 rounds of rip-up (GRT-0116), most of them beside the west pass-through
# pins, and the router asked for less reduction.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
