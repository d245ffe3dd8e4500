.PHONY: equiv-slice equiv-top

EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQUIV_MACRO_LIBS = $(addprefix $(EQUIV_LIB_DIR)/,$(addsuffix .lib,fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32))
EQUIV_BUDGET ?= 900

# equivalence TOP LEVEL_DIR NETLIST RTL LIBS REFERENCE_WORDS JOB_WORDS
# eqcheck refuses a path through a symbolic link, so it runs in the resolved folder.
define equivalence
rm -rf $(2)/equiv
$(PYTHON) tools/equiv_job.py --top $(1) --netlist $(3) --work $(2)/equiv --stages $(2)/stages \
    --lib $(5) --clock clk --remove-port scan_out --constant scan_en=0 \
    --budget $(EQUIV_BUDGET) --threads $(THREADS) $(7)
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(5)) $(6) --remove-port scan_out \
    --findings $(2)/equiv/in/reference_findings.txt -o $(2)/equiv/in/reference.v $(4) \
    > $(2)/equiv/reference.log 2>&1 || { tail -20 $(2)/equiv/reference.log; exit 1; }
cd "$$(readlink -f $(2)/equiv)" && { $(call prove,job.yaml) > run.log 2>&1; status=$$?; \
    grep -h 'Verdict' run.log || tail -20 run.log; exit $$status; }
endef

# the slice through scan stitching, the last netlist of the flow through global placement
EQUIV_SLICE_NETLIST ?= $(slice_DIR)/scan.v
equiv-slice: $(EQUIV_SLICE_NETLIST)
	$(call equivalence,llc_slice,$(slice_DIR),$<,$(SLICE_RTL),$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS))

# the synthesized top, with the slices compared at their pins
EQUIV_TOP_NETLIST ?= $(top_DIR)/synth.v
equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equivalence,llc_cluster,$(top_DIR),$<,$(TOP_RTL),$(EQUIV_CELL_LIBS) $(top_SYNTH_INPUTS),--blackbox llc_slice,--several-clocks)

# four-state simulation from an unknown start
.PHONY: four-state four-state-netlist

KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS = $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MACRO_MODELS = $(sort $(wildcard models/*.v models/*.sv))
FOUR_STATE_RTL ?= $(TOP_RTL)
FOUR_STATE_DIR = $(BUILD)/four_state
SIM_WORDS = --timescale 1ns/1ps -nospecify

# the kit has models of the regular threshold cells only, and the others share their function
$(BUILD)/cell_models/%_LVT.v: $(KIT_MODEL_DIR)/%_RVT_TT_*.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BUILD)/cell_models/%_SLVT.v: $(KIT_MODEL_DIR)/%_RVT_TT_*.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

OTHER_VT_MODELS = $(foreach group,SEQ INVBUF AO OA SIMPLE,$(foreach vt,LVT SLVT,$(BUILD)/cell_models/asap7sc7p5t_$(group)_$(vt).v))

# run_four_state NAME FILES: passes only on the bench's pass line and a clean exit
define run_four_state
mkdir -p $(FOUR_STATE_DIR)
printf '%s\n' $(2) checks/four_state_tb.sv > $(FOUR_STATE_DIR)/$(1).f
$(call simulate,$(FOUR_STATE_DIR)/$(1).f,four_state_tb,$(SIM_WORDS)) > $(FOUR_STATE_DIR)/$(1).log 2>&1; status=$$?; \
    grep -h -A3 '^control outputs' $(FOUR_STATE_DIR)/$(1).log || tail -20 $(FOUR_STATE_DIR)/$(1).log; \
    grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/$(1).log && exit $$status || exit 1
endef

four-state: $(FOUR_STATE_RTL) $(MACRO_MODELS) checks/four_state_tb.sv
	$(call run_four_state,rtl,$(FOUR_STATE_RTL) $(MACRO_MODELS) $(KIT_MODELS))

four-state-netlist: $(top_DIR)/synth.v $(slice_DIR)/synth.v $(MACRO_MODELS) $(OTHER_VT_MODELS) checks/four_state_tb.sv
	$(call run_four_state,netlist,$(top_DIR)/synth.v $(slice_DIR)/synth.v $(MACRO_MODELS) $(KIT_MODELS) $(OTHER_VT_MODELS))

# scan shift through every chain of a placed netlist
.PHONY: scan-shift-slice scan-shift-top

SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_SLICE_NETLISTS ?= $(slice_DIR)/place.v
SCAN_TOP_NETLISTS ?= $(top_DIR)/final.v $(slice_DIR)/views/llc_slice.v

# scan_shift NAME TOP NETLISTS: the chains are traced in the netlist, then shifted in the simulator
define scan_shift
mkdir -p $(SCAN_SHIFT_DIR)/$(1)
$(PYTHON) checks/scan_shift/trace_chains.py --top $(2) --netlist $(3) --include $(SCAN_SHIFT_DIR)/$(1)/scan_chains.svh \
    > $(SCAN_SHIFT_DIR)/$(1)/chains.txt
cat $(SCAN_SHIFT_DIR)/$(1)/chains.txt
printf '%s\n' $(3) $(MACRO_MODELS) $(KIT_MODELS) $(OTHER_VT_MODELS) checks/scan_shift/scan_shift_tb.sv \
    > $(SCAN_SHIFT_DIR)/$(1)/files.f
$(call simulate,$(SCAN_SHIFT_DIR)/$(1)/files.f,scan_shift_tb,$(SIM_WORDS) +incdir+$(SCAN_SHIFT_DIR)/$(1)) \
    > $(SCAN_SHIFT_DIR)/$(1)/shift.log 2>&1; status=$$?; \
    grep -h '^chain\|^sensor\|^SCAN SHIFT' $(SCAN_SHIFT_DIR)/$(1)/shift.log || tail -20 $(SCAN_SHIFT_DIR)/$(1)/shift.log; \
    grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/$(1)/shift.log && exit $$status || exit 1
endef

scan-shift-slice: $(SCAN_SLICE_NETLISTS) $(MACRO_MODELS) $(OTHER_VT_MODELS) checks/scan_shift/scan_shift_tb.sv
	$(call scan_shift,slice,llc_slice,$(SCAN_SLICE_NETLISTS))

scan-shift-top: $(SCAN_TOP_NETLISTS) $(MACRO_MODELS) $(OTHER_VT_MODELS) checks/scan_shift/scan_shift_tb.sv
	$(call scan_shift,top,llc_cluster,$(SCAN_TOP_NETLISTS))
