# Comber-PPE flat timing, and the top timed with the slice's views for comparison

FLAT_OUT ?= build/flat
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_COPIES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_JOBS ?= 4
ifeq ($(shell test $(FLAT_JOBS) -gt 4 && echo over),over)
$(error FLAT_JOBS is $(FLAT_JOBS); flat timing runs at most 4 single-threaded sessions at once)
endif

# Inputs
# Each level's files come from its sign-off run once that has exported the layout and its
# parasitics, and else from the flow's finish stage (final_<corner>.spef, or the single
# final.spef that ASAP7's one set of extraction rules gives).
FLAT_TOP_RUN ?= build/signoff/comber_ppe
FLAT_SLICE_RUN ?= build/signoff/ppe_slice
flat_run_done = $(and $(wildcard $(1)/layout/final.v),$(wildcard $(1)/parasitics/SS.spef),$(wildcard $(1)/parasitics/FF.spef))
flat_flow_spef = $(firstword $(wildcard build/$(1)/final_$(2).spef) build/$(1)/final.spef)

ifneq ($(call flat_run_done,$(FLAT_TOP_RUN)),)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF_ss ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_ff ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
else
FLAT_TOP_NETLIST ?= build/comber_ppe/final.v
FLAT_TOP_SPEF_ss ?= $(call flat_flow_spef,comber_ppe,ss)
FLAT_TOP_SPEF_ff ?= $(call flat_flow_spef,comber_ppe,ff)
endif

ifneq ($(call flat_run_done,$(FLAT_SLICE_RUN)),)
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_SPEF_ss ?= $(FLAT_SLICE_RUN)/parasitics/SS.spef
FLAT_SLICE_SPEF_ff ?= $(FLAT_SLICE_RUN)/parasitics/FF.spef
else
FLAT_SLICE_NETLIST ?= build/ppe_slice/final.v
FLAT_SLICE_SPEF_ss ?= $(call flat_flow_spef,ppe_slice,ss)
FLAT_SLICE_SPEF_ff ?= $(call flat_flow_spef,ppe_slice,ff)
endif
FLAT_SLICE_VIEWS ?= build/ppe_slice/views

FLAT_ENV := FLOW_HOME=$(FLOW_HOME) ASAP7_USE_VT="LVT RVT SLVT" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST)
FLAT_STA := sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

# $(call flat_run,MODE,CORNER,SLICES,FOLDER,SLICE_SPEFS): one session, its log beside its folder
flat_run = mkdir -p $(4) && $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLICES=$(3) FLAT_OUT=$(4) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SLICE_SPEFS="$(5)" FLAT_SLICE_VIEW=$(FLAT_SLICE_VIEWS)/ppe_slice_$(2).lib \
  $(FLAT_STA) > $(4).log 2>&1

flat_spefs = $(foreach copy,$(FLAT_COPIES),$(copy) $(FLAT_SLICE_SPEF_$(1)))
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing flat-summary flat-timing-fault \
  $(foreach session,$(FLAT_SESSIONS),flat-$(session) flat-views-$(session))

flat-timing:
	$(MAKE) -f scripts/flat.mk -j $(FLAT_JOBS) flat-summary

flat-summary: $(foreach session,$(FLAT_SESSIONS),flat-$(session) flat-views-$(session))
	tclsh scripts/flat/summary.tcl $(FLAT_OUT) $(FLAT_SESSIONS)

# $(call flat_session,MODE,CORNER)
define flat_session
flat-$(1)_$(2):
	$(call flat_run,$(1),$(2),netlist,$(FLAT_OUT)/$(1)_$(2)/flat,$(call flat_spefs,$(2))) || \
	  { tail -n 3 $(FLAT_OUT)/$(1)_$(2)/flat.log; exit 1; }

flat-views-$(1)_$(2):
	$(call flat_run,$(1),$(2),view,$(FLAT_OUT)/$(1)_$(2)/views,) || \
	  { tail -n 3 $(FLAT_OUT)/$(1)_$(2)/views.log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# Both faults must stop the run, each for its own reason: u_slice3 read with the top's
# parasitics in place of its own, and u_slice3 left without parasitics.
FLAT_FAULTS := $(FLAT_OUT)/faults
FLAT_FAULT_SPEFS := $(foreach copy,$(filter-out u_slice3,$(FLAT_COPIES)),$(copy) $(FLAT_SLICE_SPEF_ss))
flat-timing-fault:
	rm -rf $(FLAT_FAULTS)
	if $(call flat_run,func,ss,netlist,$(FLAT_FAULTS)/wrong_spef,$(FLAT_FAULT_SPEFS) u_slice3 $(FLAT_TOP_SPEF_ss)); then \
	  echo "flat-timing-fault: u_slice3 with the top's SPEF passed"; exit 1; fi
	grep -H "parasitics not annotated" $(FLAT_FAULTS)/wrong_spef.log
	if $(call flat_run,func,ss,netlist,$(FLAT_FAULTS)/no_spef,$(FLAT_FAULT_SPEFS)); then \
	  echo "flat-timing-fault: u_slice3 without a SPEF passed"; exit 1; fi
	grep -H "no SPEF for u_slice3" $(FLAT_FAULTS)/no_spef.log
	@echo "flat-timing-fault: both faults stopped the run"
