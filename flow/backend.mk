include flow/config.mk

# clock tree
# the tree's buffers are SLVT BUFx12 on a wire estimate of M5, which keeps the insertion delay
# through the clock mux under its budget. Clock gates get levels balanced against free
# branches. The tree is built without the builder's own rules, since repair after the tree
# stops on them (ODB-0445). cts_post.tcl gives every clock net a spacing rule after repair.
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export YERRES_SDC = constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none -buf_list BUFx12_ASAP7_75t_SL

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl
# the stock repair after global routing runs on the layer resistance of wire_rc.tcl, which reads
# r15's worst paths 62 ps better than its extraction, and times the whole block at every step.
# grt_post.tcl can repair instead on the corrected resistance of grt_rc.tcl (GRT_REPAIR=1). It
# stays off: on r18 it took func_hi from -102.9 to -79.7 ps once the touched nets were routed
# again, added 19 minutes to the stage and left 35 gcells over capacity beside the west
# pass-through pins.
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_REPAIR ?= 0
