include tools/tools.mk

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: all synth-slice floorplan-slice place-slice synth-top floorplan-top place-top \
        global-place-slice check-slice early-slice model bench ci-function ci-flow FORCE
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
$(1)_COMMON = $$(sort $$(wildcard flow/common/*.tcl)) flow/$(1)/settings.tcl
$(1)_HELPERS = $$(filter-out $$(addprefix flow/$(1)/,$$(addsuffix .tcl,floorplan $(LAYOUT_STAGES) settings)),$$(wildcard flow/$(1)/*.tcl))

$$($(1)_DIR)/synth.stamp: $(3) $$($(1)_SDC) $$($(1)_SYNTH_INPUTS) tools/synth.tcl flow/common/platform.tcl FORCE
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

$$($(1)_DIR)/floorplan.stamp: flow/$(1)/floorplan.tcl $$($(1)_COMMON) $$($(1)_HELPERS) $$($(1)_SDC) \
        $$($(1)_DIR)/synth.v $$($(1)_FLOORPLAN_INPUTS) FORCE
	$$(call stamp,$(PNR) $(THREADS))

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	STAGE_DIR=$$(@D) SDC=$$($(1)_SDC) $$(call layout,$$(@D)/floorplan.log,flow/$(1)/floorplan.tcl)
	$$(call layout_log_check,$$(@D)/floorplan.log)
endef

LAYOUT_STAGES = pdn global_place scan place

# layout_stage LEVEL STAGE PREVIOUS
define layout_stage
$$($(1)_DIR)/$(2).stamp: flow/$(1)/$(2).tcl $$($(1)_COMMON) $$($(1)_HELPERS) $$($(1)_SDC) $$($(1)_DIR)/$(3).odb FORCE
	$$(call stamp,$(PNR) $(THREADS))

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

# top, with the slice as a hardened block and the sensor by its views
EXTRA_LEFS_top = views/thermal_voltage_sensor.lef
top_SYNTH_INPUTS = views/thermal_voltage_sensor_ss.lib
$(eval $(call level_flow,top,llc_cluster,$(TOP_RTL),-blackbox llc_slice $(addprefix -lib ,$(top_SYNTH_INPUTS))))
$(eval $(call layout_stage,top,pdn,floorplan))
$(eval $(call layout_stage,top,global_place,pdn))
$(eval $(call layout_stage,top,scan,global_place))
$(eval $(call layout_stage,top,place,scan))

# picture of a placed level
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(@D)/place.def LAYOUT_IMAGE=$@ \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(@D)/place_image.log 2>&1

synth-slice: $(slice_DIR)/synth.v
floorplan-slice: $(slice_DIR)/pdn.odb
global-place-slice: $(slice_DIR)/scan.odb
place-slice: $(slice_DIR)/place.odb $(slice_DIR)/place.png check-slice

synth-top: $(top_DIR)/synth.v
floorplan-top: $(top_DIR)/pdn.odb
place-top: $(top_DIR)/place.odb

# floorplan and scan targets of the placed slice
check-slice: $(slice_DIR)/place.odb
	$(PYTHON) flow/scripts/check_floorplan.py --def $(slice_DIR)/place.def --settings flow/slice/settings.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)

early-slice: $(slice_DIR)/place.odb
	$(SIGNOFF) run signoff/llc_slice.toml --early $(slice_DIR)/place.def

model:
	$(MAKE) -f formal/model.mk

bench:
	$(MAKE) -f tb/bench.mk

# continuous integration
ci-function:
	$(SIGNOFF) run signoff/llc_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/llc_cluster.toml --only lock,design,bench

ci-flow: $(slice_DIR)/scan.odb
	$(PYTHON) flow/scripts/check_floorplan.py --def $(slice_DIR)/scan.def --settings flow/slice/settings.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)
	$(SIGNOFF) run signoff/llc_slice.toml --early $(slice_DIR)/scan.def
