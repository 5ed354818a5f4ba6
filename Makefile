# Comber-PPE build
#
# make            both levels to GDS, with the views of each
# make ci         the checks that CI runs on every landing
# make signoff    every level to GDS, the whole sign-off of each and the project's own checks (hours)
# make handoff    the files for chip integration, under build/handoff
# make model      the Murphi models (outside CI)

SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
# clock trees and repair margins: 1.1 keeps release 1.1's (release 1.1.1's flow), 1.2 the shorter trees
CLOCK_TREE ?= 1.1
export CLOCK_TREE
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff-runs

-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include tests/scan/scan.mk
-include scripts/checks.mk
-include scripts/flat.mk

.PHONY: all lock bench mutants early early-ci xcheck ci

# The top reads the slice's views, so it starts in a second make once they exist.
all:
	$(MAKE) slice-gds slice-views slice-picture slice-picture-clock
	$(MAKE) top-gds top-views top-picture top-picture-merged

# sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/ppe_slice.toml --only lock,design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/ppe_slice-bench
	$(SIGNOFF) run signoff/comber_ppe.toml --only lock,design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/comber_ppe-bench

mutants:
	$(SIGNOFF) run signoff/ppe_slice.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ppe_slice-mutants
	$(SIGNOFF) run signoff/comber_ppe.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/comber_ppe-mutants

# constraints and taps before routing: the slice on its placed database, the top on its netlist
early: slice-place top-synth
	$(SIGNOFF) run signoff/ppe_slice.toml --early $(SLICE_EARLY_DB) -j $(THREADS) --out $(SIGNOFF_OUT)/ppe_slice-early
	$(SIGNOFF) run signoff/comber_ppe.toml --early $(TOP_EARLY_NETLIST) -j $(THREADS) --out $(SIGNOFF_OUT)/comber_ppe-early

# CI judges the slice after global placement
early-ci: slice-ci top-synth
	$(SIGNOFF) run signoff/ppe_slice.toml --early $(SLICE_EARLY_DB) -j $(THREADS) --out $(SIGNOFF_OUT)/ppe_slice-early
	$(SIGNOFF) run signoff/comber_ppe.toml --early $(TOP_EARLY_NETLIST) -j $(THREADS) --out $(SIGNOFF_OUT)/comber_ppe-early

xcheck:
	bash tests/xcheck/run.sh

ci: bench mutants xcheck slice-ci early-ci

# The whole sign-off, slice first: the top's levels check reads the slice's run.
.PHONY: signoff signoff-slice signoff-top handoff
signoff: all
	$(MAKE) signoff-slice signoff-top
	$(MAKE) checks-slice checks-top checks-sensor-band checks-handoff scan-sim-slice scan-sim-top flat-timing clock-levels clock-arrivals

# SIGNOFF_ARGS=--record writes the figures into runs/signoff.csv
signoff-slice:
	$(SIGNOFF) run signoff/ppe_slice.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top:
	$(SIGNOFF) run signoff/comber_ppe.toml -j $(THREADS) $(SIGNOFF_ARGS)

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, and the sensor's views. The SPEF and
# the SDC come from the sign-off runs, so this follows make signoff and builds nothing itself.
HANDOFF := build/handoff
HANDOFF_SLICE_BUILD ?= build/ppe_slice
HANDOFF_TOP_BUILD ?= build/comber_ppe
HANDOFF_SLICE_SIGNOFF ?= build/signoff/ppe_slice
HANDOFF_TOP_SIGNOFF ?= build/signoff/comber_ppe
handoff:
	python3 flow/handoff.py --out $(HANDOFF) --slice-build $(HANDOFF_SLICE_BUILD) --top-build $(HANDOFF_TOP_BUILD) \
	  --slice-signoff $(HANDOFF_SLICE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF)
	$(MAKE) checks-handoff CHECK_DB=$(HANDOFF_TOP_BUILD)/final.odb CHECK_LEF=$(HANDOFF)/ppe_slice/ppe_slice.lef || \
	  { rm -rf $(HANDOFF); echo "FAIL handoff: the slice's LEF does not hold in the top, nothing handed off"; exit 1; }
	cat $(HANDOFF)/MANIFEST
