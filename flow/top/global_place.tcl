source flow/common/open_design.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $stage_dir/pdn.odb
read_flow_constraints

# test_mode stays low in the layout. free, it would let the clock mux clock the sensor domain from clk,
# and the sensor's 1.6 ns output would be timed against the 1.111 ns period, which happens only in
# shift, at 10 ns.
set_case_analysis 0 [get_ports test_mode]
# scan_en is left free for its buffer tree and for hold in shift, but its setup counts only at the
# 10 ns shift clock, so the layout leaves it out.
set_false_path -setup -from [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# bus layers, set by the tool layer's hook
source $::env(TOP_PLACE_HOOK)

global_placement -timing_driven -density $place_density

# the port regions guide the global placement only. the legalizer would push every other cell out of
# them, and repair buffers join no group, so they are removed once the registers stand at the edges.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[string match *_port [$region getName]]} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

write_stage global_place
