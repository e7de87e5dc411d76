# hand-off views for chip integration
# make views takes the signed stage's database, GDS and SPEF. Another database can be given
# with folders of its own:
# make views VIEWS_DEP= VIEWS_DB=... VIEWS_GDS=... VIEWS_SPEF=... VIEWS_DIR=... VIEWS_WORK=... VIEWS_NAME=r15
VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_DEP ?= $(SIGNED_STAGE)
VIEWS_DB ?= $(SIGNED_RESULTS)/6_final.odb
VIEWS_GDS ?= $(SIGNED_RESULTS)/6_final.gds
VIEWS_SPEF ?= $(SIGNED_RESULTS)/6_final.spef
# run name written into the generated constraints
VIEWS_NAME ?= $(AREA)
# sign-off's own extraction, which the SPEF must equal at every corner, or none
VIEWS_SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics
VIEWS_MODES := func_hi func_lo shift
VIEWS_MODELS := func_hi.slow func_hi.fast func_lo.slow func_lo.fast
VIEWS_LOGS = $(VIEWS_WORK)/logs/asap7/$(DESIGN)/base
VIEWS_ORFS = $(call orfs,flow/backend.mk) WORK_HOME=$(VIEWS_WORK) NUM_CORES=2
VIEWS_RUN = $(VIEWS_ORFS) run RUN_SCRIPT
# the constraint check runs in OpenSTA alone, with the flow's library lists
VIEWS_STA = $(VIEWS_ORFS) OPENROAD_EXE=sta run RUN_SCRIPT
VIEWS_NETLIST = $(VIEWS_DIR)/$(DESIGN).v

# a session's result: its log's own lines, then its status
views_log = status=$$?; grep -h "^views\|^Error" $(VIEWS_LOGS)/$(1).log; test $$status -eq 0

.PHONY: views views-sdc-bad
views: $(VIEWS_DEP)
	@for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SPEF) $(VIEWS_MODES:%=constraints/%.sdc); do \
		test -s $$file || { echo "views: $$file is missing or empty" >&2; exit 1; }; done
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/constraints $(VIEWS_LOGS)
# layout and parasitics
# the kit has one extraction rule set, so one extraction serves SS, TT and FF. The three
# names are links to one copy.
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/$(DESIGN)_SS.spef
	ln $(VIEWS_DIR)/$(DESIGN)_SS.spef $(VIEWS_DIR)/$(DESIGN)_TT.spef
	ln $(VIEWS_DIR)/$(DESIGN)_SS.spef $(VIEWS_DIR)/$(DESIGN)_FF.spef
	@if [ "$(VIEWS_SIGNOFF_SPEF)" = none ]; then echo "parasitics not compared with sign-off's extraction" > $(VIEWS_WORK)/spef.txt; \
	else for corner in SS TT FF; do file=$(VIEWS_SIGNOFF_SPEF)/$$corner.spef; \
		test -s $$file || { echo "views: $$file is missing (VIEWS_SIGNOFF_SPEF=none leaves the comparison out)" >&2; exit 1; }; \
		cmp -s <(grep -v '^\*DATE' $$file) <(grep -v '^\*DATE' $(VIEWS_SPEF)) || \
		{ echo "views: $$file differs from $(VIEWS_SPEF)" >&2; exit 1; }; done; \
		echo "parasitics equal to sign-off's SS, TT and FF extraction in $(VIEWS_SIGNOFF_SPEF) but for the date line" > $(VIEWS_WORK)/spef.txt; fi
	@echo "views: $$(cat $(VIEWS_WORK)/spef.txt)"
# abstract, netlists and pin order
	@VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_LOGIC_NETLIST=$(VIEWS_DIR)/$(DESIGN)_logic.v \
	VIEWS_PHYSICAL_NETLIST=$(VIEWS_DIR)/$(DESIGN)_physical.v VIEWS_PINS=$(VIEWS_DIR)/$(DESIGN)_pins.txt \
	$(VIEWS_RUN)=flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract > /dev/null; $(call views_log,views_abstract)
# constraints that stand alone, each checked in OpenSTA on the netlist against the mode as read
	@for mode in $(VIEWS_MODES); do \
		VIEWS_MODE=$$mode VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_NAME=$(VIEWS_NAME) \
		VIEWS_SDC=$(VIEWS_DIR)/constraints/$$mode.sdc VIEWS_SDC_REFERENCE=$(VIEWS_WORK)/$${mode}_reference.sdc \
		$(VIEWS_RUN)=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode > /dev/null; $(call views_log,views_sdc_$$mode) || exit 1; \
		VIEWS_MODE=$$mode VIEWS_SDC_CHECK=$(VIEWS_DIR)/constraints/$$mode.sdc VIEWS_SDC_REFERENCE=$(VIEWS_WORK)/$${mode}_reference.sdc \
		VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_WORK=$(VIEWS_WORK) \
		$(VIEWS_STA)=flow/views_sdc_check.tcl RUN_LOG_NAME_STEM=views_sdc_check_$$mode > /dev/null; $(call views_log,views_sdc_check_$$mode) || exit 1; done
# the logic netlist must read and link as cleanly
	@VIEWS_MODE=func_hi VIEWS_SDC_CHECK=$(VIEWS_DIR)/constraints/func_hi.sdc VIEWS_SDC_REFERENCE=$(VIEWS_WORK)/func_hi_reference.sdc \
	VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN)_logic.v VIEWS_WORK=$(VIEWS_WORK) \
	$(VIEWS_STA)=flow/views_sdc_check.tcl RUN_LOG_NAME_STEM=views_sdc_check_logic > /dev/null; $(call views_log,views_sdc_check_logic)
# timing models of the functional modes, one corner per session, with a sample of their arcs
# against the block's own timing
	@for model in $(VIEWS_MODELS); do mode=$${model%.*}; corner=$${model#*.}; name=$${mode}_$$(echo $$corner | sed 's/slow/SS/;s/fast/FF/'); \
		VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_WORK=$(VIEWS_WORK) \
		VIEWS_SDC=$(VIEWS_DIR)/constraints/$$mode.sdc VIEWS_MODEL=$(VIEWS_DIR)/$(DESIGN)_$$name.lib VIEWS_ARCS=$(VIEWS_WORK)/arcs_$$name.csv \
		$(VIEWS_RUN)=flow/views_model.tcl RUN_LOG_NAME_STEM=views_model_$$name > /dev/null; $(call views_log,views_model_$$name) || exit 1; \
		test -s $(VIEWS_DIR)/$(DESIGN)_$$name.lib && test -s $(VIEWS_WORK)/arcs_$$name.csv || exit 1; done
	@{ head -1 $(VIEWS_WORK)/arcs_func_hi_SS.csv; for model in $(VIEWS_MODELS); do mode=$${model%.*}; corner=$${model#*.}; \
		tail -n +2 $(VIEWS_WORK)/arcs_$${mode}_$$(echo $$corner | sed 's/slow/SS/;s/fast/FF/').csv; done; } > $(VIEWS_DIR)/$(DESIGN)_model_arcs.csv
# manifest
	@{ echo "commit $$(git rev-parse HEAD)"; \
		changes=$$(git status --porcelain --untracked-files=no); \
		if [ -n "$$changes" ]; then echo "tree modified, these tracked files differ from the commit:"; echo "$$changes"; else echo "tree clean"; fi; \
		echo "run $(VIEWS_NAME)"; \
		echo "database $(VIEWS_DB) $$(sha256sum < $(VIEWS_DB) | cut -c1-64)"; \
		cat $(VIEWS_WORK)/spef.txt; \
		echo; \
		(cd $(VIEWS_DIR) && find . -type f | sed 's|^\./||' | sort | xargs sha256sum); \
	} > $(VIEWS_WORK)/manifest.txt && mv $(VIEWS_WORK)/manifest.txt $(VIEWS_DIR)/manifest.txt
	@for file in $$(sed -n '/^$$/,$$p' $(VIEWS_DIR)/manifest.txt | awk 'NF == 2 {print $$2}'); do \
		test -s $(VIEWS_DIR)/$$file || { echo "views: $$file is empty" >&2; exit 1; }; done
	@cat $(VIEWS_DIR)/manifest.txt

# the constraint check must fail on each of these: the mode as committed, which sources the
# sign-off library; the views' func_hi without the command bus budget; the same with a mode
# that lacks it too, which only the port check can see; a reference pin that is not in the netlist
VIEWS_BAD = $(VIEWS_WORK)/bad
views-sdc-bad:
	@for file in $(VIEWS_DIR)/constraints/func_hi.sdc $(VIEWS_WORK)/func_hi_reference.sdc $(VIEWS_NETLIST); do \
		test -s $$file || { echo "views-sdc-bad: $$file is missing, run make views first" >&2; exit 1; }; done
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/source $(VIEWS_BAD)/dropped $(VIEWS_BAD)/unconstrained $(VIEWS_BAD)/renamed
	@cp constraints/func_hi.sdc $(VIEWS_BAD)/source/func_hi.sdc
	@cp $(VIEWS_WORK)/func_hi_reference.sdc $(VIEWS_BAD)/source/reference.sdc
	@grep -v '^set_output_delay -clock clk_mc ' $(VIEWS_DIR)/constraints/func_hi.sdc > $(VIEWS_BAD)/dropped/func_hi.sdc
	@cp $(VIEWS_WORK)/func_hi_reference.sdc $(VIEWS_BAD)/dropped/reference.sdc
	@cp $(VIEWS_BAD)/dropped/func_hi.sdc $(VIEWS_BAD)/unconstrained/func_hi.sdc
	@grep -v '^set_output_delay .*get_ports {\(cmd\|tag\)_' $(VIEWS_WORK)/func_hi_reference.sdc > $(VIEWS_BAD)/unconstrained/reference.sdc
	@sed 's|-reference_pin \[get_pins {\([^}]*\)/CLK}\]|-reference_pin [get_pins {\1_moved/CLK}]|' $(VIEWS_DIR)/constraints/func_hi.sdc > $(VIEWS_BAD)/renamed/func_hi.sdc
	@cp $(VIEWS_WORK)/func_hi_reference.sdc $(VIEWS_BAD)/renamed/reference.sdc
	@status=0; for case in source dropped unconstrained renamed; do \
		cmp -s $(VIEWS_BAD)/$$case/func_hi.sdc $(VIEWS_DIR)/constraints/func_hi.sdc && { echo "views-sdc-bad: $$case is not changed"; status=1; continue; }; \
		VIEWS_MODE=func_hi VIEWS_SDC_CHECK=$(VIEWS_BAD)/$$case/func_hi.sdc VIEWS_SDC_REFERENCE=$(VIEWS_BAD)/$$case/reference.sdc \
		VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_WORK=$(VIEWS_BAD)/$$case \
		$(VIEWS_STA)=flow/views_sdc_check.tcl RUN_LOG_NAME_STEM=views_sdc_bad_$$case > /dev/null; result=$$?; \
		grep -h "^views_sdc_check\|^Error" $(VIEWS_LOGS)/views_sdc_bad_$$case.log | sed "s|^|$$case: |"; \
		if [ $$result -eq 0 ]; then echo "views-sdc-bad: $$case passed the check"; status=1; fi; done; \
	if [ $$status -eq 0 ]; then echo "views-sdc-bad: PASS, the check failed on all four"; else echo "views-sdc-bad: FAIL"; fi; exit $$status
