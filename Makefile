SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

DESIGN := yerres_sched
AREA ?= flow
BUILD := build/$(AREA)
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/base
LOGS := $(BUILD)/logs/asap7/$(DESIGN)/base
OBJECTS := $(BUILD)/objects/asap7/$(DESIGN)/base

# thread count is fixed so that placement and repair repeat exactly between runs.
NUM_CORES := 8
# detailed routing takes 3 h at 8 threads (r15) and nothing else runs beside it, so it has its
# own fixed count
ROUTE_CORES := 14

RTL_FILES ?= rtl/yerres_pkg.sv $(filter-out rtl/yerres_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the platform's list plus DFFHQx4, which has no scan equivalent. It must be given here
# because the platform file overwrites DONT_USE_CELLS from the design configuration.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) $(FLOW_ARGS) \
	WORK_HOME=$(BUILD) NUM_CORES=$(if $(2),$(2),$(NUM_CORES)) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS = $(call orfs,flow/config.mk)
TOOLS := $(shell yosys -V 2>&1; openroad -version 2>&1)
STAGE_TEXT = $(TOOLS) $(NUM_CORES) $(ROUTE_CORES) $(DONT_USE_CELLS) $(RTL_FILES) $(FLOW_ARGS)
STAGE = STAGE_KEY="$(STAGE_TEXT)" flow/stage.sh
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_LIBRARY := flow/config.mk flow/lib.tcl flow/wire_rc.tcl
# the clock tree and later stages read their own settings on top of config.mk, so that a change
# there leaves synthesis and placement as they are.
ORFS_BACKEND = $(call orfs,flow/backend.mk)
ORFS_ROUTE = $(call orfs,flow/backend.mk,$(ROUTE_CORES))

.PHONY: all model place synth reference scan floorplan pdn cts grt route final eco trim patch logic pulse place-report ci ci-place check-place check-floorplan signoff-early clean-flow
all: place

# design stages
# The routed layout is built from the RTL of commit LAYOUT_RTL, and the logic ECO (make logic)
# brings it to the RTL of the checkout. LAYOUT_RTL= builds the layout from the checkout's RTL.
LAYOUT_RTL ?= 62d251c
LAYOUT_SOURCE := $(BUILD)/layout_rtl
SYNTH_FILES := $(if $(LAYOUT_RTL),$(addprefix $(LAYOUT_SOURCE)/,$(RTL_FILES)),$(RTL_FILES))
# make signoff runs makes side by side that all pass through this stage, so the RTL is taken out
# and the stage judged under a lock: without it one make emptied LAYOUT_SOURCE while another read it
synth:
	@mkdir -p $(BUILD) && flock $(BUILD)/synth.lock sh -c '$(if $(LAYOUT_RTL),rm -rf $(LAYOUT_SOURCE) && mkdir -p $(LAYOUT_SOURCE) && git archive $(LAYOUT_RTL) rtl | tar -x -C $(LAYOUT_SOURCE) && )\
		$(STAGE) synth $(BUILD)/stamps "$(SYNTH_FILES) flow/config.mk flow/synth.tcl" \
		"$(RESULTS)/1_2_yosys.v" \
		$(ORFS) RTL_FILES="$(SYNTH_FILES)" do-yosys-canonicalize do-yosys'

# synthesis of the checkout's RTL, the netlist that the logic ECO is judged against
REFERENCE_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/reference
reference:
	@$(STAGE) reference $(BUILD)/stamps "$(RTL_FILES) flow/config.mk flow/synth.tcl" \
		"$(REFERENCE_RESULTS)/1_2_yosys.v" \
		$(ORFS) FLOW_VARIANT=reference do-yosys-canonicalize do-yosys

scan: synth
	@$(STAGE) scan $(BUILD)/stamps "$(RESULTS)/1_2_yosys.v $(OBJECTS)/scan_exclude.txt $(CONSTRAINTS) $(FLOW_LIBRARY) flow/scan_insert.tcl" \
		"$(RESULTS)/1_synth.odb" \
		sh -c 'cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth'

floorplan: scan
	@$(STAGE) floorplan $(BUILD)/stamps "$(RESULTS)/1_synth.odb $(FLOW_LIBRARY) flow/floorplan_size.tcl flow/pins.tcl flow/yerres_sched.pins flow/macros.tcl" \
		"$(RESULTS)/2_3_floorplan_tapcell.odb" \
		$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

pdn: floorplan
	@$(STAGE) pdn $(BUILD)/stamps "$(RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_LIBRARY) flow/pdn.tcl" \
		"$(RESULTS)/2_floorplan.odb" \
		$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# the pins are placed with the floorplan, so the stock steps before global placement
# would only copy the database.
place: pdn
	@$(STAGE) place $(BUILD)/stamps "$(RESULTS)/2_floorplan.odb $(FLOW_LIBRARY) flow/place_pre.tcl flow/place_post.tcl flow/scan_stitch.tcl flow/place_resize.tcl flow/place_supply.tcl" \
		"$(RESULTS)/3_place.odb" \
		sh -c 'cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb && \
		$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc'

cts: place
	@$(STAGE) cts $(BUILD)/stamps "$(RESULTS)/3_place.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_hold.tcl flow/hold_probe.tcl flow/shift_view.tcl" \
		"$(RESULTS)/4_cts.odb" \
		$(ORFS_BACKEND) do-4_1_cts do-4_cts

# GRT_REPAIR given on the command line or in the environment joins the stage's key, so that the
# stage runs again when it is switched
GRT_KEY = $(if $(filter command line environment,$(origin GRT_REPAIR)),GRT_REPAIR=$(GRT_REPAIR))
grt: cts
	@STAGE_KEY="$(STAGE_TEXT)$(if $(GRT_KEY), $(GRT_KEY))" flow/stage.sh grt $(BUILD)/stamps "$(RESULTS)/4_cts.odb $(FLOW_LIBRARY) flow/backend.mk flow/grt_pre.tcl flow/grt_post.tcl flow/grt_rc.tcl" \
		"$(RESULTS)/5_1_grt.odb" \
		$(ORFS_BACKEND) do-5_1_grt

route: grt
	@$(STAGE) route $(BUILD)/stamps "$(RESULTS)/5_1_grt.odb $(FLOW_LIBRARY) flow/backend.mk" \
		"$(RESULTS)/5_route.odb" \
		$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: route
	@$(STAGE) final $(BUILD)/stamps "$(RESULTS)/5_route.odb $(FLOW_LIBRARY) flow/backend.mk" \
		"$(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.gds" \
		$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# timing ECO on the routed database, written as the eco variant's fill database, from which
# the stock final report and GDS steps run again. eco_check.tcl then times the extracted eco
# variant against the base one and fails the stage if any mode and corner lost setup or hold WNS.
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/eco
ECO_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/eco
ECO_FILES := flow/eco.tcl flow/eco_lib.tcl flow/eco_pass.tcl flow/eco_probe.tcl flow/eco_route.tcl flow/eco_check.tcl flow/shift_view.tcl
# every OpenROAD session of the stage, the detailed route and the three probes together included,
# runs on ECO_CORES threads, and the count is part of the stage's key
ECO_CORES := 6
ORFS_ECO = $(call orfs,flow/backend.mk,$(ECO_CORES))
eco: final
	@STAGE_KEY="$(STAGE_TEXT) ECO_CORES=$(ECO_CORES)" flow/stage.sh eco $(BUILD)/stamps "$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc $(CONSTRAINTS) $(FLOW_LIBRARY) flow/backend.mk flow/grt_pre.tcl $(ECO_FILES)" \
		"$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/eco_timing.txt" \
		sh -c 'rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) && \
		ECO_BASE_DIR=$(RESULTS) $(ORFS_ECO) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco && \
		$(ORFS_ECO) FLOW_VARIANT=eco do-6_report do-gds && \
		$(ORFS_ECO) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_check.tcl RUN_LOG_NAME_STEM=eco_check'

# threshold-voltage trim of the routed eco variant for the setup misses that its extraction still
# reads (flow/trim.tcl), written as the trim variant's fill database; no cell moves and no wire
# changes. The final report extracts it again, and eco_check.tcl judges it against the eco variant
# in every mode at both corners.
TRIM_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/trim
TRIM_REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/trim
TRIM_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/trim
trim: eco
	@STAGE_KEY="$(STAGE_TEXT) ECO_CORES=$(ECO_CORES)" flow/stage.sh trim $(BUILD)/stamps "$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_probe_final_func_hi.txt $(ECO_RESULTS)/eco_probe_final_func_lo.txt $(ECO_RESULTS)/eco_probe_final_shift.txt $(CONSTRAINTS) $(FLOW_LIBRARY) flow/backend.mk flow/trim.tcl $(ECO_FILES)" \
		"$(TRIM_RESULTS)/6_final.odb $(TRIM_RESULTS)/6_final.gds $(TRIM_REPORTS)/eco_timing.txt" \
		sh -c 'rm -rf $(TRIM_RESULTS) $(TRIM_REPORTS) $(TRIM_LOGS) && mkdir -p $(TRIM_RESULTS) && \
		ECO_BASE_DIR=$(ECO_RESULTS) $(ORFS_ECO) FLOW_VARIANT=trim run RUN_SCRIPT=flow/trim.tcl RUN_LOG_NAME_STEM=trim && \
		$(ORFS_ECO) FLOW_VARIANT=trim do-6_report do-gds && \
		$(ORFS_ECO) FLOW_VARIANT=trim run RUN_SCRIPT=flow/eco_check.tcl RUN_LOG_NAME_STEM=trim_check'

# logic ECO on the routed trim variant: the cells that the checkout's RTL changes against
# LAYOUT_RTL, placed and routed incrementally and extracted as the patch variant
# (flow/eco_logic.tcl). The patch variant is not judged on its own: its new activate_waiting
# terms read the ageing compare of entries up to 57 um away and miss setup in func_hi at SS until
# the logic stage trims them (run records r34 and r35).
PATCH_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/patch
PATCH_REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/patch
PATCH_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/patch
PATCH_FILES := flow/eco_logic.tcl flow/eco_logic_patch.py flow/eco_logic_synth.tcl flow/eco_logic_edit.tcl flow/eco_route.tcl flow/eco_lib.tcl
# its detailed route redoes the whole block's first passes, so it runs on the route's thread count
ORFS_LOGIC = $(call orfs,flow/backend.mk,$(ROUTE_CORES))
patch: trim reference
	@STAGE_KEY="$(STAGE_TEXT) LOGIC_CORES=$(ROUTE_CORES)" flow/stage.sh patch $(BUILD)/stamps "$(TRIM_RESULTS)/6_final.odb $(TRIM_RESULTS)/6_final.v $(TRIM_RESULTS)/6_final.def $(TRIM_RESULTS)/6_final.sdc $(REFERENCE_RESULTS)/1_2_yosys.v $(CONSTRAINTS) $(FLOW_LIBRARY) flow/backend.mk flow/grt_pre.tcl $(PATCH_FILES)" \
		"$(PATCH_RESULTS)/6_final.odb $(PATCH_RESULTS)/6_final.spef $(PATCH_RESULTS)/6_final.sdc" \
		sh -c 'rm -rf $(PATCH_RESULTS) $(PATCH_REPORTS) $(PATCH_LOGS) && mkdir -p $(PATCH_RESULTS) && \
		ECO_BASE_DIR=$(TRIM_RESULTS) $(ORFS_LOGIC) FLOW_VARIANT=patch run RUN_SCRIPT=flow/eco_logic.tcl RUN_LOG_NAME_STEM=eco_logic && \
		$(ORFS_LOGIC) FLOW_VARIANT=patch do-6_report'

# threshold-voltage trim of the routed patch variant (flow/eco_logic_trim.tcl runs trim.tcl on it),
# written as the logic variant; no cell moves and no wire changes. The nets that flow/eco_fix.txt
# lists are then routed again, each with a keepout off the wire it broke a rule with
# (flow/eco_logic_fix.tcl, whose detailed route passes over the whole block and so runs on the
# route's thread count). The final report extracts the variant again, eco_check.tcl judges it
# against the trim variant in every mode at both corners, and sign-off proves its netlist equal to
# the reference synthesis.
LOGIC_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/logic
LOGIC_REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/logic
LOGIC_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/logic
logic: patch
	@STAGE_KEY="$(STAGE_TEXT) ECO_CORES=$(ECO_CORES) LOGIC_CORES=$(ROUTE_CORES)" flow/stage.sh logic $(BUILD)/stamps "$(PATCH_RESULTS)/6_final.odb $(PATCH_RESULTS)/6_final.spef $(PATCH_RESULTS)/6_final.sdc $(TRIM_RESULTS)/eco_probe_final_func_hi.txt $(TRIM_RESULTS)/eco_probe_final_func_lo.txt $(TRIM_RESULTS)/eco_probe_final_shift.txt $(CONSTRAINTS) $(FLOW_LIBRARY) flow/backend.mk flow/eco_logic_trim.tcl flow/trim.tcl flow/eco_logic_fix.tcl flow/eco_fix_edit.tcl flow/eco_fix.txt $(ECO_FILES)" \
		"$(LOGIC_RESULTS)/6_final.odb $(LOGIC_RESULTS)/6_final.gds $(LOGIC_REPORTS)/eco_timing.txt" \
		sh -c 'rm -rf $(LOGIC_RESULTS) $(LOGIC_REPORTS) $(LOGIC_LOGS) && mkdir -p $(LOGIC_RESULTS) && \
		ECO_PATCH_DIR=$(PATCH_RESULTS) ECO_PROBE_DIR=$(TRIM_RESULTS) $(ORFS_ECO) FLOW_VARIANT=logic run RUN_SCRIPT=flow/eco_logic_trim.tcl RUN_LOG_NAME_STEM=trim && \
		$(ORFS_LOGIC) FLOW_VARIANT=logic run RUN_SCRIPT=flow/eco_logic_fix.tcl RUN_LOG_NAME_STEM=fix && \
		$(ORFS_ECO) FLOW_VARIANT=logic do-6_report do-gds && \
		$(ORFS_ECO) FLOW_VARIANT=logic run RUN_SCRIPT=flow/eco_check.tcl RUN_LOG_NAME_STEM=logic_check'

# clk_mc pulse ECO on the routed logic variant: the cells of the clk_mc root that flow/eco_pulse.txt
# lists take other cells, legalization moves only them, and their nets are routed again
# (flow/eco_pulse.tcl, on the route's thread count, since the detailed route passes over the whole
# block). The final report extracts the variant, and eco_check.tcl judges it against the logic
# variant in every mode at both corners.
PULSE_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/pulse
PULSE_REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/pulse
PULSE_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/pulse
PULSE_FILES := flow/eco_pulse.tcl flow/eco_pulse_edit.tcl flow/eco_pulse.txt flow/eco_pulse_pins.txt flow/eco_route.tcl flow/eco_check.tcl flow/eco_probe.tcl flow/eco_lib.tcl flow/shift_view.tcl
pulse: logic
	@STAGE_KEY="$(STAGE_TEXT) ECO_CORES=$(ECO_CORES) PULSE_CORES=$(ROUTE_CORES)" flow/stage.sh pulse $(BUILD)/stamps "$(LOGIC_RESULTS)/6_final.odb $(LOGIC_RESULTS)/6_final.sdc $(LOGIC_RESULTS)/eco_probe_final_func_hi.txt $(LOGIC_RESULTS)/eco_probe_final_func_lo.txt $(LOGIC_RESULTS)/eco_probe_final_shift.txt $(CONSTRAINTS) $(FLOW_LIBRARY) flow/backend.mk flow/grt_pre.tcl $(PULSE_FILES)" \
		"$(PULSE_RESULTS)/6_final.odb $(PULSE_RESULTS)/6_final.gds $(PULSE_REPORTS)/eco_timing.txt" \
		sh -c 'rm -rf $(PULSE_RESULTS) $(PULSE_REPORTS) $(PULSE_LOGS) && mkdir -p $(PULSE_RESULTS) && \
		ECO_BASE_DIR=$(LOGIC_RESULTS) $(ORFS_LOGIC) FLOW_VARIANT=pulse run RUN_SCRIPT=flow/eco_pulse.tcl RUN_LOG_NAME_STEM=eco_pulse && \
		$(ORFS_ECO) FLOW_VARIANT=pulse do-6_report do-gds && \
		$(ORFS_ECO) FLOW_VARIANT=pulse run RUN_SCRIPT=flow/eco_check.tcl RUN_LOG_NAME_STEM=pulse_check'

# eco_check.tcl must fail on a worse result: a scratch variant holds the eco variant's database
# and a baseline whose func_hi setup at the slow corner is raised to 0 ps and whose func_lo slew
# count is lowered to 0. A hold baseline would not serve, since a slack above the 10 ps hold
# margin counts as the margin.
ECO_BAD := $(BUILD)/results/asap7/$(DESIGN)/eco_bad
eco-check-fails: eco
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@ln -s ../eco/6_final.odb $(ECO_BAD)/6_final.odb && ln -s ../eco/6_final.spef $(ECO_BAD)/6_final.spef
	@cp $(ECO_RESULTS)/eco_probe_0_*.txt $(ECO_BAD)/
	@sed -i -E 's/^corner slow setup \S+ /corner slow setup 0.0 /' $(ECO_BAD)/eco_probe_0_func_hi.txt
	@sed -i -E 's/^electrical slew [0-9]+ /electrical slew 0 /' $(ECO_BAD)/eco_probe_0_func_lo.txt
	@if $(ORFS_ECO) FLOW_VARIANT=eco_bad run RUN_SCRIPT=flow/eco_check.tcl RUN_LOG_NAME_STEM=eco_check > /dev/null; then \
		echo "eco-check-fails: FAIL, eco_check.tcl passed a worse result"; exit 1; fi
	@grep "^eco: FAIL, worse in func_hi slow setup 0.0 -> .*, func_lo slew violations 0 -> " $(BUILD)/logs/asap7/$(DESIGN)/eco_bad/eco_check.log
	@echo "eco-check-fails: PASS"

# sign-off of the routed design
# make signoff runs the sign-off command and every own check, and fails if any of them fails.
# Each own check writes build/checks/NAME.log and ends on a PASS or FAIL line.
# VARIANT names the routed database that is judged: pulse (make pulse, the clk_mc root cells of
# flow/eco_pulse.txt changed on the logic variant), the default from r36 on, logic (make logic, the
# logic ECO to the checkout's RTL and its threshold-voltage trim), the default in r35, trim (make trim, the
# threshold-voltage trim of the eco variant), the default from r26 to r30, eco (make eco, the timing ECO on base, whose own
# check fails if any mode and corner got worse), the default from r23 to r25, or base (make
# final). Up to r19 base was the default: on r18 sign-off found shift hold up to 1.3 ps worse
# behind the clock gates on the eco variant, and on r19 the stage's own check failed on
# clk_mc_out's shift output hold, which is a generated clock in shift from r21 on. On r26 the
# eco variant read func_hi at SS -4.9 ps in sign-off, and the trim variant +5.6 ps in its check.
VARIANT ?= pulse
SIGNED_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/$(VARIANT)
SIGNED_STAGE := $(if $(filter eco trim patch logic pulse,$(VARIANT)),$(VARIANT),final)
# the patch, logic and pulse variants are proved equal to the synthesis of the checkout's RTL, the
# others to the layout's synthesis
SIGNED_NETLIST := $(if $(filter patch logic pulse,$(VARIANT)),reference,base)
# the sign-off configuration reads the build area that AREA names, and another area than the
# flow's keeps its own output
SIGNOFF_OUT := $(if $(filter flow,$(AREA)),build/signoff/yerres_sched,$(BUILD)/signoff)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares against
SIGNOFF_FLAGS ?=
CHECKS := build/checks
FINAL_DB := $(SIGNED_RESULTS)/6_final.odb
OWN_CHECKS := check-cells check-outline check-clock-tree check-clock-pulse check-command-window scan-flush reset-xcheck reset-xcheck-mutant bench-targets check-views
OPENROAD_CHECK = openroad -no_init -no_splash -threads 2 -exit

# picture of the routed block, committed as runs/route.png
# of the variant that VARIANT names
route-image: $(SIGNED_STAGE)
	@QT_QPA_PLATFORM=offscreen timeout 300 $(ORFS_BACKEND) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=flow/route_image.tcl RUN_LOG_NAME_STEM=route_image > /dev/null
	cp $(BUILD)/reports/asap7/$(DESIGN)/$(VARIANT)/route.png runs/route.png

.PHONY: eco-check-fails route-image stage-timing supply-sources signoff signoff-run own-checks $(OWN_CHECKS)
# the own checks run beside the sign-off command, three at a time, and their lines follow its own
# check-views compares the flow's extraction with the sign-off command's, so it runs after the
# command: in release 1.3's run it ran beside it and failed on the missing extraction.
signoff: $(SIGNED_STAGE)
	@mkdir -p $(CHECKS); status=0; \
	$(MAKE) --no-print-directory -k -j3 $(filter-out check-views,$(OWN_CHECKS)) > $(CHECKS)/own_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory check-views >> $(CHECKS)/own_checks.log 2>&1 || status=1; \
	cat $(CHECKS)/own_checks.log; \
	exit $$status

signoff-run: $(SIGNED_STAGE)
	signoff run signoff/yerres_sched.toml -D variant=$(VARIANT) -D netlist=$(SIGNED_NETLIST) -D area=$(AREA) --out $(SIGNOFF_OUT) -j 6 $(SIGNOFF_FLAGS)

own-checks: $(OWN_CHECKS)

check-cells: $(SIGNED_STAGE)
	@mkdir -p $(CHECKS)
	@CHECK_ODB=$(FINAL_DB) $(OPENROAD_CHECK) scripts/check_cells.tcl > $(CHECKS)/cells.log 2>&1; \
	status=$$?; grep "^check_cells" $(CHECKS)/cells.log; exit $$status

# outline, pins, macros and chains at the floorplan and on the routed design
check-outline: $(SIGNED_STAGE)
	@mkdir -p $(CHECKS)
	@status=0; for db in $(RESULTS)/2_floorplan.odb $(FINAL_DB); do stage=$$(basename $$db .odb); \
		CHECK_ODB=$$db FLOW_CONFIG=flow/config.mk SCAN_EXCLUDE=$(OBJECTS)/scan_exclude.txt \
		$(OPENROAD_CHECK) scripts/check_floorplan.tcl > $(CHECKS)/outline_$$stage.log 2>&1 || status=1; \
		grep "^check_floorplan\|^Error" $(CHECKS)/outline_$$stage.log; done; exit $$status

# insertion delay and skew in both functional modes at both corners, on the flow's extraction
check-clock-tree: $(SIGNED_STAGE)
	@mkdir -p $(CHECKS)
	@status=0; for mode in func_hi func_lo; do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner CHECK_ODB=$(FINAL_DB) CHECK_SPEF=$(SIGNED_RESULTS)/6_final.spef \
		$(OPENROAD_CHECK) scripts/clock_tree_report.tcl > $(CHECKS)/clock_tree_$${mode}_$$corner.log 2>&1 || status=1; \
		grep "^clock_tree_report\|^Error" $(CHECKS)/clock_tree_$${mode}_$$corner.log || status=1; done; done; exit $$status

# clk_mc high and low pulses at the mux output, clk_mc_out and the clock pins, in both functional
# modes at both corners
check-clock-pulse: $(SIGNED_STAGE)
	@mkdir -p $(CHECKS)
	@status=0; for mode in func_hi func_lo; do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner CHECK_ODB=$(FINAL_DB) CHECK_SPEF=$(SIGNED_RESULTS)/6_final.spef \
		$(OPENROAD_CHECK) scripts/clock_pulse_report.tcl > $(CHECKS)/clock_pulse_$${mode}_$$corner.log 2>&1 || status=1; \
		grep "^clock_pulse_report\|^Error" $(CHECKS)/clock_pulse_$${mode}_$$corner.log || status=1; done; done; exit $$status

# change window of cmd_ and tag_ at the ports against the clk_mc_out rise, in both functional modes
# at both corners
check-command-window: $(SIGNED_STAGE)
	@mkdir -p $(CHECKS)
	@status=0; for mode in func_hi func_lo; do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner CHECK_ODB=$(FINAL_DB) CHECK_SPEF=$(SIGNED_RESULTS)/6_final.spef \
		$(OPENROAD_CHECK) scripts/command_window_report.tcl > $(CHECKS)/command_window_$${mode}_$$corner.log 2>&1 || status=1; \
		grep "^command_window_report\|^Error" $(CHECKS)/command_window_$${mode}_$$corner.log || status=1; done; done; exit $$status

# hand-off views of the signed database, then the constraint check on its bad inputs
check-views: $(SIGNED_STAGE)
	@mkdir -p $(CHECKS)
	@{ $(MAKE) --no-print-directory views VIEWS_DEP= && $(MAKE) --no-print-directory views-sdc-bad; } > $(CHECKS)/views.log 2>&1; \
	status=$$?; grep "^views\|^[a-z]*: views_sdc_check" $(CHECKS)/views.log; \
	if [ $$status = 0 ]; then echo "check-views: PASS"; else echo "check-views: FAIL"; exit 1; fi

# idle latency and the rate-switch run with its clock-pulse check, on the RTL
bench-targets:
	@mkdir -p $(CHECKS)
	@BENCH_OBJ=targets scripts/run_bench.sh latency rate_switch > $(CHECKS)/bench_targets.log 2>&1; status=$$?; \
	grep -h "idle latency\|switches in\|shortest clk_mc_out\|switch_gap" build/bench/targets-latency.log build/bench/targets-rate_switch.log \
		| tee -a $(CHECKS)/bench_targets.log; \
	if [ $$status = 0 ]; then echo "bench-targets: PASS"; else cat $(CHECKS)/bench_targets.log; echo "bench-targets: FAIL"; exit 1; fi

# feed points of the static IR drop analysis, from the floorplan's M7 straps
supply-sources: pdn
	CHECK_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD_CHECK) scripts/supply_sources.tcl

# judgement of the placed design
MODES := func_hi func_lo shift
RUN = $(ORFS) run RUN_SCRIPT

place-report: place
	@$(STAGE) place-report $(BUILD)/stamps "$(RESULTS)/3_place.odb $(CONSTRAINTS) $(FLOW_LIBRARY) flow/report_timing.tcl flow/shift_view.tcl flow/report_place.tcl flow/place_image.tcl flow/place_views.tcl" \
		"$(REPORTS)/place_summary.txt $(REPORTS)/place.png" \
		sh -c 'for mode in $(MODES); do MODE=$$mode $(RUN)=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode || exit 1; done; \
		$(RUN)=flow/report_place.tcl RUN_LOG_NAME_STEM=place_summary && \
		QT_QPA_PLATFORM=offscreen timeout 300 $(RUN)=flow/place_image.tcl RUN_LOG_NAME_STEM=place_image'

# timing of a later database on placement parasitics, or 5_1_grt on the router's parasitics,
# the three modes side by side: make stage-timing TIMING_STAGE=4_cts
TIMING_STAGE ?= 4_cts
stage-timing:
	@for mode in $(MODES); do \
		MODE=$$mode TIMING_STAGE=$(TIMING_STAGE) $(RUN)=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$$mode NUM_CORES=2 > /dev/null & \
	done; wait; cat $(foreach mode,$(MODES),$(REPORTS)/$(TIMING_STAGE)_$(mode).summary)

# input pins over the slew limit on the placement estimate of a stage's database
SLEW_STAGE ?= 4_cts
.PHONY: estimate-slew
estimate-slew:
	@SLEW_DB=$(RESULTS)/$(SLEW_STAGE).odb $(ORFS_BACKEND) run RUN_SCRIPT=scripts/estimate_slew.tcl RUN_LOG_NAME_STEM=estimate_slew_$(SLEW_STAGE) NUM_CORES=1 \
		| grep "^estimate_slew:"

# setup of a routed run's worst endpoints under the placement estimate, the global router's
# parasitics and the extraction, path by path and net by net:
# make estimate-correlation AREA=band CORRELATION_RUN=r15
CORRELATION_RUN ?= $(AREA)
CORRELATION_RESULTS = build/$(CORRELATION_RUN)/results/asap7/$(DESIGN)/base
CORRELATION_DB ?= $(CORRELATION_RESULTS)/6_final.odb
CORRELATION_SPEF ?= $(CORRELATION_RESULTS)/6_final.spef
.PHONY: estimate-correlation
estimate-correlation:
	@CORRELATION_DB=$(CORRELATION_DB) CORRELATION_SPEF=$(CORRELATION_SPEF) \
		CORRELATION_OUT=$(abspath $(REPORTS))/estimate_correlation_$(CORRELATION_RUN).txt \
		$(ORFS_BACKEND) run RUN_SCRIPT=scripts/estimate_correlation.tcl RUN_LOG_NAME_STEM=estimate_correlation_$(CORRELATION_RUN) NUM_CORES=4 \
		| grep "^estimate_correlation:"

# tracks of the pass-through bus, from a routed run and its global route:
# make pass-through-tracks AREA=band TRACKS_RUN=r15
TRACKS_RUN ?= $(AREA)
TRACKS_RESULTS = build/$(TRACKS_RUN)/results/asap7/$(DESIGN)/base
TRACKS_OUT = $(REPORTS)/pass_through_tracks_$(TRACKS_RUN).txt
.PHONY: pass-through-tracks
pass-through-tracks:
	@mkdir -p $(REPORTS)
	@TRACKS_DB=$(TRACKS_RESULTS)/6_final.odb TRACKS_PART=routed TRACKS_OUT=$(TRACKS_OUT) \
		openroad -no_init -no_splash -threads 1 -exit scripts/pass_through_tracks.tcl | grep "^pass_through_tracks:"
	@TRACKS_DB=$(TRACKS_RESULTS)/5_1_grt.odb TRACKS_PART=global TRACKS_OUT=$(TRACKS_OUT) \
		openroad -no_init -no_splash -threads 1 -exit scripts/pass_through_tracks.tcl | grep "^pass_through_tracks:"
	@cat $(TRACKS_OUT)

# hold buffers and chain buffers of the tree stage by cause, from the tree before repair and the
# database after it (runs/hold_cells.rst). HOLD_MARGIN is the margin that the run repaired to
# and HOLD_SHIFT_MARGIN the target of its chains in shift.
HOLD_TREE_DB ?= $(RESULTS)/4_1_cts_tree.odb
HOLD_DB ?= $(RESULTS)/4_cts.odb
HOLD_MARGIN ?=
HOLD_SHIFT_MARGIN ?=
# the SDC's hold uncertainty, the same for every clock
HOLD_UNCERTAINTY := 10
HOLD_REPORT := $(REPORTS)/hold_causes
HOLD_CANDIDATES := $(foreach cell,BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67,$(foreach vt,L R SL,$(cell)_ASAP7_75t_$(vt)))
HOLD_RUN = $(RUN)=scripts/hold_causes.tcl NUM_CORES=2 > /dev/null
.PHONY: hold-causes
hold-causes:
	@test -n "$(HOLD_MARGIN)" -a -n "$(HOLD_SHIFT_MARGIN)" || { echo "hold-causes: give HOLD_MARGIN and HOLD_SHIFT_MARGIN, the run's targets"; exit 1; }
	@mkdir -p $(HOLD_REPORT)
	@for mode in flow func_lo shift; do \
		HOLD_STEP=endpoints MODE=$$mode HOLD_CAUSES_DB=$(HOLD_TREE_DB) HOLD_SPEF=placement HOLD_DETAIL_PS=60 \
		HOLD_OUT=$(HOLD_REPORT)/endpoints_$$mode.txt $(HOLD_RUN) CORNERS=fast RUN_LOG_NAME_STEM=hold_causes_$$mode || exit 1; done
	@HOLD_STEP=cells HOLD_CAUSES_DB=$(HOLD_DB) HOLD_OUT=$(HOLD_REPORT)/cells.txt $(HOLD_RUN) RUN_LOG_NAME_STEM=hold_causes_cells
	@HOLD_STEP=delays MODE=flow HOLD_CAUSES_DB=$(HOLD_DB) HOLD_SPEF=placement HOLD_CANDIDATES="$(HOLD_CANDIDATES)" \
		HOLD_OUT=$(HOLD_REPORT)/delays.txt $(HOLD_RUN) RUN_LOG_NAME_STEM=hold_causes_delays
	@$(PYTHON_EXE) scripts/hold_causes.py causes --margin $(HOLD_MARGIN) --mode-margin shift=$(HOLD_SHIFT_MARGIN) --uncertainty $(HOLD_UNCERTAINTY) \
		--cells $(HOLD_REPORT)/cells.txt --delays $(HOLD_REPORT)/delays.txt \
		$(HOLD_REPORT)/endpoints_flow.txt $(HOLD_REPORT)/endpoints_func_lo.txt $(HOLD_REPORT)/endpoints_shift.txt | tee $(HOLD_REPORT)/summary.txt

# cell area by cause from one stage database to the next (scripts/area_causes.tcl), over the
# databases of AREA that exist, in flow order. The floorplan and the placement must be there.
AREA_CAUSES_DBS := $(foreach stage,2_floorplan 3_place 4_1_cts_tree 4_cts 5_1_grt 5_route 6_final,$(RESULTS)/$(stage).odb) \
	$(ECO_RESULTS)/6_final.odb $(TRIM_RESULTS)/6_final.odb
.PHONY: area-causes
area-causes:
	@for db in $(wordlist 1,2,$(AREA_CAUSES_DBS)); do test -f $$db || { echo "area-causes: FAIL $$db is missing"; exit 1; }; done
	@AREA_DBS="$(foreach db,$(AREA_CAUSES_DBS),$(wildcard $(db)))" $(OPENROAD_CHECK) scripts/area_causes.tcl | grep "^area_causes:\|^Error"

# shift hold in the flow's view of the mode (flow/shift_view.tcl) against sign-off's timing of the
# same routed database, one corner at a time: make shift-view-compare AREA=hold_view SHIFT_VIEW_CORNER=fast
# shift-view-bad reads the mode as the tree stage's probe did before the view, where the
# comparison must fail.
SHIFT_VIEW_DB ?= $(FINAL_DB)
SHIFT_VIEW_SPEF ?= $(SIGNED_RESULTS)/6_final.spef
SHIFT_VIEW_SIGNOFF ?= $(SIGNOFF_OUT)/timing/shift
SHIFT_VIEW_REPORT := $(REPORTS)/shift_view
SHIFT_VIEW_CORNER ?= fast
# ps either way at every endpoint under 60 ps; the estimate (SHIFT_VIEW_SPEF=placement) is
# compared with a wider one
SHIFT_VIEW_TOLERANCE ?= 10
SHIFT_VIEW_TAG = $(if $(filter slow,$(SHIFT_VIEW_CORNER)),SS,$(if $(filter fast,$(SHIFT_VIEW_CORNER)),FF,$(error SHIFT_VIEW_CORNER is slow or fast)))
SHIFT_VIEW_RUN = SHIFT_VIEW_DB=$(SHIFT_VIEW_DB) SHIFT_VIEW_SPEF=$(SHIFT_VIEW_SPEF) \
	$(RUN)=scripts/shift_view_report.tcl NUM_CORES=2 CORNERS=$(SHIFT_VIEW_CORNER) > /dev/null
.PHONY: shift-view-compare shift-view-bad
shift-view-compare:
	@mkdir -p $(SHIFT_VIEW_REPORT)
	@SHIFT_VIEW_OUT=$(SHIFT_VIEW_REPORT)/endpoints_$(SHIFT_VIEW_CORNER).txt $(SHIFT_VIEW_RUN) RUN_LOG_NAME_STEM=shift_view_$(SHIFT_VIEW_CORNER)
	@$(PYTHON_EXE) scripts/shift_view_compare.py --signoff $(SHIFT_VIEW_SIGNOFF)/$(SHIFT_VIEW_TAG)/sta.tsv \
		--flow $(SHIFT_VIEW_REPORT)/endpoints_$(SHIFT_VIEW_CORNER).txt --tolerance $(SHIFT_VIEW_TOLERANCE) \
		| tee $(SHIFT_VIEW_REPORT)/compare_$(SHIFT_VIEW_CORNER).txt

shift-view-bad:
	@mkdir -p $(SHIFT_VIEW_REPORT)
	@SHIFT_VIEW_PLAIN=1 SHIFT_VIEW_OUT=$(SHIFT_VIEW_REPORT)/plain_$(SHIFT_VIEW_CORNER).txt $(SHIFT_VIEW_RUN) RUN_LOG_NAME_STEM=shift_view_plain_$(SHIFT_VIEW_CORNER)
	@$(PYTHON_EXE) scripts/shift_view_compare.py --signoff $(SHIFT_VIEW_SIGNOFF)/$(SHIFT_VIEW_TAG)/sta.tsv \
		--flow $(SHIFT_VIEW_REPORT)/plain_$(SHIFT_VIEW_CORNER).txt > $(SHIFT_VIEW_REPORT)/plain_$(SHIFT_VIEW_CORNER).compare; status=$$?; \
	tail -5 $(SHIFT_VIEW_REPORT)/plain_$(SHIFT_VIEW_CORNER).compare; \
	if [ $$status -ne 0 ]; then echo "shift-view-bad: PASS, the comparison failed on the probe's old reading"; \
	else echo "shift-view-bad: FAIL, the comparison passed the probe's old reading"; exit 1; fi

# the checks rebuild the placement when it is stale, except under ci-place, which has just
# built it and must not pick up sources that change while it runs.
PLACE_DEP ?= place

# the three modes are checked side by side on two threads each.
check-place: $(PLACE_DEP)
	@pids=""; for mode in $(MODES); do \
		MODE=$$mode $(RUN)=flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode NUM_CORES=2 > /dev/null & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^check:\|^Error" $(foreach mode,$(MODES),$(LOGS)/check_$(mode).log); exit $$status
	@$(RUN)=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place | grep "^check:\|^Error"

check-floorplan: $(PLACE_DEP)
	@for stage in 2_floorplan 3_place; do \
		CHECK_ODB=$(RESULTS)/$$stage.odb FLOW_CONFIG=flow/config.mk SCAN_EXCLUDE=$(OBJECTS)/scan_exclude.txt \
		openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_$$stage.log 2>&1; \
		status=$$?; grep "^check_floorplan\|^Error" $(LOGS)/check_floorplan_$$stage.log; test $$status -eq 0 || exit 1; done

# CI places without the setup repair (flow/place_quick.tcl)
CI_FLOW_ARGS := POST_DETAIL_PLACE_TCL=flow/place_quick.tcl
# and from the checkout's RTL
ci-place:
	@$(MAKE) --no-print-directory place FLOW_ARGS="$(CI_FLOW_ARGS)" LAYOUT_RTL=
	@$(MAKE) --no-print-directory -j2 check-place check-floorplan PLACE_DEP= FLOW_ARGS="$(CI_FLOW_ARGS)" LAYOUT_RTL=

# constraints and taps of the placed design against the locked limits
signoff-early: $(PLACE_DEP)
	signoff run signoff/yerres_sched.toml --early $(RESULTS)/3_place.odb -D netlist=base --out $(BUILD)/early -j $(NUM_CORES)

ci: 
	@$(MAKE) --no-print-directory -j2 ci-function ci-place
	@$(MAKE) --no-print-directory signoff-early PLACE_DEP=

# the FIFO bench, then bench, coverage and mutants on the RTL
ci-function:
	@$(MAKE) --no-print-directory fifo-bench
	signoff run signoff/yerres_sched.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 6

# logic depth of the synthesized netlist at SS in func_hi, ideal clocks and no wires
.PHONY: logic-timing rtl-equiv
logic-timing: synth
	LOGIC_NETLIST=$(RESULTS)/1_2_yosys.v openroad -no_init -no_splash -threads 3 -exit scripts/logic_timing.tcl

# equivalence of the RTL with the frozen RTL at every register and port (register correspondence)
rtl-equiv:
	scripts/rtl_equiv.sh

# the clock mux output stage against the frozen RTL, with the combinational cells' own functions
.PHONY: mux-equiv mux-equiv-bad
mux-equiv:
	scripts/mux_equiv.sh

# the same proof on a copy whose output NAND3 is a NOR3 must fail
MUX_BAD ?= build/mux_equiv_bad
mux-equiv-bad:
	@rm -rf $(MUX_BAD) && mkdir -p $(MUX_BAD) && cp -r rtl design.json $(MUX_BAD)
	@sed -i 's/NAND3x1_ASAP7_75t_R u_or/NOR3x1_ASAP7_75t_R u_or/' $(MUX_BAD)/rtl/clock_mux.sv
	@if cmp -s rtl/clock_mux.sv $(MUX_BAD)/rtl/clock_mux.sv; then echo "mux-equiv-bad: FAIL the copy is not changed"; exit 1; fi
	@if EQUIV_OUT=$(MUX_BAD)/equiv scripts/mux_equiv.sh fcdf330 $(MUX_BAD); then \
		echo "mux-equiv-bad: FAIL the proof passed on the NOR3 copy"; exit 1; fi
	@echo "mux-equiv-bad: PASS the proof fails on the NOR3 copy"

# model, bench and sim
include bench.mk
include gate.mk
include views.mk

model:
	$(MAKE) -C model

clean-flow:
	rm -rf $(BUILD)
