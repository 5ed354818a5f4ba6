# comber_ppe: ORFS synthesis, then our own openroad stages through placement
# Included by the top Makefile and run from the repository root.

TOP_BUILD ?= build/comber_ppe
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_STAGES := flow/comber_ppe
TOP_RUN := tclsh flow/common/run_stage.tcl

# At most 8 threads; the stage stamps record the count, so runs repeat at 8.
TOP_THREADS ?= 8
ifeq ($(shell test $(TOP_THREADS) -gt 8 && echo over),over)
$(error TOP_THREADS is $(TOP_THREADS); the top runs on at most 8)
endif

# views
TOP_SLICE_VIEWS ?= build/ppe_slice/views
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/ppe_slice.lef
TOP_SLICE_LIBS := $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/ppe_slice_$(corner).lib)
TOP_SENSOR_LEF := views/tv_sensor.lef
TOP_SENSOR_LIBS := $(foreach corner,ss tt ff,views/tv_sensor_$(corner).lib)

# The slice enters synthesis by its slow Liberty view once the slice flow has
# written one, and before that as a black box declared by its RTL.
TOP_RTL := rtl/ppe_pkg.sv $(addprefix rtl/common/,ppe_sync.sv ppe_reset_sync.sv ppe_clock_gate.sv) \
  $(sort $(wildcard rtl/spine/*.sv)) rtl/comber_ppe.sv
ifneq ($(wildcard $(TOP_SLICE_VIEWS)/ppe_slice_ss.lib),)
TOP_SYNTH_LIBS := $(abspath views/tv_sensor_ss.lib $(TOP_SLICE_VIEWS)/ppe_slice_ss.lib)
TOP_SYNTH_RTL := $(TOP_RTL)
TOP_BLACKBOXES :=
else
TOP_SYNTH_LIBS := $(abspath views/tv_sensor_ss.lib)
TOP_SYNTH_RTL := $(TOP_RTL) $(TOP_BUILD)/ppe_slice_ports.sv
TOP_BLACKBOXES := ppe_slice
endif

TOP_NETLIST := $(TOP_BUILD)/synth.v
TOP_EARLY_NETLIST := $(TOP_NETLIST)
TOP_FLOORPLAN_DB := $(TOP_BUILD)/2_1_floorplan.odb
TOP_SCAN_DB := $(TOP_BUILD)/2_2_scan.odb
TOP_TAP_DB := $(TOP_BUILD)/2_3_tapcell.odb
TOP_PDN_DB := $(TOP_BUILD)/2_4_pdn.odb
TOP_PLACE_DB := $(TOP_BUILD)/3_place.odb
TOP_BUMP_MAP := $(TOP_STAGES)/bumps.txt

TOP_COMMON := flow/common/session.tcl $(TOP_STAGES)/settings.tcl $(TOP_STAGES)/top_checks.tcl constraints/comber_ppe.sdc
TOP_VIEWS := $(TOP_SLICE_LEF) $(TOP_SENSOR_LEF) $(TOP_SENSOR_LIBS) $(wildcard $(TOP_SLICE_LIBS))
TOP_ENV := FLOW_THREADS=$(TOP_THREADS) FLOW_HOME=$(FLOW_HOME) ASAP7_USE_VT="LVT RVT SLVT" TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS)
TOP_STAGE_ENV := STAGE_IN STAGE_OUT ASAP7_USE_VT TOP_WITHOUT_SLICE_TIMING TOP_SLICE_VIEWS CLOCK_TREE

# $(call top_stage,NAME,INPUT,OUTPUT,MORE_INPUTS): flow/comber_ppe/NAME.tcl in openroad
define top_stage
	STAGE_IN=$(2) STAGE_OUT=$(3) $(TOP_ENV) $(TOP_RUN) -name comber_ppe_$(1) -build $(TOP_BUILD) \
	  -inputs "$(2) $(TOP_COMMON) $(TOP_VIEWS) $(4)" -outputs "$(3)" -env "$(TOP_STAGE_ENV)" \
	  -script $(TOP_STAGES)/$(1).tcl
endef

# $(call top_stage_as,NAME,SCRIPT,INPUT,OUTPUT,MORE_INPUTS): a stage of its own name that runs
# flow/comber_ppe/SCRIPT.tcl, for a script that more than one stage runs
define top_stage_as
	STAGE_IN=$(3) STAGE_OUT=$(4) $(TOP_ENV) $(TOP_RUN) -name comber_ppe_$(1) -build $(TOP_BUILD) \
	  -inputs "$(3) $(TOP_COMMON) $(TOP_VIEWS) $(5)" -outputs "$(4)" -env "$(TOP_STAGE_ENV)" \
	  -script $(TOP_STAGES)/$(2).tcl
endef

.PHONY: top-synth top-floorplan top-place top-floorplan-check top-bump-map top-power-sources

# The slice's port list alone, since its body is not elaborated here. Its
# parameter is dropped because the netlist reader takes no parameters on a black box.
$(TOP_BUILD)/ppe_slice_ports.sv: rtl/slice/ppe_slice.sv
	mkdir -p $(dir $@)
	awk '/^module ppe_slice/ {keep = 1} /^#\(/ {skip = 1; next} skip && /^\) \(/ {skip = 0; print "("; next} \
	  skip {next} keep {print} keep && /^\);/ {print "endmodule"; exit}' $< > $@

# synthesis, and the spine's own cells
top-synth: $(filter $(TOP_BUILD)/%,$(TOP_SYNTH_RTL))
	TOP_ROOT=$(CURDIR) TOP_VERILOG_FILES="$(abspath $(TOP_SYNTH_RTL))" \
	  TOP_MACRO_LEFS="$(abspath $(TOP_SENSOR_LEF) $(wildcard $(TOP_SLICE_LEF)))" \
	  TOP_MACRO_LIBS="$(TOP_SYNTH_LIBS)" TOP_BLACKBOXES="$(TOP_BLACKBOXES)" \
	  $(TOP_ENV) $(TOP_RUN) -name comber_ppe_synth -build $(TOP_BUILD) \
	  -inputs "$(TOP_SYNTH_RTL) $(TOP_STAGES)/config.mk $(TOP_STAGES)/synth.sh constraints/comber_ppe.sdc $(TOP_SENSOR_LEF) $(TOP_SYNTH_LIBS) $(wildcard $(TOP_SLICE_LEF))" \
	  -outputs "$(TOP_NETLIST)" -env "TOP_BLACKBOXES" \
	  -command "bash $(TOP_STAGES)/synth.sh $(TOP_ORFS) $(TOP_NETLIST)"
	tclsh flow/common/cell_count.tcl $(TOP_NETLIST) L R SL | tee $(TOP_BUILD)/reports/comber_ppe_cells.txt

# floorplan: outline, notch, slices, sensor and pins; scan swap, taps and grid
top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_NETLIST),$(TOP_FLOORPLAN_DB),$(TOP_STAGES)/pins.tcl)
	$(call top_stage,scan,$(TOP_FLOORPLAN_DB),$(TOP_SCAN_DB),flow/common/scan_swap.tcl)
	$(call top_stage,tapcell,$(TOP_SCAN_DB),$(TOP_TAP_DB))
	tclsh $(TOP_STAGES)/bump_map.tcl $(TOP_BUILD)/bumps.txt
	@diff -q $(TOP_BUMP_MAP) $(TOP_BUILD)/bumps.txt || \
	  { echo "$(TOP_BUMP_MAP) is out of date with the settings: run make top-bump-map"; exit 1; }
	$(call top_stage,pdn,$(TOP_TAP_DB),$(TOP_PDN_DB),$(TOP_BUMP_MAP))

# placement, the timing report at SS in func and the layout picture
top-place: top-floorplan
	$(call top_stage,place,$(TOP_PDN_DB),$(TOP_PLACE_DB),$(TOP_STAGES)/scan_enable_tree.tcl)
	$(call top_stage,timing,$(TOP_PLACE_DB),$(TOP_BUILD)/reports/comber_ppe_place_timing.txt,flow/common/timing_report.tcl)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(TOP_PLACE_DB) STAGE_OUT=$(TOP_BUILD)/comber_ppe_placed.png $(TOP_ENV) \
	  $(TOP_RUN) -name comber_ppe_picture -build $(TOP_BUILD) \
	  -inputs "$(TOP_PLACE_DB) $(TOP_STAGES)/picture.tcl" -outputs "$(TOP_BUILD)/comber_ppe_placed.png" \
	  -env "STAGE_IN STAGE_OUT" -command "openroad -no_splash -gui $(TOP_STAGES)/picture.tcl"

# floorplan targets held on the placed top
floorplan-check: top-floorplan-check
top-floorplan-check: top-place
	CHECK_DB=$(TOP_PLACE_DB) openroad -exit -no_splash -threads $(TOP_THREADS) scripts/check_top_floorplan.tcl

# The bump map is committed: it is regenerated only when the outline or the
# grid's pitches change, and the grid stage stops while it is out of date.
top-bump-map:
	tclsh $(TOP_STAGES)/bump_map.tcl $(TOP_BUMP_MAP)

# the [power] sources of the sign-off configuration, from the bump map
top-power-sources:
	@tclsh $(TOP_STAGES)/power_sources.tcl $(TOP_BUMP_MAP)

# scan chains, clock tree, routing, fill and GDS
TOP_CLOSURE := $(TOP_STAGES)/settings_closure.tcl $(TOP_STAGES)/open.tcl flow/common/corners.tcl
TOP_STITCH_DB := $(TOP_BUILD)/3_3_stitch.odb
TOP_CTS_DB := $(TOP_BUILD)/4_cts.odb
TOP_GROUTE_DB := $(TOP_BUILD)/5_1_groute.odb
TOP_HOLD_DB := $(TOP_BUILD)/5_1_hold.odb
TOP_DROUTE_DB := $(TOP_BUILD)/5_2_droute.odb
TOP_ECO_DB := $(TOP_BUILD)/5_3_eco.odb
TOP_ECO2_DB := $(TOP_BUILD)/5_4_eco.odb
TOP_SLEW_DB := $(TOP_BUILD)/5_5_slew.odb
TOP_SLEW2_DB := $(TOP_BUILD)/5_6_slew.odb
TOP_CLEAN_DB := $(TOP_BUILD)/5_7_clean.odb
TOP_VT_DB := $(TOP_BUILD)/5_8_vt.odb
TOP_FINAL_DB := $(TOP_BUILD)/final.odb

.PHONY: top-stitch top-cts top-route top-eco top-final top-gds top-picture

top-stitch: top-place
	$(call top_stage,stitch,$(TOP_PLACE_DB),$(TOP_STITCH_DB),$(TOP_CLOSURE) flow/common/scan_stitch.tcl)

top-cts: top-stitch
	$(call top_stage,cts,$(TOP_STITCH_DB),$(TOP_CTS_DB),$(TOP_CLOSURE) flow/common/clock_tree.tcl $(TOP_STAGES)/clock_balance.tcl /opt/signoff/sdc.tcl $(TOP_SLICE_VIEWS)/ppe_slice_ss.clock)

top-route: top-cts
	$(call top_stage,groute,$(TOP_CTS_DB),$(TOP_GROUTE_DB),$(TOP_CLOSURE) flow/common/clock_tree.tcl $(TOP_STAGES)/clock_balance.tcl $(TOP_SLICE_VIEWS)/ppe_slice_ss.clock)
	$(call top_stage,sensor_hold,$(TOP_GROUTE_DB),$(TOP_HOLD_DB),$(TOP_CLOSURE))
	$(call top_stage,droute,$(TOP_HOLD_DB),$(TOP_DROUTE_DB),$(TOP_CLOSURE) $(TOP_STAGES)/notch_wall.tcl)
	STAGE_IN=$(TOP_DROUTE_DB) STAGE_OUT=$(TOP_BUILD)/5_2_droute.spef $(TOP_ENV) $(TOP_RUN) -name comber_ppe_extract_droute -build $(TOP_BUILD) \
	  -inputs "$(TOP_DROUTE_DB) flow/common/session.tcl" -outputs "$(TOP_BUILD)/5_2_droute.spef" -env "STAGE_IN STAGE_OUT" \
	  -script flow/common/extract.tcl
	STAGE_DRC=$(TOP_BUILD)/reports/droute_drc.rpt STAGE_SPEF=$(TOP_BUILD)/5_2_droute.spef \
	  $(call top_stage,eco,$(TOP_DROUTE_DB),$(TOP_ECO_DB),$(TOP_CLOSURE) flow/common/eco_route.tcl $(TOP_BUILD)/reports/droute_drc.rpt $(TOP_BUILD)/5_2_droute.spef)

# $(call top_slew,ROUND,NAME,INPUT,INPUT_SPEF,OUTPUT): a round of flow/comber_ppe/eco_slew.tcl,
# which writes the extraction of its output as eco_slewROUND_check.spef for the next round
define top_slew
	SLEW_ROUND=$(1) STAGE_SPEF=$(4) STAGE_IN=$(3) STAGE_OUT=$(5) STAGE_DRC=$(6) $(TOP_ENV) $(TOP_RUN) -name comber_ppe_$(2) -build $(TOP_BUILD) \
	  -inputs "$(3) $(TOP_COMMON) $(TOP_VIEWS) $(TOP_CLOSURE) flow/common/eco_route.tcl flow/common/eco_slew.tcl flow/common/eco_port_buffer.tcl $(4) $(6)" \
	  -outputs "$(5) $(TOP_BUILD)/eco_slew$(1)_check.spef" -env "$(TOP_STAGE_ENV) SLEW_ROUND STAGE_SPEF STAGE_DRC" \
	  -script $(TOP_STAGES)/eco_slew.tcl
endef

# A second round on the first round's extraction: the first round's legalization moved cells up
# to 13 um and its routes came out longer than estimated, so that r16's finish stage read
# -11.8 ps at the channel inputs where the repair had left +14.9 ps. Then slew repair on the
# second round's extraction, since repair_design does not see every pin that extraction shows
# over its limit (r16: wire8034/A and hold8162/A), and a second slew round on the first one's
# extraction that swaps Vt flavours and routes nothing (r21: the first round's route of every
# net put one net of 62 loads over the limit). Last, the violations that the last full route left
# are mended in place (route_clean; r27's full routes ended with 4), and the last timing round
# swaps Vt flavours on that route's extraction and routes nothing (eco_vt), so no net is routed
# again after the last repair.
top-eco: top-route
	STAGE_IN=$(TOP_ECO_DB) STAGE_OUT=$(TOP_BUILD)/5_3_eco.spef $(TOP_ENV) $(TOP_RUN) -name comber_ppe_extract_eco -build $(TOP_BUILD) \
	  -inputs "$(TOP_ECO_DB) flow/common/session.tcl" -outputs "$(TOP_BUILD)/5_3_eco.spef" -env "STAGE_IN STAGE_OUT" \
	  -script flow/common/extract.tcl
	STAGE_DRC=$(TOP_BUILD)/reports/5_3_eco_drc_last.rpt STAGE_SPEF=$(TOP_BUILD)/5_3_eco.spef \
	  $(call top_stage_as,eco2,eco,$(TOP_ECO_DB),$(TOP_ECO2_DB),$(TOP_CLOSURE) flow/common/eco_route.tcl $(TOP_BUILD)/reports/5_3_eco_drc_last.rpt $(TOP_BUILD)/5_3_eco.spef)
	STAGE_IN=$(TOP_ECO2_DB) STAGE_OUT=$(TOP_BUILD)/5_4_eco.spef $(TOP_ENV) $(TOP_RUN) -name comber_ppe_extract_eco2 -build $(TOP_BUILD) \
	  -inputs "$(TOP_ECO2_DB) flow/common/session.tcl" -outputs "$(TOP_BUILD)/5_4_eco.spef" -env "STAGE_IN STAGE_OUT" \
	  -script flow/common/extract.tcl
	$(call top_slew,1,eco_slew,$(TOP_ECO2_DB),$(TOP_BUILD)/5_4_eco.spef,$(TOP_SLEW_DB),$(TOP_BUILD)/reports/5_4_eco_drc_last.rpt)
	$(call top_slew,2,eco_slew2,$(TOP_SLEW_DB),$(TOP_BUILD)/eco_slew1_check.spef,$(TOP_SLEW2_DB))
	STAGE_DRC=$(TOP_BUILD)/reports/5_5_slew1_drc_last.rpt \
	  $(call top_stage,route_clean,$(TOP_SLEW2_DB),$(TOP_CLEAN_DB),$(TOP_CLOSURE) flow/common/eco_route.tcl $(TOP_BUILD)/reports/5_5_slew1_drc_last.rpt)
	STAGE_IN=$(TOP_CLEAN_DB) STAGE_OUT=$(TOP_BUILD)/5_7_clean.spef $(TOP_ENV) $(TOP_RUN) -name comber_ppe_extract_clean -build $(TOP_BUILD) \
	  -inputs "$(TOP_CLEAN_DB) flow/common/session.tcl" -outputs "$(TOP_BUILD)/5_7_clean.spef" -env "STAGE_IN STAGE_OUT" \
	  -script flow/common/extract.tcl
	STAGE_SPEF=$(TOP_BUILD)/5_7_clean.spef \
	  $(call top_stage,eco_vt,$(TOP_CLEAN_DB),$(TOP_VT_DB),$(TOP_CLOSURE) flow/common/clock_tree.tcl $(TOP_STAGES)/clock_balance.tcl $(TOP_SLICE_VIEWS)/ppe_slice_ss.clock $(TOP_BUILD)/5_7_clean.spef)

top-final: top-eco
	$(call top_stage,finish,$(TOP_VT_DB),$(TOP_FINAL_DB),$(TOP_CLOSURE))

top-picture: top-final
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(TOP_FINAL_DB) STAGE_OUT=$(TOP_BUILD)/comber_ppe_routed.png $(TOP_ENV) \
	  $(TOP_RUN) -name comber_ppe_picture_routed -build $(TOP_BUILD) \
	  -inputs "$(TOP_FINAL_DB) $(TOP_STAGES)/picture.tcl" -outputs "$(TOP_BUILD)/comber_ppe_routed.png" \
	  -env "STAGE_IN STAGE_OUT" -command "openroad -no_splash -gui $(TOP_STAGES)/picture.tcl"

# The whole engine from the top's GDS with the slice's GDS merged in, for the README. The SRAMs
# and the sensor have no layout, so their outlines come from their LEF.
PYTHON_EXE ?= python3
TOP_PICTURE_GDS ?= $(TOP_BUILD)/final.gds
TOP_PICTURE_SLICE_GDS ?= build/ppe_slice/final.gds
TOP_PICTURE_MERGED ?= $(TOP_BUILD)/comber_ppe_merged.png
TOP_PICTURE_LEFS := $(foreach ram,fakeram7_256x34 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
  $(TOP_SENSOR_LEF)

.PHONY: top-picture-merged
top-picture-merged:
	$(PYTHON_EXE) flow/comber_ppe/picture_merged.py --top $(TOP_PICTURE_GDS) --slice $(TOP_PICTURE_SLICE_GDS) \
	  --lef $(TOP_PICTURE_LEFS) --out $(TOP_PICTURE_MERGED)

TOP_GDS_LEFS := $(SLICE_LEFS) $(abspath $(TOP_SENSOR_LEF)) $(TOP_SLICE_LEF)
# The slice enters the merge with its kit cells emptied and its own vias renamed
# (flow/common/gds_block.py), so that the top's GDS defines each kit cell once.
TOP_SLICE_MERGE_GDS := $(TOP_BUILD)/ppe_slice_merge.gds
TOP_GDS_FILES := $(SLICE_GDS) $(TOP_SLICE_MERGE_GDS)

top-gds: top-final
	$(TOP_ENV) $(TOP_RUN) -name comber_ppe_slice_merge_gds -build $(TOP_BUILD) \
	  -inputs "build/ppe_slice/final.gds flow/common/gds_block.py" -outputs "$(TOP_SLICE_MERGE_GDS)" \
	  -command "klayout -zz -rd in_gds=build/ppe_slice/final.gds -rd out_gds=$(TOP_SLICE_MERGE_GDS) -rd top=ppe_slice -rd {kit_gds=$(strip $(SLICE_GDS))} -r flow/common/gds_block.py"
	GDS_ALLOW_EMPTY='fakeram.*|tv_sensor' $(TOP_ENV) $(TOP_RUN) -name comber_ppe_gds -build $(TOP_BUILD) \
	  -inputs "$(TOP_BUILD)/final.def flow/common/gds.sh flow/common/gds_stubs.py $(TOP_SLICE_MERGE_GDS)" -outputs "$(TOP_BUILD)/final.gds" \
	  -command "sh flow/common/gds.sh comber_ppe $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_GDS_LEFS) -- $(TOP_GDS_FILES)"

# views of the routed engine for the chip, one corner a session
define top_view
	TOP_VIEW_CORNER=$(1) STAGE_IN=$(TOP_FINAL_DB) STAGE_OUT=$(TOP_BUILD)/views/comber_ppe_$(1).lib $(TOP_ENV) \
	  $(TOP_RUN) -name comber_ppe_view_$(1) -build $(TOP_BUILD) \
	  -inputs "$(TOP_FINAL_DB) $(TOP_BUILD)/final.spef $(TOP_COMMON) $(TOP_VIEWS) $(TOP_CLOSURE)" \
	  -outputs "$(TOP_BUILD)/views/comber_ppe_$(1).lib" -env "$(TOP_STAGE_ENV) TOP_VIEW_CORNER" \
	  -script $(TOP_STAGES)/timing_view.tcl
endef

.PHONY: top-views
top-views: top-final
	$(call top_stage,abstract,$(TOP_FINAL_DB),$(TOP_BUILD)/views/comber_ppe.lef)
	$(call top_view,ss)
	$(call top_view,tt)
	$(call top_view,ff)
