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
}

proc write_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# every endpoint timed, every register clocked, every port with its delays
proc require_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {[regexp -line {^Warning: .*} $text found]} {
        error "constraints: $found (see $report)"
    }
}
