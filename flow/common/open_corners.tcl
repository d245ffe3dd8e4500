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
