.PHONY: slvt-slice slvt-top outline-top

# netlists written from a layout database
LAYOUT_NETLISTS = $(slice_DIR)/scan.v $(slice_DIR)/place.v $(top_DIR)/scan.v $(top_DIR)/place.v
$(LAYOUT_NETLISTS): %.v: %.odb flow/scripts/write_netlist.tcl
	LAYOUT_DB=$< NETLIST=$@ $(call layout,$*_netlist.log,flow/scripts/write_netlist.tcl)

# threshold mix of the placed levels
slvt-slice: $(slice_DIR)/place.odb
	$(PYTHON) checks/slvt_share.py --def $(slice_DIR)/place.def

slvt-top: $(top_DIR)/place.odb
	$(PYTHON) checks/slvt_share.py --def $(top_DIR)/place.def

# top outline, about 2:1
outline-top: $(top_DIR)/floorplan.odb
	$(PYTHON) checks/outline_ratio.py --def $(top_DIR)/floorplan.def --ratio 2.0 --tolerance 0.05
