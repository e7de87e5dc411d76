.PHONY: scan-flush reset-xcheck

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
