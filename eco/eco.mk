# functional ECO of the released top: channel of the captured sensor code in SENSOR_STATUS [15:12]

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/sensor_channel.patch
ECO_BENCH = tb/llc_bench_pkg.sv tb/llc_cluster_tb.sv
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# patched copy of the frozen RTL and testbench
$(ECO_DIR)/source.stamp: $(TOP_RTL) $(ECO_BENCH) $(ECO_PATCH) FORCE
	$(call stamp,)

$(ECO_SRC)/patched: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(TOP_RTL) $(ECO_BENCH) $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SRC)/patched

# the patched RTL, synthesized as the top is: the reference for equivalence and the source of the patch
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched $(top_SDC) $(top_SDC_SOURCES) $(top_SYNTH_INPUTS) tools/synth.tcl flow/common/platform.tcl FORCE
	$(call stamp,-blackbox llc_slice $(addprefix -lib ,$(top_SYNTH_INPUTS)) $(ECO_RTL))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(call synthesize,llc_cluster,$(top_SDC),$(@D),-blackbox llc_slice $(addprefix -lib ,$(top_SYNTH_INPUTS)) $(ECO_RTL)) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) flow/scripts/netlist_report.py --netlist $@ --top llc_cluster > $(@D)/synth_report.txt
	cat $(@D)/synth_report.txt

# cones of the changed registers
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/synth.v eco/registers.txt eco/cone_patch.py
	$(PYTHON) eco/cone_patch.py --netlist $< --top llc_cluster --registers eco/registers.txt --prefix eco_channel_ --out $@

# layout ECO on the frozen top's final database, with the top's thread count
ECO_TOP_DIR ?= $(BUILD)/llc_cluster_eco
$(ECO_TOP_DIR)/%: override THREADS = $(TOP_THREADS)
$(ECO_DIR)/%: override THREADS = $(TOP_THREADS)
ECO_LAYOUT_INPUTS = eco/eco.tcl eco/settings.tcl $(top_COMMON) $(top_SDC) $(top_SDC_SOURCES) constraints/llc_cluster_eco.tcl \
    $(ECO_DIR)/patch.tcl $(top_DIR)/final.odb $(slice_VIEWS) $(SENSOR_VIEWS)

$(ECO_TOP_DIR)/eco.stamp: $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(PNR) $(THREADS))

$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/eco.stamp
	mkdir -p $(@D)
	STAGE_DIR=$(top_DIR) ECO_STAGE_DIR=$(@D) FROZEN_DB=$(top_DIR)/final.odb ECO_PATCH_TCL=$(ECO_DIR)/patch.tcl SDC=$(top_SDC) \
	    $(call layout,$(@D)/eco.log,eco/eco.tcl)
	$(call layout_log_check,$(@D)/eco.log)

# stream of the ECO top, as of the frozen top
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.odb $(slice_DIR)/final.gds flow/scripts/merge_gds.py
	$(PYTHON) flow/scripts/merge_gds.py --def $(ECO_TOP_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(slice_DIR)/views/llc_slice.lef $(EXTRA_LEFS_top) \
	    --gds $(CELL_GDS) $(slice_DIR)/final.gds --top llc_cluster --allow-empty '^thermal_voltage_sensor$$' --out $@

eco-synth: $(ECO_DIR)/synth.v
eco-top: $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.gds
