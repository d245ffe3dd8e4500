.PHONY: slvt-slice slvt-top outline-top flat-timing flat-estimate check-top sensor-drop view-arcs view-arcs-slice view-arcs-top

# netlists written from a layout database
LAYOUT_NETLISTS = $(slice_DIR)/scan.v $(slice_DIR)/place.v $(top_DIR)/scan.v $(top_DIR)/place.v $(top_DIR)/final.v
$(LAYOUT_NETLISTS): %.v: %.odb flow/scripts/write_netlist.tcl
	LAYOUT_DB=$< NETLIST=$@ $(call layout,$*_netlist.log,flow/scripts/write_netlist.tcl)

# threshold mix of the placed levels
slvt-slice: $(slice_DIR)/place.odb
	$(PYTHON) checks/slvt_share.py --def $(slice_DIR)/place.def

# the handed-over top
slvt-top: $(top_DIR)/final.odb
	$(PYTHON) checks/slvt_share.py --def $(top_DIR)/final.def

# top outline, about 2:1
outline-top: $(top_DIR)/final.odb
	$(PYTHON) checks/outline_ratio.py --def $(top_DIR)/final.def --ratio 2.0 --tolerance 0.05

# flat timing of the top with its slices as hierarchy, one mode and corner a session
FLAT_DIR = $(BUILD)/flat_timing
SIGNOFF_OUT ?= $(BUILD)/signoff/llc_cluster
FLAT_SLICE_NETLIST ?= $(slice_DIR)/views/llc_slice.v
FLAT_SLICE_SPEF ?= $(slice_DIR)/views/llc_slice.spef
FLAT_PARASITICS ?= extracted
ifeq ($(FLAT_PARASITICS),estimated)
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/estimate/llc_cluster.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/estimate/llc_cluster.spef
FLAT_NOTES = --note "top parasitics estimated from $(FLAT_ESTIMATE_DB)"
else
# The routed top is read as sign-off wrote it out and extracted it. One set of
# RC rules serves both corners.
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
endif

FLAT_SESSIONS = $(foreach level,cluster slice,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
FLAT_INPUTS = checks/flat_timing.tcl flow/common/platform.tcl $(wildcard constraints/llc_*_func.sdc constraints/llc_*_shift.sdc constraints/llc_*_budgets.tcl) \
    $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)

# session LEVEL_MODE_CORNER
flat_words = $(subst _, ,$(1))
$(addprefix $(FLAT_DIR)/,$(addsuffix .tsv,$(FLAT_SESSIONS))): $(FLAT_DIR)/%.tsv: $(FLAT_INPUTS)
	mkdir -p $(@D)
	FLAT_LEVEL=$(word 1,$(call flat_words,$*)) FLAT_MODE=$(word 2,$(call flat_words,$*)) \
	    FLAT_CORNER=$(word 3,$(call flat_words,$*)) FLAT_RESULTS=$@.new FLAT_PATHS=$(FLAT_DIR)/$*_paths.txt \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    $(call layout,$(FLAT_DIR)/$*.log,checks/flat_timing.tcl)
	$(call layout_log_check,$(FLAT_DIR)/$*.log)
	mv $@.new $@

flat-sessions: $(addprefix $(FLAT_DIR)/,$(addsuffix .tsv,$(FLAT_SESSIONS)))

# The slice budgets are the specification's (section Clocks): insertion at most 260 ps, skew at most 30 ps.
flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .tsv,$(FLAT_SESSIONS))) checks/flat_timing.py constraints/llc_slice_budgets.tcl \
        constraints/llc_slice_func.sdc constraints/llc_slice_shift.sdc
	$(PYTHON) checks/flat_timing.py --sessions $(FLAT_DIR) --budgets constraints/llc_slice_budgets.tcl \
	    --slice-insertion 260 --slice-skew 30 \
	    --input "top netlist=$(FLAT_TOP_NETLIST)" --input "top parasitics=$(FLAT_TOP_SPEF)" \
	    --input "slice netlist=$(FLAT_SLICE_NETLIST)" --input "slice parasitics=$(FLAT_SLICE_SPEF)" \
	    $(FLAT_NOTES) --out $(FLAT_DIR)/flat_timing.txt

# top netlist and parasitics estimated from its global routes, for flat timing ahead of the routed top
FLAT_ESTIMATE_DB ?= $(top_DIR)/global_route.odb
FLAT_SLICE_LIB ?= $(slice_DIR)/views/llc_slice_ss.lib
$(FLAT_DIR)/estimate/llc_cluster.v $(FLAT_DIR)/estimate/llc_cluster.spef &: $(FLAT_ESTIMATE_DB) checks/top_estimate.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(FLAT_ESTIMATE_DB) NETLIST=$(@D)/llc_cluster.v SPEF=$(@D)/llc_cluster.spef \
	    SLICE_LIB=$(FLAT_SLICE_LIB) SENSOR_LIB=$(top_SYNTH_INPUTS) \
	    $(call layout,$(@D)/estimate.log,checks/top_estimate.tcl)
	$(call layout_log_check,$(@D)/estimate.log)

flat-estimate: $(FLAT_DIR)/estimate/llc_cluster.v

# floorplan of the top against the specification (sections Floorplan and Sensor integration): channels of
# at most 12 um, partitions starting at 53%, a 5 um sensor keep-out, the sensor centre at 65% of the width.
# The 4-point utilization tolerance and the 1 um placement tolerance are the team's own.
# The routed top is checked by default; any stage can be checked too (CHECK_TOP_STAGE=place), and
# wires once it is routed.
CHECK_TOP_STAGE ?= final
CHECK_TOP_DIR ?= $(top_DIR)
CHECK_TOP_DB ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb
CHECK_SLICE_DB ?= $(slice_DIR)/final.odb
CHECK_SLICE_LEF ?= $(slice_DIR)/views/llc_slice.lef
CHECK_TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CHECK_SLICE_LEF) $(EXTRA_LEFS_top)
check-top: $(CHECK_TOP_DB) $(CHECK_SLICE_DB) $(CHECK_TOP_LEFS) checks/top_floorplan.py
	$(PYTHON) checks/top_floorplan.py --def $(CHECK_TOP_DB:.odb=.def) --slice-def $(CHECK_SLICE_DB:.odb=.def) --lef $(CHECK_TOP_LEFS) \
	    --channel 12 --utilization 0.53 --utilization-tolerance 0.04 --halo 5 --sensor-fraction 0.65 --sensor-tolerance 1

# summed static drop of the sensor supply and its return at the sensor pins, at most 2% of 0.7 V
# (specification, section Sensor integration), from the voltage files of a sign-off run's ir check
sensor-drop:
	$(PYTHON) checks/sensor_drop.py --ir $(SIGNOFF_OUT)/ir --instance u_sensor --volts 0.7 --limit-pct 2

# Port arcs of the timing views of both levels against flat timing of the routed top, in every mode and
# corner. Each session times one form: the top with its slices from their netlists (flat), the top with the
# slices by their views (slice), or the top's view in a chip that only connects its pins (top). A view may
# be pessimistic by any amount and optimistic by at most VIEW_ARCS_TOLERANCE ps.
# The tolerance is 3 ps because the timer models a slice view's output as a driver of its own, which on the
# top's long response nets arrives ahead of the slice's own buffer: up to 2.8 ps at FF on the hand-off of
# 5aa191b, every other edge pessimistic or within 1 ps, and 3.1 ps at FF on that of b3af80a, which fails.
VIEW_ARCS_DIR = $(BUILD)/view_arcs
VIEW_ARCS_TOLERANCE = 3
VIEW_ARCS_SESSIONS = $(foreach form,flat slice top,$(foreach mode,$(VIEW_MODES),$(foreach corner,SS TT FF,$(form)_$(mode)_$(corner))))
view_field = $(word $(2),$(subst _, ,$(1)))

# session FORM_MODE_CORNER
$(addprefix $(VIEW_ARCS_DIR)/,$(addsuffix .tsv,$(VIEW_ARCS_SESSIONS))): $(VIEW_ARCS_DIR)/%.tsv: checks/view_timing.tcl \
        flow/common/platform.tcl $(wildcard constraints/llc_*_func.sdc constraints/llc_*_shift.sdc) \
        $(top_VIEWS) $(slice_DIR)/views/llc_slice.v $(slice_SPEFS) $(slice_HANDOFF_VIEWS)
	mkdir -p $(@D)
	VIEW_FORM=$(call view_field,$*,1) VIEW_MODE=$(call view_field,$*,2) VIEW_CORNER=$(call view_field,$*,3) \
	    VIEW_RESULTS=$@.new TOP_NETLIST=$(top_VIEWS_DIR)/llc_cluster.v \
	    TOP_SPEF=$(top_VIEWS_DIR)/llc_cluster_$(call lower_corner,$(call view_field,$*,3)).spef \
	    SLICE_NETLIST=$(slice_DIR)/views/llc_slice.v SLICE_SPEF=$(slice_DIR)/views/llc_slice_$(call lower_corner,$(call view_field,$*,3)).spef \
	    SLICE_VIEW=$(slice_DIR)/views/handoff/llc_slice$(call view_suffix,$(call view_field,$*,2),$(call lower_corner,$(call view_field,$*,3))).lib \
	    TOP_VIEW=$(top_VIEWS_DIR)/llc_cluster$(call view_suffix,$(call view_field,$*,2),$(call lower_corner,$(call view_field,$*,3))).lib \
	    $(call layout,$(VIEW_ARCS_DIR)/$*.log,checks/view_timing.tcl)
	$(call layout_log_check,$(VIEW_ARCS_DIR)/$*.log)
	mv $@.new $@

# view_arcs LEVEL
view_arcs = $(PYTHON) checks/view_arcs.py --level $(1) --sessions $(VIEW_ARCS_DIR) --modes $(VIEW_MODES) --corners SS TT FF \
    --tolerance $(VIEW_ARCS_TOLERANCE) --out $(VIEW_ARCS_DIR)/$(1).txt

view-arcs-slice: $(addprefix $(VIEW_ARCS_DIR)/,$(addsuffix .tsv,$(filter flat_% slice_%,$(VIEW_ARCS_SESSIONS)))) checks/view_arcs.py
	$(call view_arcs,slice)

view-arcs-top: $(addprefix $(VIEW_ARCS_DIR)/,$(addsuffix .tsv,$(filter flat_% top_%,$(VIEW_ARCS_SESSIONS)))) checks/view_arcs.py
	$(call view_arcs,top)

view-arcs: view-arcs-slice view-arcs-top
