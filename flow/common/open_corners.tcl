source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# one scene for each corner that the stage names, slow first; the sram views are typical and serve every corner
define_corners {*}$layout_corners
set flow_scenes $layout_corners
foreach corner $layout_corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

set stage_dir $::env(STAGE_DIR)

# behind the tree the port budgets count from the mean register arrival, so the tree flag must be set before the
# constraints are read. scan_en and test_mode stay free, as in the placement stages.
set clock_tree_built 1
proc read_flow_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::rc_script
    # constraints that only the layout reads, such as the top's checks of the slice budgets
    foreach file $::layout_constraints {
        source $file
    }
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc write_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# slack of each corner, one line a figure
proc report_corners {reports} {
    set file [open $reports/slack.txt w]
    foreach corner $::layout_corners {
        foreach side {max min} {
            puts $file [format "%s %s worst %.1f total %.1f" $corner $side \
                [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
        }
    }
    close $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
    report_clock_latency > $reports/clock_latency.txt
    report_clock_skew > $reports/clock_skew.txt
    report_design_area > $reports/area.txt
}

# the fill cells of every flavor, which the rows get ahead of the router and the netlists leave out
proc fill_masters {} {
    set masters {}
    foreach flavor $::flavors {
        foreach stem $::fill_stems {
            lappend masters ${stem}_ASAP7_75t_$flavor
        }
    }
    return $masters
}

# behind the built tree: setup, then hold, at both corners, then the legal placement of the changes
proc repair_behind_tree {reports} {
    estimate_parasitics -placement
    report_clock_latency > $reports/clock_latency_before_repair.txt
    report_clock_skew > $reports/clock_skew_before_repair.txt

    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    repair_design

    detailed_placement
    check_placement
    estimate_parasitics -placement

    report_corners $reports
    write_stage cts
}

# global route, then repair on the routed wires and route the changed nets again
proc route_globally_and_repair {} {
    set reports $::stage_dir/global_route_reports
    file mkdir $reports

    global_route -congestion_report_file $reports/congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_corners $reports
    file rename -force $reports/slack.txt $reports/slack_before_repair.txt
    check_antennas -report_file $reports/antennas.txt

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

    estimate_parasitics -global_routing
    report_corners $reports
    write_stage global_route
}

# the rows are filled ahead of the router, because the decap cells carry M1 shapes that it must see
proc fill_and_route {reports} {
    filler_placement -prefix FILLER_ [fill_masters]
    global_connect

    detailed_route \
        -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer \
        -output_drc $reports/route_drc.rpt \
        -droute_end_iter 64
}

# the extraction drops the router's patches, so it follows the write
proc write_routed_stage {reports} {
    write_stage route
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $reports/route.spef
    read_spef $reports/route.spef
    report_corners $reports
}
