export DESIGN_NAME = yerres_sched
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = rtl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_REPEATABLE_BUILD = 1
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_EXCLUDE_MODULES = reset_sync clock_mux

# scan
export POST_SYNTH_TCL = flow/scan_insert.tcl
export SCAN_CHAINS = 16

# floorplan
export PRE_FLOORPLAN_TCL = flow/floorplan_size.tcl
# core of the frozen RTL at 54% (specification, Sizes)
export FROZEN_CORE_UM = 172.098 86.130
export TARGET_UTILIZATION = 54
export CORE_ASPECT = 2
export CORE_MARGIN_UM = 2.16
export FOOTPRINT_TCL = flow/pins.tcl
export PIN_ORDER_FILE = flow/yerres_sched.pins
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PIN_KEEPOUT_UM = 5.0
export REMOVE_ABC_BUFFERS = 1

# wire estimate
# wire resistance and capacitance fitted to r15's routed and extracted design, which had 1.42
# times the wire capacitance that the platform's placement estimate gave (scripts/wire_rc_fit.py)
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl

# power grid
export PDN_TCL = flow/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = flow/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/place_post.tcl
export PRE_RESIZE_TCL = flow/place_resize.tcl
export POST_DETAIL_PLACE_TCL = flow/place_supply.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 20
# electrical repair keeps 20% from the slew and load limits, since the fitted wire estimate
# still scatters by 16% (RMS) per net about the extracted capacitance
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ENABLE_DPO = 0
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
