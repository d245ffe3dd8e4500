include tools/tools.mk

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: all ci signoff signoff-slice signoff-top synth-slice floorplan-slice place-slice synth-top floorplan-top place-top \
        global-place-slice check-slice early-slice cts-slice global-route-slice route-slice final-slice \
        views-slice image-slice cts-top global-route-top route-top final-top keepout-top image-top ir-map-top \
        model bench unit ci-function ci-flow views-top spef-slice handoff flat-sessions budgets spine-delay slack-correlation clock-groups \
        setup-margin handoff-views-slice handoff-sdc handoff-sdc-check FORCE
.DELETE_ON_ERROR:

all: place-slice place-top

# sources
COMMON_RTL = rtl/common/llc_pkg.sv $(filter-out rtl/common/llc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL = $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef)

# a stage is redone when the content of its inputs changes: its stamp holds their hashes and the
# words of its command, and is rewritten only when these differ from the last run.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# level_flow LEVEL DESIGN RTL SYNTH_WORDS: synthesis and layout stages of one level
define level_flow
$(1)_DIR = $(BUILD)/$(2)
$(1)_SDC = constraints/$(2)_func.sdc
$(1)_SDC_SOURCES = $$(wildcard constraints/$(2)_budgets.tcl) $$($(1)_BUDGET_SOURCES)
$(1)_COMMON = $$(sort $$(wildcard flow/common/*.tcl)) flow/$(1)/settings.tcl
$(1)_HELPERS = $$(filter-out $$(addprefix flow/$(1)/,$$(addsuffix .tcl,floorplan $(LAYOUT_STAGES) $(VIEW_SCRIPTS) settings)),$$(wildcard flow/$(1)/*.tcl))

$$($(1)_DIR)/synth.stamp: $(3) $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_SYNTH_INPUTS) tools/synth.tcl flow/common/platform.tcl FORCE
	$$(call stamp,$(4))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.stamp
	$$(call synthesize,$(2),$$($(1)_SDC),$$(@D),$(4) $(3)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	$(PYTHON) flow/scripts/netlist_report.py --netlist $$@ --top $(2) > $$(@D)/synth_report.txt
	cat $$(@D)/synth_report.txt

$$($(1)_DIR)/floorplan_size.tcl: $$($(1)_DIR)/synth.v flow/$(1)/settings.tcl flow/scripts/floorplan_size.py
	$(PYTHON) flow/scripts/floorplan_size.py --netlist $$< --lef $(CELL_LEFS) $(MACRO_LEFS) $$(EXTRA_LEFS_$(1)) \
	    --settings flow/$(1)/settings.tcl --out $$@ | tee $$(@D)/floorplan_size.txt

$$($(1)_DIR)/pins.tcl: $$($(1)_DIR)/synth.v $$($(1)_DIR)/floorplan_size.tcl flow/$(1)/settings.tcl flow/scripts/pin_plan.py
	$(PYTHON) flow/scripts/pin_plan.py --netlist $$< --settings flow/$(1)/settings.tcl --size $$($(1)_DIR)/floorplan_size.tcl --out $$@

$$($(1)_DIR)/floorplan.stamp: flow/$(1)/floorplan.tcl $$($(1)_COMMON) $$($(1)_HELPERS) $$($(1)_SDC) $$($(1)_SDC_SOURCES) \
        $$($(1)_DIR)/synth.v $$($(1)_FLOORPLAN_INPUTS) FORCE
	$$(call stamp,$(PNR) $$(THREADS))

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	STAGE_DIR=$$(@D) SDC=$$($(1)_SDC) $$(call layout,$$(@D)/floorplan.log,flow/$(1)/floorplan.tcl)
	$$(call layout_log_check,$$(@D)/floorplan.log)
endef

# The layout tools' results depend on their thread count, so each level has its own, fixed. A THREADS
# given on make's command line reaches only the pictures and studies, never a stage, whose stamp would
# then change and rebuild the level.
override SLICE_THREADS = 4
override TOP_THREADS = 8
override VIEW_THREADS = 4
$(BUILD)/llc_slice/%: override THREADS = $(SLICE_THREADS)
$(BUILD)/llc_cluster/%: override THREADS = $(TOP_THREADS)

LAYOUT_STAGES = pdn global_place scan place cts global_route route eco final
VIEW_SCRIPTS = abstract timing_model

# layout_stage LEVEL STAGE PREVIOUS
define layout_stage
$$($(1)_DIR)/$(2).stamp: flow/$(1)/$(2).tcl $$($(1)_COMMON) $$($(1)_HELPERS) $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_DIR)/$(3).odb FORCE
	$$(call stamp,$(PNR) $$(THREADS))

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	STAGE_DIR=$$(@D) SDC=$$($(1)_SDC) $$(call layout,$$(@D)/$(2).log,flow/$(1)/$(2).tcl)
	$$(call layout_log_check,$$(@D)/$(2).log)
endef

# slice partition, sized and pinned from its netlist
slice_FLOORPLAN_INPUTS = $(BUILD)/llc_slice/floorplan_size.tcl $(BUILD)/llc_slice/pins.tcl
$(eval $(call level_flow,slice,llc_slice,$(SLICE_RTL),))
$(eval $(call layout_stage,slice,pdn,floorplan))
$(eval $(call layout_stage,slice,global_place,pdn))
$(eval $(call layout_stage,slice,scan,global_place))
$(eval $(call layout_stage,slice,place,scan))
$(eval $(call layout_stage,slice,cts,place))
$(eval $(call layout_stage,slice,global_route,cts))
$(eval $(call layout_stage,slice,route,global_route))
$(eval $(call layout_stage,slice,final,route))
$(slice_DIR)/cts.stamp: $(SLICE_CTS_HOOK)
$(slice_DIR)/route.stamp: $(SLICE_ROUTE_HOOK)

# stream of the routed slice; the platform has no layout of the srams, so their cells stay empty
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
$(slice_DIR)/final.gds: $(slice_DIR)/final.odb flow/scripts/merge_gds.py
	$(PYTHON) flow/scripts/merge_gds.py --def $(slice_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --top llc_slice --allow-empty '^fakeram' --out $@

# hand-off views: abstract, netlist and parasitics, then one timing view a corner, each in a session of its own
slice_VIEWS = $(addprefix $(slice_DIR)/views/llc_slice,.lef .v .spef _ss.lib _tt.lib _ff.lib) \
    $(addprefix $(slice_DIR)/views/mean_arrival_,ss.txt tt.txt ff.txt)
slice_VIEWS_SDC = constraints/llc_slice_views.sdc
slice_timing_view = STAGE_DIR=$(slice_DIR) VIEW_CORNER=$(1) SDC=$(slice_VIEWS_SDC) \
    $(call layout,$(slice_DIR)/views/timing_model_$(1).log,flow/slice/timing_model.tcl) && \
    $(call layout_log_check,$(slice_DIR)/views/timing_model_$(1).log)

$(slice_DIR)/views.stamp: $(addprefix flow/slice/,$(addsuffix .tcl,$(VIEW_SCRIPTS))) $(slice_COMMON) $(slice_SDC) $(slice_SDC_SOURCES) \
        $(slice_VIEWS_SDC) $(slice_DIR)/final.odb FORCE
	$(call stamp,$(PNR) $(THREADS))

$(slice_VIEWS) &: $(slice_DIR)/views.stamp
	mkdir -p $(slice_DIR)/views
	STAGE_DIR=$(slice_DIR) $(call layout,$(slice_DIR)/views/abstract.log,flow/slice/abstract.tcl)
	$(call layout_log_check,$(slice_DIR)/views/abstract.log)
	$(call slice_timing_view,SS)
	$(call slice_timing_view,TT)
	$(call slice_timing_view,FF)

# hand-off timing views of the slice, one a mode and corner, each in a session of its own, adjusted so that
# no arc is earlier than flat timing (flow/scripts/timing_view.tcl). The top's layout and sign-off read the
# views above, which stay as the slice was signed off.
VIEW_MODES = func shift
# view_suffix MODE CORNER: functional views are named by the corner alone
view_suffix = $(if $(filter func,$(1)),,_$(1))_$(2)
slice_HANDOFF_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,ss tt ff,$(slice_DIR)/views/handoff/llc_slice$(call view_suffix,$(mode),$(corner)).lib))
slice_handoff_view = STAGE_DIR=$(slice_DIR) VIEW_CORNER=$(1) VIEW_MODE=$(2) SDC=constraints/llc_slice_handoff_views.sdc \
    $(call layout,$(slice_DIR)/views/handoff/timing_model_$(2)_$(1).log,flow/scripts/slice_handoff_view.tcl) && \
    $(call layout_log_check,$(slice_DIR)/views/handoff/timing_model_$(2)_$(1).log)

$(slice_DIR)/handoff_views.stamp: flow/scripts/slice_handoff_view.tcl flow/scripts/timing_view.tcl constraints/llc_slice_handoff_views.sdc \
        $(slice_COMMON) $(slice_SDC) $(slice_SDC_SOURCES) constraints/llc_slice_shift.sdc $(slice_DIR)/final.odb $(slice_VIEWS) FORCE
	$(call stamp,$(PNR) $(THREADS))

$(slice_HANDOFF_VIEWS) &: $(slice_DIR)/handoff_views.stamp
	mkdir -p $(slice_DIR)/views/handoff
	$(foreach mode,$(VIEW_MODES),$(foreach corner,SS TT FF,$(call slice_handoff_view,$(corner),$(mode)) && )) true

handoff-views-slice: $(slice_HANDOFF_VIEWS)

# top, with the slice as a hardened block and the sensor by its views
EXTRA_LEFS_top = views/thermal_voltage_sensor.lef
top_FLOORPLAN_INPUTS = $(slice_VIEWS)
# the top's layout checks the least delays of the slice budgets
top_BUDGET_SOURCES = constraints/llc_slice_budgets.tcl
top_SYNTH_INPUTS = views/thermal_voltage_sensor_ss.lib
$(eval $(call level_flow,top,llc_cluster,$(TOP_RTL),-blackbox llc_slice $(addprefix -lib ,$(top_SYNTH_INPUTS))))
$(eval $(call layout_stage,top,pdn,floorplan))
$(eval $(call layout_stage,top,global_place,pdn))
$(eval $(call layout_stage,top,scan,global_place))
$(eval $(call layout_stage,top,place,scan))
$(eval $(call layout_stage,top,cts,place))
$(eval $(call layout_stage,top,global_route,cts))
$(eval $(call layout_stage,top,route,global_route))
$(eval $(call layout_stage,top,eco,route))
$(eval $(call layout_stage,top,final,eco))
$(top_DIR)/global_place.stamp $(top_DIR)/place.stamp $(top_DIR)/cts.stamp $(top_DIR)/global_route.stamp: $(TOP_PLACE_HOOK)
$(top_DIR)/cts.stamp: $(TOP_CTS_HOOK)
$(top_DIR)/place.stamp $(top_DIR)/cts.stamp $(top_DIR)/global_route.stamp: $(TOP_REPAIR_HOOK)
$(top_DIR)/eco.stamp: $(TOP_ECO_HOOK) constraints/llc_cluster_eco.tcl

# stream of the routed top, with the routed slice as a cell; the sensor has no layout and stays an empty abstract
$(top_DIR)/final.gds: $(top_DIR)/final.odb $(slice_DIR)/final.gds flow/scripts/merge_gds.py
	$(PYTHON) flow/scripts/merge_gds.py --def $(top_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(slice_DIR)/views/llc_slice.lef $(EXTRA_LEFS_top) \
	    --gds $(CELL_GDS) $(slice_DIR)/final.gds --top llc_cluster --allow-empty '^thermal_voltage_sensor$$' --out $@

# spine crossings and flow-to-sign-off slack of the routed top, read against a sign-off run's parasitics
# and timing (SIGNOFF_OUT)
TOP_STUDY_DIR = $(BUILD)/top_study
spine-delay: $(top_DIR)/final.odb flow/scripts/spine_delay.tcl flow/scripts/spine_delay.py
	mkdir -p $(TOP_STUDY_DIR)
	STAGE_DIR=$(top_DIR) SDC=$(top_SDC) LAYOUT_DB=$(top_DIR)/final.odb LAYOUT_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	    SPINE_DELAY=$(TOP_STUDY_DIR)/spine_runs.tsv $(call layout,$(TOP_STUDY_DIR)/spine_delay.log,flow/scripts/spine_delay.tcl)
	$(PYTHON) flow/scripts/spine_delay.py $(TOP_STUDY_DIR)/spine_runs.tsv | tee $(TOP_STUDY_DIR)/spine_delay.txt

slack-correlation: $(top_DIR)/final.odb flow/scripts/slack_correlation.tcl flow/scripts/slack_correlation.py
	mkdir -p $(TOP_STUDY_DIR)
	$(PYTHON) flow/scripts/slack_correlation.py --signoff $(SIGNOFF_OUT)/timing/func/SS/sta.tsv \
	    --ends $(TOP_STUDY_DIR)/ends.txt
	STAGE_DIR=$(top_DIR) SDC=$(top_SDC) LAYOUT_DB=$(top_DIR)/final.odb ENDPOINTS=$(TOP_STUDY_DIR)/ends.txt \
	    CORRELATION=$(TOP_STUDY_DIR)/flow_slack.tsv \
	    $(call layout,$(TOP_STUDY_DIR)/slack_correlation.log,flow/scripts/slack_correlation.tcl)
	$(PYTHON) flow/scripts/slack_correlation.py --signoff $(SIGNOFF_OUT)/timing/func/SS/sta.tsv \
	    --flow $(TOP_STUDY_DIR)/flow_slack.tsv | tee $(TOP_STUDY_DIR)/slack_correlation.txt

# setup margin of a sign-off run at SS: the worst end of each kind, and the borrow at the latches
MARGIN_RUN ?= $(SIGNOFF_OUT)
setup-margin:
	$(PYTHON) flow/scripts/setup_margin.py --run $(MARGIN_RUN) --corner SS

# clock arrival of the top's early, late and common register groups at SS and FF, on the views' extraction
clock-groups: $(top_VIEWS) flow/scripts/clock_groups.tcl
	for corner in SS FF; do \
	    STAGE_DIR=$(top_DIR) VIEWS_DIR=$(top_VIEWS_DIR) VIEW_CORNER=$$corner SDC=$(top_VIEWS_SDC) \
	        CLOCK_GROUPS=$(top_VIEWS_DIR)/clock_groups_$$corner.txt \
	        $(call layout,$(top_VIEWS_DIR)/clock_groups_$$corner.log,flow/scripts/clock_groups.tcl) && \
	    $(call layout_log_check,$(top_VIEWS_DIR)/clock_groups_$$corner.log) && \
	    cat $(top_VIEWS_DIR)/clock_groups_$$corner.txt || exit 1; \
	done

# picture of a placed level
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(@D)/place.def LAYOUT_IMAGE=$@ \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(@D)/place_image.log 2>&1

synth-slice: $(slice_DIR)/synth.v
floorplan-slice: $(slice_DIR)/pdn.odb
global-place-slice: $(slice_DIR)/scan.odb
place-slice: $(slice_DIR)/place.odb $(slice_DIR)/place.png check-slice
cts-slice: $(slice_DIR)/cts.odb
global-route-slice: $(slice_DIR)/global_route.odb
route-slice: $(slice_DIR)/route.odb
final-slice: $(slice_DIR)/final.odb $(slice_DIR)/final.gds
views-slice: $(slice_VIEWS)

# picture of the routed slice for the documents
image-slice: $(slice_DIR)/final.odb flow/scripts/layout_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(slice_DIR)/final.def LAYOUT_IMAGE=doc/images/llc_slice.png LAYOUT_RESOLUTION=0.28 \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(slice_DIR)/final_image.log 2>&1

synth-top: $(top_DIR)/synth.v
floorplan-top: $(top_DIR)/pdn.odb
place-top: $(top_DIR)/place.odb
cts-top: $(top_DIR)/cts.odb
global-route-top: $(top_DIR)/global_route.odb
route-top: $(top_DIR)/route.odb
final-top: $(top_DIR)/final.odb $(top_DIR)/final.gds

# signal wires clear of the sensor keep-out but for the sensor's own nets in their corridor, on the
# handed-over top
keepout-top: $(top_DIR)/final.odb flow/top/check_keepout.py
	$(PYTHON) flow/top/check_keepout.py --def $(top_DIR)/final.def --lef $(EXTRA_LEFS_top)

# picture of the routed top for the documents, about 800 pixels wide
image-top: $(top_DIR)/final.odb flow/scripts/layout_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(top_DIR)/final.def LAYOUT_IMAGE=doc/images/llc_cluster.png LAYOUT_RESOLUTION=1.2 \
	    LAYOUT_LEFS="$(slice_DIR)/views/llc_slice.lef $(EXTRA_LEFS_top)" \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(top_DIR)/final_image.log 2>&1

# drop map of one core rail of the top, from the IR report of a sign-off run
IR_MAP_NET ?= VDD
ir-map-top:
	$(PYTHON) flow/scripts/ir_map.py --voltage $(SIGNOFF_OUT)/ir/$(IR_MAP_NET).voltage.csv --def $(top_DIR)/final.def \
	    --lef $(slice_DIR)/views/llc_slice.lef $(EXTRA_LEFS_top) --supply $(if $(filter VSS,$(IR_MAP_NET)),0,0.7) \
	    --scale-mv 14 --out doc/images/llc_cluster_ir_$(shell echo $(IR_MAP_NET) | tr A-Z a-z).png

# floorplan and scan targets of the placed slice
check-slice: $(slice_DIR)/place.odb
	$(PYTHON) flow/scripts/check_floorplan.py --def $(slice_DIR)/place.def --settings flow/slice/settings.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)

early-slice: $(slice_DIR)/place.odb
	$(SIGNOFF) run signoff/llc_slice.toml --early $(slice_DIR)/place.def

model:
	$(MAKE) -C formal model BUILD=$(abspath $(BUILD))/formal

bench:
	$(SIGNOFF) run signoff/llc_cluster.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# unit benches of the reuse predictor and of the sensor interface with the sensor's model; each passes
# only on its pass line and a clean exit
UNIT_DIR = $(BUILD)/unit
unit_files_reuse_predictor = rtl/common/llc_pkg.sv rtl/common/sram_256x32.sv models/fakeram7_256x32.v \
    rtl/slice/counter_step.sv rtl/slice/reuse_predictor.sv
unit_files_sensor_interface = rtl/top/sensor_interface.sv models/thermal_voltage_sensor.sv
unit_pass_reuse_predictor = ^BENCH PASS
unit_pass_sensor_interface = ^PASS sensor interface

unit-%: tb/unit/%_tb.sv
	mkdir -p $(UNIT_DIR)
	printf '%s\n' $(unit_files_$*) $< > $(UNIT_DIR)/$*.f
	$(call simulate,$(UNIT_DIR)/$*.f,$*_tb,) > $(UNIT_DIR)/$*.log 2>&1; status=$$?; tail -3 $(UNIT_DIR)/$*.log; \
	    grep -q '$(unit_pass_$*)' $(UNIT_DIR)/$*.log && exit $$status || exit 1

unit: unit-reuse_predictor unit-sensor_interface

# slice port budgets, written into the budget document and the slice's sign-off limits
budgets: constraints/llc_slice_budgets.tcl flow/scripts/port_budgets.py
	$(PYTHON) flow/scripts/port_budgets.py

# continuous integration; the function checks and the flow run side by side, each at its own thread
# count, and each sign-off run gets its own folder, since a run empties it
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

ci-function: unit
	$(SIGNOFF) run signoff/llc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci_slice_function
	$(SIGNOFF) run signoff/llc_cluster.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_cluster_function

ci-flow: $(slice_DIR)/scan.odb $(top_DIR)/synth.v equiv-slice
	$(PYTHON) flow/scripts/port_budgets.py --check
	$(PYTHON) flow/scripts/check_floorplan.py --def $(slice_DIR)/scan.def --settings flow/slice/settings.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)
	$(SIGNOFF) run signoff/llc_slice.toml -j $(SIGNOFF_JOBS) --early $(slice_DIR)/scan.def --out $(BUILD)/signoff/ci_slice_early
	$(SIGNOFF) run signoff/llc_cluster.toml -j $(SIGNOFF_JOBS) --early $(top_DIR)/synth.v --out $(BUILD)/signoff/ci_cluster_early

# whole sign-off: every level from the sources to GDS, the command at each level, then the project's own
# checks. Each run writes its figures to runs/signoff.csv, which is committed, and the next whole run
# is held to them. With make -j2 the slice's run goes alongside the top's layout, and the top's run
# follows it, since the top takes its power and its verdict from it. Every step runs, and the target
# fails at the end if any step failed.
OWN_CHECKS = flat-timing check-top sensor-drop keepout-top scan-shift-slice scan-shift-top four-state \
    four-state-netlist slvt-slice slvt-top outline-top equiv-top check-slice
SIGNOFF_JOBS ?= 4
# The slice's run goes beside the top's layout. Each top's DRC deck runs on about 950 windows of about
# 80 s each, so a top run alone takes 14 of the 15 cores.
SLICE_SIGNOFF_JOBS ?= 8
TOP_SIGNOFF_JOBS ?= 14
SIGNOFF_FAILED = $(BUILD)/signoff/failed.txt

signoff-slice: final-slice views-slice
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/llc_slice.toml -j $(SLICE_SIGNOFF_JOBS) --record --out $(BUILD)/signoff/llc_slice || \
	    echo "sign-off llc_slice" >> $(SIGNOFF_FAILED)

signoff-top: final-top signoff-slice
	$(SIGNOFF) run signoff/llc_cluster.toml -j $(TOP_SIGNOFF_JOBS) --record --out $(BUILD)/signoff/llc_cluster || \
	    echo "sign-off llc_cluster" >> $(SIGNOFF_FAILED)

signoff: signoff-top
	for check in $(OWN_CHECKS); do $(MAKE) $$check || echo "own check $$check" >> $(SIGNOFF_FAILED); done
	$(MAKE) handoff || echo "handoff" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# hand-off to chip integration
# Both levels go as hard blocks: database, stream, abstract, netlist, parasitics and timing views of each
# corner, the constraints of each mode and the flat timing reports. The top's views have a folder of their
# own beside its stage folder, since they are written with the default thread count, not the top's.
HANDOFF_DIR = $(BUILD)/handoff
VIEW_CORNERS = ss tt ff
upper_corner = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
lower_corner = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

$(slice_DIR)/views/llc_slice_%.spef: $(slice_DIR)/final.odb flow/scripts/extract_corner.tcl flow/common/platform.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$< SPEF_CORNER=$(call upper_corner,$*) SPEF=$@ \
	    $(call layout,$(@D)/extract_$*.log,flow/scripts/extract_corner.tcl)
	$(call layout_log_check,$(@D)/extract_$*.log)

slice_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(slice_DIR)/views/llc_slice_$(corner).spef)
spef-slice: $(slice_SPEFS)

# top views: abstract and netlist, then the parasitics and the timing view of each corner, one session each,
# of the routed top
top_VIEWS_DIR = $(BUILD)/llc_cluster_views
$(top_VIEWS_DIR)/%: override THREADS = $(VIEW_THREADS)
top_VIEWS_SDC = constraints/llc_cluster_views.sdc
top_VIEWS = $(addprefix $(top_VIEWS_DIR)/llc_cluster,.lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib _shift_$(corner).lib))
SENSOR_VIEWS = views/thermal_voltage_sensor.lef $(foreach corner,$(VIEW_CORNERS),views/thermal_voltage_sensor_$(corner).lib)
top_view_corner = LAYOUT_DB=$(top_DIR)/final.odb SPEF_CORNER=$(1) SPEF=$(top_VIEWS_DIR)/llc_cluster_$(2).spef \
    $(call layout,$(top_VIEWS_DIR)/extract_$(2).log,flow/scripts/extract_corner.tcl) && \
    $(call layout_log_check,$(top_VIEWS_DIR)/extract_$(2).log) && \
    $(call top_timing_view,$(1),func) && $(call top_timing_view,$(1),shift)
top_timing_view = STAGE_DIR=$(top_DIR) VIEWS_DIR=$(top_VIEWS_DIR) VIEW_CORNER=$(1) VIEW_MODE=$(2) SDC=$(top_VIEWS_SDC) \
    $(call layout,$(top_VIEWS_DIR)/timing_model_$(2)_$(1).log,flow/top/timing_model.tcl) && \
    $(call layout_log_check,$(top_VIEWS_DIR)/timing_model_$(2)_$(1).log)

$(top_VIEWS_DIR)/views.stamp: flow/top/abstract.tcl flow/top/timing_model.tcl flow/top/views.tcl flow/scripts/extract_corner.tcl \
        flow/scripts/timing_view.tcl $(top_COMMON) $(top_SDC) constraints/llc_cluster_shift.sdc $(top_VIEWS_SDC) $(top_DIR)/final.odb \
        $(slice_VIEWS) $(SENSOR_VIEWS) FORCE
	$(call stamp,$(PNR) $(THREADS))

$(top_VIEWS) &: $(top_VIEWS_DIR)/views.stamp
	STAGE_DIR=$(top_DIR) VIEWS_DIR=$(top_VIEWS_DIR) $(call layout,$(top_VIEWS_DIR)/abstract.log,flow/top/abstract.tcl)
	$(call layout_log_check,$(top_VIEWS_DIR)/abstract.log)
	$(call top_view_corner,SS,ss)
	$(call top_view_corner,TT,tt)
	$(call top_view_corner,FF,ff)

views-top: $(top_VIEWS)

# hand-off constraints: the committed constraints of each mode as sign-off reads them on the handed-over
# database, one file a corner, with the budget rows and that corner's reference register written out, so
# that they load with the hand-off's files alone
HANDOFF_SDC_DIR = $(BUILD)/handoff_sdc
HANDOFF_CHECK_DIR = $(HANDOFF_SDC_DIR)/check
HANDOFF_CHECK_CORNERS = SS FF
slice_HANDOFF_DB = $(slice_DIR)/final.odb
slice_HANDOFF_RUN = $(BUILD)/signoff/llc_slice
slice_HANDOFF_MODES = func shift
slice_HANDOFF_INPUTS =
top_HANDOFF_DB = $(top_DIR)/final.odb
top_HANDOFF_RUN = $(BUILD)/signoff/llc_cluster
top_HANDOFF_MODES = func shift capture
top_HANDOFF_INPUTS = $(slice_VIEWS) $(SENSOR_VIEWS)
level_design = $(if $(filter top,$(1)),llc_cluster,llc_slice)

# handoff_sdc LEVEL DESIGN MODE CORNER
define handoff_sdc
$(HANDOFF_SDC_DIR)/$(2)_$(3)_$(call lower_corner,$(4)).sdc: constraints/$(2)_$(3).sdc $$($(1)_SDC_SOURCES) flow/scripts/handoff_sdc.tcl \
        $$($(1)_COMMON) $$($(1)_HANDOFF_DB) $$($(1)_HANDOFF_RUN)/parasitics/$(4).spef $$($(1)_HANDOFF_INPUTS)
	mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(4) STAGE_DIR=$$(patsubst %/,%,$$(dir $$($(1)_HANDOFF_DB))) LAYOUT_DB=$$($(1)_HANDOFF_DB) \
	    HANDOFF_PARASITICS=$$($(1)_HANDOFF_RUN)/parasitics SDC=$$< HANDOFF_SDC=$$@.new \
	    $$(call layout,$$(@:.sdc=.log),flow/scripts/handoff_sdc.tcl)
	$$(call layout_log_check,$$(@:.sdc=.log))
	mv $$@.new $$@
endef

# handoff_session LEVEL CORNER READ SDC STEM: one corner, the committed constraints read as sign-off reads
# them (signoff) or the hand-off's read plainly (plain)
handoff_session = mkdir -p $(HANDOFF_CHECK_DIR) && HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) LAYOUT_DB=$($(1)_HANDOFF_DB) \
    HANDOFF_PARASITICS=$($(1)_HANDOFF_RUN)/parasitics CHECK_READ=$(3) CHECK_SDC=$(4) CHECK_CONSTRAINTS=$(5).sdc \
    CHECK_RESULTS=$(5).tsv.new $(call layout,$(5).log,checks/handoff_sdc.tcl) && \
    $(call layout_log_check,$(5).log) && mv $(5).tsv.new $(5).tsv

# handoff_check LEVEL DESIGN MODE CORNER
define handoff_check
$(HANDOFF_CHECK_DIR)/$(1)_$(3)_$(4)_committed.tsv: constraints/$(2)_$(3).sdc $$($(1)_SDC_SOURCES) checks/handoff_sdc.tcl \
        $$($(1)_HANDOFF_DB) $$($(1)_HANDOFF_RUN)/parasitics/$(4).spef $$($(1)_HANDOFF_INPUTS)
	$$(call handoff_session,$(1),$(4),signoff,$$<,$$(@:.tsv=))

$(HANDOFF_CHECK_DIR)/$(1)_$(3)_$(4)_handoff.tsv: $(HANDOFF_SDC_DIR)/$(2)_$(3)_$(call lower_corner,$(4)).sdc checks/handoff_sdc.tcl \
        $$($(1)_HANDOFF_DB) $$($(1)_HANDOFF_RUN)/parasitics/$(4).spef $$($(1)_HANDOFF_INPUTS)
	$$(call handoff_session,$(1),$(4),plain,$$<,$$(@:.tsv=))
endef

$(foreach level,slice top,$(foreach mode,$($(level)_HANDOFF_MODES), \
    $(foreach corner,SS TT FF,$(eval $(call handoff_sdc,$(level),$(call level_design,$(level)),$(mode),$(corner)))) \
    $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_check,$(level),$(call level_design,$(level)),$(mode),$(corner))))))

# handoff_sdcs DESIGN MODES: the hand-off constraints of each mode and corner
handoff_sdcs = $(foreach mode,$(2),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC_DIR)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_SDC_FILES = $(call handoff_sdcs,llc_slice,$(slice_HANDOFF_MODES)) $(call handoff_sdcs,llc_cluster,$(top_HANDOFF_MODES))
HANDOFF_CHECK_SESSIONS = $(foreach level,slice top,$(foreach mode,$($(level)_HANDOFF_MODES),$(addprefix $(level)_$(mode)_,$(HANDOFF_CHECK_CORNERS))))

handoff-sdc: $(HANDOFF_SDC_FILES)

# worst slack through every port with the committed and the hand-off constraints, within 1 ps
handoff-sdc-check: $(foreach session,$(HANDOFF_CHECK_SESSIONS),$(HANDOFF_CHECK_DIR)/$(session)_committed.tsv \
        $(HANDOFF_CHECK_DIR)/$(session)_handoff.tsv) checks/handoff_sdc.py
	$(PYTHON) checks/handoff_sdc.py --sessions $(HANDOFF_CHECK_DIR) $(addprefix --session ,$(HANDOFF_CHECK_SESSIONS)) \
	    --tolerance 1 --out $(HANDOFF_CHECK_DIR)/handoff_sdc.txt

# TARGET:SOURCE:NAME of each hand-off file; the manifest names the target that wrote the source
level_handoff = final-$(1):$($(1)_DIR)/final.odb:$(2)/$(2).odb final-$(1):$($(1)_DIR)/final.gds:$(2)/$(2).gds \
    $(foreach file,$(call handoff_sdcs,$(2),$($(1)_HANDOFF_MODES)),handoff-sdc:$(file):$(2)/$(notdir $(file)))
HANDOFF_FILES = $(call level_handoff,slice,llc_slice) \
    final-top:$(top_DIR)/final.odb:llc_cluster/llc_cluster.odb final-top:$(top_DIR)/final.gds:llc_cluster/llc_cluster.gds \
    $(foreach file,$(call handoff_sdcs,llc_cluster,$(top_HANDOFF_MODES)),handoff-sdc:$(file):llc_cluster/$(notdir $(file))) \
    $(foreach view,.lef .v,views-slice:$(slice_DIR)/views/llc_slice$(view):llc_slice/llc_slice$(view)) \
    $(foreach view,$(slice_HANDOFF_VIEWS),handoff-views-slice:$(view):llc_slice/$(notdir $(view))) \
    $(foreach corner,$(VIEW_CORNERS),spef-slice:$(slice_DIR)/views/llc_slice_$(corner).spef:llc_slice/llc_slice_$(corner).spef) \
    handoff:constraints/llc_slice_budgets.tcl:llc_slice/llc_slice_budgets.tcl \
    $(foreach corner,$(VIEW_CORNERS),views-slice:$(slice_DIR)/views/mean_arrival_$(corner).txt:llc_slice/mean_arrival_$(corner).txt) \
    handoff:constraints/llc_cluster_budgets.tcl:llc_cluster/llc_cluster_budgets.tcl \
    $(foreach view,$(top_VIEWS),views-top:$(view):llc_cluster/$(notdir $(view))) \
    $(foreach file,$(SENSOR_VIEWS) models/thermal_voltage_sensor.sv,handoff:$(file):thermal_voltage_sensor/$(notdir $(file))) \
    $(foreach session,$(FLAT_SESSIONS),flat-timing:$(FLAT_DIR)/$(session).tsv:flat_timing/$(session).tsv \
        flat-timing:$(FLAT_DIR)/$(session)_paths.txt:flat_timing/$(session)_paths.txt) \
    flat-timing:$(FLAT_DIR)/flat_timing.txt:flat_timing/flat_timing.txt

# The flat timing report goes with the views whatever its verdict, which the manifest repeats; its own
# target fails the sign-off where it misses.
handoff: $(slice_DIR)/final.odb $(slice_DIR)/final.gds $(top_DIR)/final.odb $(top_DIR)/final.gds $(slice_VIEWS) $(slice_HANDOFF_VIEWS) \
        $(slice_SPEFS) $(top_VIEWS) $(HANDOFF_SDC_FILES) handoff-sdc-check flat-sessions flow/scripts/handoff.py
	rm -f $(FLAT_DIR)/flat_timing.txt
	-$(MAKE) flat-timing
	rm -rf $(HANDOFF_DIR)
	$(PYTHON) flow/scripts/handoff.py --out $(HANDOFF_DIR) --verdict $(FLAT_DIR)/flat_timing.txt \
	    $(addprefix --entry ,$(HANDOFF_FILES))

include checks/checks.mk
include tools/equiv.mk
