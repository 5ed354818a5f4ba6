# ppe_slice flow targets; included by the top Makefile and run from the repository root.
# Every stage goes through flow/common/run_stage.tcl, which reruns it only when the content of
# its inputs, script or settings changed.

FLOW_HOME    ?= /opt/orfs/flow
SLICE_BUILD  ?= build/ppe_slice
SLICE_LANES  ?= 8
SLICE_VT      = LVT RVT SLVT
SLICE_SDC     = constraints/ppe_slice.sdc
SLICE_COMMON  = flow/common/session.tcl flow/ppe_slice/settings.tcl
SLICE_RTL     = rtl/ppe_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_ENV     = FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen ASAP7_USE_VT="$(SLICE_VT)" SLICE_NETLIST=$(SLICE_BUILD)/synth.v \
                SLICE_SDC=$(SLICE_SDC) SLICE_BUILD=$(SLICE_BUILD)
SLICE_RUN     = $(SLICE_ENV) tclsh flow/common/run_stage.tcl -build $(SLICE_BUILD)

# stage name, script, input, output, further inputs
define slice_stage
	$(SLICE_ENV) STAGE_IN=$(3) STAGE_OUT=$(4) tclsh flow/common/run_stage.tcl -build $(SLICE_BUILD) \
	  -name $(1) -script flow/ppe_slice/$(2).tcl -inputs "$(3) $(SLICE_COMMON) $(5)" -outputs "$(4)" \
	  -env "ASAP7_USE_VT SLICE_MACRO_ROWS SLICE_SDC_EXTRA SLICE_VIEW_CORNER CLOCK_TREE"
endef

B = $(SLICE_BUILD)

# the placed database that the early sign-off run reads
SLICE_EARLY_DB = $(SLICE_BUILD)/3_2_detail.odb

.PHONY: slice-synth slice-floorplan slice-global slice-detail slice-place slice-views slice-ci slice-check slice-faults \
  slice-stitch slice-cts slice-route slice-final slice-gds slice-picture slice-picture-clock slice-eco slice-eco-slew slice-eco-hold

slice-synth:
	SLICE_LANES=$(SLICE_LANES) $(SLICE_RUN) -name synth -inputs "$(SLICE_RTL) flow/ppe_slice/config.mk flow/ppe_slice/synth.sh flow/ppe_slice/synth_clock_gating.tcl" \
	  -outputs "$(B)/synth.v" -env "SLICE_LANES" -command "sh flow/ppe_slice/synth.sh $(B)"
	tclsh flow/common/cell_count.tcl $(B)/synth.v $(SLICE_VT) > $(B)/reports/synth_cells.txt
	cat $(B)/reports/synth_cells.txt

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,floorplan,$(B)/synth.v,$(B)/2_1_floorplan.odb)
	$(call slice_stage,macros,macros,$(B)/2_1_floorplan.odb,$(B)/2_2_macros.odb,$(SLICE_MACRO_ROWS))
	$(call slice_stage,pins,pins,$(B)/2_2_macros.odb,$(B)/2_3_pins.odb)
	$(call slice_stage,taps,taps,$(B)/2_3_pins.odb,$(B)/2_4_taps.odb)
	$(call slice_stage,pdn,pdn,$(B)/2_4_taps.odb,$(B)/2_5_pdn.odb)

# global placement fails on an unconstrained endpoint, an unmatched constraint or an open supply
slice-global: slice-floorplan
	$(call slice_stage,scan,scan,$(B)/2_5_pdn.odb,$(B)/2_6_scan.odb,flow/common/scan_swap.tcl)
	$(call slice_stage,global,global_place,$(B)/2_6_scan.odb,$(B)/3_1_global.odb,$(SLICE_SDC) $(SLICE_SDC_EXTRA))

slice-detail: slice-global
	$(call slice_stage,detail,detail_place,$(B)/3_1_global.odb,$(B)/3_2_detail.odb,$(SLICE_SDC))
	$(call slice_stage,timing,timing,$(B)/3_2_detail.odb,$(B)/reports/timing_ss_func.rpt,$(SLICE_SDC) flow/common/timing_report.tcl)
	$(call slice_stage,images,images,$(B)/3_2_detail.odb,$(B)/ppe_slice_placed.png)

slice-place: slice-detail
	$(MAKE) -f flow/slice.mk slice-check SLICE_CHECK_DB=$(B)/3_2_detail.odb

slice-check:
	$(SLICE_ENV) CHECK_DB=$(SLICE_CHECK_DB) openroad -exit -no_init -no_splash -threads 8 \
	  -log $(B)/logs/check_floorplan.log scripts/check_floorplan.tcl

# scan chains, clock tree and repair at SS and FF
SLICE_CLOSURE = flow/ppe_slice/settings_closure.tcl flow/common/corners.tcl

slice-stitch: slice-detail
	$(call slice_stage,stitch,stitch,$(B)/3_2_detail.odb,$(B)/3_3_stitch.odb,$(SLICE_SDC) $(SLICE_CLOSURE) flow/common/scan_stitch.tcl)

slice-cts: slice-stitch
	$(call slice_stage,cts,cts,$(B)/3_3_stitch.odb,$(B)/4_cts.odb,$(SLICE_SDC) $(SLICE_CLOSURE) flow/common/clock_tree.tcl /opt/signoff/sdc.tcl)

slice-route: slice-cts
	$(call slice_stage,groute,groute,$(B)/4_cts.odb,$(B)/5_1_groute.odb,$(SLICE_SDC) $(SLICE_CLOSURE))
	$(call slice_stage,droute,droute,$(B)/5_1_groute.odb,$(B)/5_2_droute.odb,$(SLICE_CLOSURE))

# Repair of slew and setup on the routed slice's extracted parasitics, then the changed nets
# routed again. A second round reads the first round's extraction: the first round sizes its new
# buffers from estimated wires, and some routed wires came out longer (30 slew misses in r13).
slice-eco: slice-route
	STAGE_IN=$(B)/5_2_droute.odb STAGE_OUT=$(B)/5_2_droute.spef $(SLICE_RUN) -name extract_droute \
	  -script flow/common/extract.tcl -inputs "$(B)/5_2_droute.odb flow/common/session.tcl" -outputs "$(B)/5_2_droute.spef"
	STAGE_SPEF=$(B)/5_2_droute.spef $(call slice_stage,eco,eco,$(B)/5_2_droute.odb,$(B)/5_3_eco.odb,$(SLICE_SDC) $(SLICE_CLOSURE) $(B)/5_2_droute.spef flow/common/eco_route.tcl)
	STAGE_IN=$(B)/5_3_eco.odb STAGE_OUT=$(B)/5_3_eco.spef $(SLICE_RUN) -name extract_eco \
	  -script flow/common/extract.tcl -inputs "$(B)/5_3_eco.odb flow/common/session.tcl" -outputs "$(B)/5_3_eco.spef"
	STAGE_SPEF=$(B)/5_3_eco.spef $(call slice_stage,eco2,eco,$(B)/5_3_eco.odb,$(B)/5_4_eco.odb,$(SLICE_SDC) $(SLICE_CLOSURE) $(B)/5_3_eco.spef flow/common/eco_route.tcl)

# Slew repair on the second round's extraction: repair_design counts slew on its own wire
# estimate and left 23 pins over the limit in r15, so this stage takes the violators from the
# extracted timing, sizes their drivers and splits the wires that no size clears.
slice-eco-slew: slice-eco
	STAGE_IN=$(B)/5_4_eco.odb STAGE_OUT=$(B)/5_4_eco.spef $(SLICE_RUN) -name extract_eco2 \
	  -script flow/common/extract.tcl -inputs "$(B)/5_4_eco.odb flow/common/session.tcl" -outputs "$(B)/5_4_eco.spef"
	STAGE_SPEF=$(B)/5_4_eco.spef $(call slice_stage,eco_slew,eco_slew,$(B)/5_4_eco.odb,$(B)/5_5_slew.odb,$(SLICE_SDC) $(SLICE_CLOSURE) $(B)/5_4_eco.spef flow/common/eco_route.tcl flow/common/eco_slew.tcl)

# Hold repair at SS and FF on the slew stage's extraction: the stages above read the slow corner
# only, and release run r26 missed hold at FF by 4.2 ps at sign-off on channel read-data inputs.
slice-eco-hold: slice-eco-slew
	STAGE_IN=$(B)/5_5_slew.odb STAGE_OUT=$(B)/5_5_slew.spef $(SLICE_RUN) -name extract_slew \
	  -script flow/common/extract.tcl -inputs "$(B)/5_5_slew.odb flow/common/session.tcl" -outputs "$(B)/5_5_slew.spef"
	STAGE_SPEF=$(B)/5_5_slew.spef $(SLICE_ENV) STAGE_IN=$(B)/5_5_slew.odb STAGE_OUT=$(B)/5_6_hold.odb tclsh flow/common/run_stage.tcl \
	  -build $(SLICE_BUILD) -name eco_hold -command "tclsh flow/ppe_slice/eco_hold_run.tcl" \
	  -inputs "$(B)/5_5_slew.odb $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_CLOSURE) $(B)/5_5_slew.spef flow/common/eco_route.tcl flow/common/eco_slew.tcl flow/ppe_slice/eco_hold.tcl flow/ppe_slice/eco_hold_run.tcl" \
	  -outputs "$(B)/5_6_hold.odb" -env "ASAP7_USE_VT SLICE_MACRO_ROWS SLICE_SDC_EXTRA SLICE_VIEW_CORNER CLOCK_TREE"

SLICE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach ram,fakeram7_256x34 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
SLICE_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice-final: slice-eco-hold
	$(SLICE_ENV) STAGE_IN=$(B)/5_6_hold.odb STAGE_OUT=$(B)/final.odb tclsh flow/common/run_stage.tcl -build $(SLICE_BUILD) \
	  -name finish -script flow/ppe_slice/finish.tcl -inputs "$(B)/5_6_hold.odb $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_CLOSURE)" \
	  -outputs "$(B)/final.odb $(B)/final.v $(B)/final.def $(B)/final.spef" -env "ASAP7_USE_VT CLOCK_TREE"

slice-picture: slice-final
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(B)/final.odb STAGE_OUT=$(B)/ppe_slice_routed.png $(SLICE_RUN) -name picture_routed \
	  -inputs "$(B)/final.odb flow/ppe_slice/picture_routed.tcl" -outputs "$(B)/ppe_slice_routed.png" \
	  -env "STAGE_IN STAGE_OUT" -command "openroad -no_splash -gui flow/ppe_slice/picture_routed.tcl"

slice-picture-clock: slice-final
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(B)/final.odb STAGE_OUT=$(B)/ppe_slice_clock.png $(SLICE_RUN) -name picture_clock \
	  -inputs "$(B)/final.odb flow/ppe_slice/picture_clock.tcl" -outputs "$(B)/ppe_slice_clock.png" \
	  -env "STAGE_IN STAGE_OUT" -command "openroad -no_splash -gui flow/ppe_slice/picture_clock.tcl"

slice-gds: slice-final
	GDS_ALLOW_EMPTY='fakeram.*' $(SLICE_RUN) -name gds -inputs "$(B)/final.def flow/common/gds.sh flow/common/gds_stubs.py" -outputs "$(B)/final.gds" \
	  -command "sh flow/common/gds.sh ppe_slice $(B)/final.def $(B)/final.gds $(SLICE_LEFS) -- $(SLICE_GDS)"

# Views of the routed slice, one corner a session. They do not wait for check_floorplan, so the
# top can go on while a target is missed.
SLICE_VIEW_DB = $(B)/final.odb
slice-views: slice-final
	$(call slice_stage,abstract,abstract,$(SLICE_VIEW_DB),$(B)/views/ppe_slice.lef)
	SLICE_VIEW_CORNER=ss $(call slice_stage,view_ss,timing_view,$(SLICE_VIEW_DB),$(B)/views/ppe_slice_ss.lib,$(SLICE_SDC) $(B)/final.spef)
	SLICE_VIEW_CORNER=tt $(call slice_stage,view_tt,timing_view,$(SLICE_VIEW_DB),$(B)/views/ppe_slice_tt.lib,$(SLICE_SDC) $(B)/final.spef)
	SLICE_VIEW_CORNER=ff $(call slice_stage,view_ff,timing_view,$(SLICE_VIEW_DB),$(B)/views/ppe_slice_ff.lib,$(SLICE_SDC) $(B)/final.spef)
	SLICE_VIEW_CORNER=ss $(call slice_stage,clock_ss,clock_view,$(SLICE_VIEW_DB),$(B)/views/ppe_slice_ss.clock,$(SLICE_SDC) $(B)/final.spef flow/ppe_slice/timing_view.tcl)
	SLICE_VIEW_CORNER=ff $(call slice_stage,clock_ff,clock_view,$(SLICE_VIEW_DB),$(B)/views/ppe_slice_ff.clock,$(SLICE_SDC) $(B)/final.spef flow/ppe_slice/timing_view.tcl)

# Global placement leaves cells inside the keep-outs until legalization, so CI checks the detailed placement.
slice-ci: slice-detail
	$(MAKE) -f flow/slice.mk slice-check SLICE_CHECK_DB=$(B)/3_2_detail.odb

# Each bad input must stop the flow; a fault that passes fails this target.
SLICE_FAULTS = $(B)/faults
define slice_expect_failure
	@if $(2) > $(SLICE_FAULTS)/$(1).log 2>&1; then echo "fault $(1): the flow went on"; exit 1; \
	else echo "fault $(1): stopped: $$(grep -m1 -E 'Error|error|FAIL' $(SLICE_FAULTS)/$(1).log)"; fi
endef

slice-faults: slice-global
	mkdir -p $(SLICE_FAULTS)
	$(call slice_expect_failure,unmatched,$(SLICE_ENV) SLICE_SDC_EXTRA=flow/ppe_slice/faults/unmatched.sdc STAGE_IN=$(B)/2_6_scan.odb STAGE_OUT=$(SLICE_FAULTS)/global.odb openroad -exit -no_init -no_splash -threads 8 flow/ppe_slice/global_place.tcl)
	$(call slice_expect_failure,unconstrained,$(SLICE_ENV) SLICE_SDC_EXTRA=flow/ppe_slice/faults/unconstrained.sdc STAGE_IN=$(B)/2_6_scan.odb STAGE_OUT=$(SLICE_FAULTS)/global.odb openroad -exit -no_init -no_splash -threads 8 flow/ppe_slice/global_place.tcl)
	$(call slice_expect_failure,macros,$(SLICE_ENV) SLICE_MACRO_ROWS=flow/ppe_slice/faults/overlap_macros.tcl STAGE_IN=$(B)/2_1_floorplan.odb STAGE_OUT=$(SLICE_FAULTS)/macros.odb openroad -exit -no_init -no_splash -threads 8 flow/ppe_slice/macros.tcl)
	STAGE_IN=$(B)/2_6_scan.odb STAGE_OUT=$(SLICE_FAULTS)/open_supply.odb openroad -exit -no_init -no_splash flow/ppe_slice/faults/open_supply.tcl > $(SLICE_FAULTS)/open_supply_db.log 2>&1
	$(call slice_expect_failure,supply,$(SLICE_ENV) STAGE_IN=$(SLICE_FAULTS)/open_supply.odb STAGE_OUT=$(SLICE_FAULTS)/global.odb openroad -exit -no_init -no_splash -threads 8 flow/ppe_slice/global_place.tcl)
	$(call slice_expect_failure,clock_gates,$(SLICE_ENV) STAGE_IN=$(B)/2_5_pdn.odb openroad -exit -no_init -no_splash -threads 8 flow/ppe_slice/faults/tied_clock_gates.tcl)
	$(call slice_expect_failure,check_floorplan,$(SLICE_ENV) CHECK_DB=$(B)/2_5_pdn.odb openroad -exit -no_init -no_splash -threads 8 scripts/check_floorplan.tcl)
