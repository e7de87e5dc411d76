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

# critical nets first, resistance-aware
# on r29 the router detoured wires of the worst func_hi paths two to four times their length
# around busy gcells (one net with pins within 6 um in y took guides 60 um north), and read
# -183.1 ps against -41.2 ps on the tree stage's estimate. With the worst 10% of nets preferred
# in the congestion rounds and resistance-aware routing, the same tree read -7.2 ps (trial t6).
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10"
set ::env(ENABLE_RESISTANCE_AWARE) 1
