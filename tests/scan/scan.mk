# Scan shift simulation of the laid-out netlists; included by the top Makefile, run from the repository root

FLOW_HOME     ?= /opt/orfs/flow
SCAN_SLICE_DB ?= build/ppe_slice/final.odb
SCAN_TOP_DB   ?= build/comber_ppe/final.odb
SCAN_BUILD    := build/scan
SCAN_CELLS    := $(SCAN_BUILD)/models/cells.v
SCAN_OPENROAD := openroad -exit -no_init -no_splash -threads 4
SCAN_MODELS   := tests/scan/clock_gate.sv models/fakeram7_256x34.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv
SCAN_TIMEOUT  := 1800

.PHONY: scan-sim-slice scan-sim-top scan-sim-fault scan-cells

# $(call scan_netlist,DATABASE,DIRECTORY,SLICE CHAIN TABLE)
define scan_netlist
	@test -f $(1) || { echo "scan: no database $(1)"; exit 1; }
	mkdir -p $(2)
	SCAN_DB=$(1) SCAN_DIR=$(2) SCAN_SLICE_CHAINS=$(3) $(SCAN_OPENROAD) -log $(2)/netlist.log tests/scan/netlist.tcl > /dev/null
	grep '^scan chain' $(2)/netlist.log
endef

# $(call scan_sim,DIRECTORY,IVERILOG OPTIONS AND FILES): the run's log is DIRECTORY/sim.log
define scan_sim
	iverilog -g2012 -s scan_tb -o $(1)/sim.vvp $(SCAN_CELLS) $(SCAN_MODELS) $(2) tests/scan/scan_tb.sv > $(1)/build.log 2>&1 \
	  || { cat $(1)/build.log; echo "scan: $(1) did not compile"; exit 1; }
	start=$$(date +%s); timeout $(SCAN_TIMEOUT) vvp -n $(1)/sim.vvp +chains=$(1)/chains.txt > $(1)/sim.log 2>&1; \
	  status=$$?; echo "SCAN run time $$(( $$(date +%s) - start )) s" >> $(1)/sim.log; exit $$status
endef

# $(call scan_verdict,DIRECTORY)
define scan_verdict
	@grep '^SCAN' $(1)/sim.log
	@test "$$(grep -E '^SCAN (PASS|FAIL)$$' $(1)/sim.log)" = "SCAN PASS"
endef

scan-cells: $(SCAN_CELLS)

$(SCAN_CELLS): tests/scan/cell_models.tcl
	mkdir -p $(dir $@)
	FLOW_HOME=$(FLOW_HOME) SCAN_MODELS=$@ yosys -q -l $(SCAN_BUILD)/models/yosys.log -c $<

scan-sim-slice: $(SCAN_CELLS)
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_BUILD)/ppe_slice,)
	$(call scan_sim,$(SCAN_BUILD)/ppe_slice,$(SCAN_BUILD)/ppe_slice/netlist.v)
	$(call scan_verdict,$(SCAN_BUILD)/ppe_slice)

# The slices' bodies and chain table come from SCAN_SLICE_DB, written apart from the slice's own run.
scan-sim-top: $(SCAN_CELLS)
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_BUILD)/comber_ppe/ppe_slice,)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_BUILD)/comber_ppe,$(SCAN_BUILD)/comber_ppe/ppe_slice/chains.txt)
	$(call scan_sim,$(SCAN_BUILD)/comber_ppe,-DSCAN_TOP models/tv_sensor_stim_pkg.sv models/tv_sensor.sv \
	  $(SCAN_BUILD)/comber_ppe/ppe_slice/netlist.v $(SCAN_BUILD)/comber_ppe/netlist.v)
	$(call scan_verdict,$(SCAN_BUILD)/comber_ppe)

# A copy of the slice whose chain 1 takes its second half from chain 2 must fail in the simulation
# itself, with scan_out[1] mismatching, not only in the trace.
scan-sim-fault: $(SCAN_CELLS)
	@test -f $(SCAN_SLICE_DB) || { echo "scan: no database $(SCAN_SLICE_DB)"; exit 1; }
	mkdir -p $(SCAN_BUILD)/fault
	SCAN_DB=$(SCAN_SLICE_DB) SCAN_BREAK="1 2" SCAN_BROKEN_DB=$(SCAN_BUILD)/fault/broken.odb \
	  $(SCAN_OPENROAD) -log $(SCAN_BUILD)/fault/break.log tests/scan/break_chain.tcl > /dev/null
	grep '^broken chain' $(SCAN_BUILD)/fault/break.log
	$(call scan_netlist,$(SCAN_BUILD)/fault/broken.odb,$(SCAN_BUILD)/fault,)
	$(call scan_sim,$(SCAN_BUILD)/fault,$(SCAN_BUILD)/fault/netlist.v)
	@grep '^SCAN' $(SCAN_BUILD)/fault/sim.log
	@grep -q '^SCAN MISMATCH scan_out\[1\]' $(SCAN_BUILD)/fault/sim.log \
	  && test "$$(grep -E '^SCAN (PASS|FAIL)$$' $(SCAN_BUILD)/fault/sim.log)" = "SCAN FAIL" \
	  || { echo "scan-sim-fault: the broken chain was not caught by the simulation"; exit 1; }
	@echo "scan-sim-fault: the broken chain fails the simulation as it must"
