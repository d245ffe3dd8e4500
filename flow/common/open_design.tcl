source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
}

set stage_dir $::env(STAGE_DIR)

# the layout is timed with scan_en and test_mode free, so that shift paths get hold repair and scan_en gets its buffer tree.
proc read_flow_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $::rc_script
    # constraints that only the layout reads, such as the top's checks of the slice budgets
    foreach file $::layout_constraints {
        source $file
    }
}

proc write_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# slack and area of the placed design, then the stage
proc write_placed_stage {reports} {
    report_wns > $reports/wns.txt
    report_tns > $reports/tns.txt
    report_worst_slack -max > $reports/worst_setup.txt
    report_worst_slack -min > $reports/worst_hold.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
    report_design_area > $reports/area.txt
    write_stage place
}

# every endpoint timed, every register clocked, every port with its delays
# an input bounded by set_max_delay alone, such as an asynchronous reset, has no input delay, so it and
# the endpoints that it feeds are allowed to show as unconstrained. such inputs are found in the
# constraints as read.
proc bounded_inputs {} {
    set written $::stage_dir/constraints_as_read.sdc
    write_sdc $written
    set file [open $written]
    set text [read $file]
    close $file
    regsub -all {\\\n\s*} $text " " text
    set ports {}
    foreach {line names} [regexp -all -inline -line {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\].*$} $text] {
        lappend ports {*}$names
    }
    return [lsort -unique $ports]
}

proc require_constrained {report} {
    set exempt [bounded_inputs]
    foreach port $exempt {
        foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
            lappend exempt [get_full_name $pin]
        }
    }
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set problems {}
    set warning {}
    set names 0
    foreach line [concat $lines [list "Warning: end"]] {
        if {[string match "Warning: *" $line]} {
            if {$warning ne "" && $names == 0} {
                lappend problems $warning
            }
            set warning $line
            set names 0
        } elseif {[string match "  *" $line]} {
            incr names
            if {[string trim $line] ni $exempt} {
                lappend problems "$warning [string trim $line]"
            }
        }
    }
    if {[llength $problems]} {
        error "constraints: [lindex $problems 0] and [expr {[llength $problems] - 1}] more (see $report)"
    }
    if {[llength $exempt]} {
        puts "constraints: bounded by set_max_delay only: [join $exempt {, }]"
    }
}
