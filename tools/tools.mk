# synthesis, layout, simulation and equivalence tools

THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesize TOP SDC OUT_DIR WORDS: the words are options of tools/synth.tcl and the RTL files
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) -threads $(THREADS) $(4)

# layout LOG SCRIPT: one stage script in a fresh session
layout = $(PNR) -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null

# layout_log_check LOG: a stage fails on a constraint that named nothing
layout_log_check = tools/check_layout_log.sh $(1)

# simulate FILE_LIST TOP WORDS
simulate = $(SIM) sim -f $(1) --top $(2) $(3)

# prove CONFIG
prove = $(EQUIV) --config $(1)

# top placement hook: layer ranges of the spine buses, in the router's own command
export TOP_PLACE_HOOK = tools/top_place_hook.tcl

# slice clock tree hook: skew and slew limits, in the tree builder's own options
export SLICE_CTS_HOOK = tools/slice_cts_hook.tcl

# slice route hook: the routed clock tree evened out again, in the tree builder's own repair command
export SLICE_ROUTE_HOOK = tools/slice_route_hook.tcl

# top clock tree hook: skew and slew limits, in the tree builder's own options
export TOP_CTS_HOOK = tools/top_cts_hook.tcl

# top routed repair hook: timing repair on the extracted routes, in the router's own command
export TOP_ECO_HOOK = tools/top_eco_hook.tcl

# top repair hook: sizing and buffering settings and effort of the repairs, in the layout tool's own commands
export TOP_REPAIR_HOOK = tools/top_repair_hook.tcl
