.PHONY: scan-flush reset-xcheck reset-xcheck-mutant

# gate-level runs on the routed netlist of VARIANT, unless NETLIST and ODB name another stage
NETLIST ?= $(SIGNED_RESULTS)/6_final.v
ODB ?= $(SIGNED_RESULTS)/6_final.odb

# a netlist of another stage is written from its database, without taps, fill and decaps
build/gate/%.v: $(RESULTS)/%.odb scripts/gate_netlist.tcl
	@mkdir -p build/gate
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -threads 1 -exit scripts/gate_netlist.tcl > build/gate/$*_netlist.log 2>&1

scan-flush: $(filter build/gate/%,$(NETLIST))
	@NETLIST=$(NETLIST) ODB=$(ODB) SCAN_EXCLUDE=$(OBJECTS)/scan_exclude.txt scripts/scan_flush.sh

reset-xcheck: $(filter build/gate/%,$(NETLIST))
	@NETLIST=$(NETLIST) scripts/reset_xcheck.sh

# the clock mux initialization held off, a mutant that two-state runs leave alive because the mux
# starts from any two-state value: the four-state run must fail on it
reset-xcheck-mutant: $(filter build/gate/%,$(NETLIST))
	@mkdir -p build/gate/mutant
	@python3 scripts/mutate_mux_init.py $(NETLIST) build/gate/mutant/netlist.v
	@if NETLIST=build/gate/mutant/netlist.v RESET_XCHECK_OUT=build/gate/mutant/reset_xcheck scripts/reset_xcheck.sh \
		> build/gate/mutant/reset_xcheck.log; then cat build/gate/mutant/reset_xcheck.log; \
		echo "reset-xcheck-mutant: FAIL the four-state run passed on the mutant"; exit 1; fi
	@tail -n 1 build/gate/mutant/reset_xcheck.log
	@echo "reset-xcheck-mutant: PASS the four-state run fails on the mutant"
