set top [lindex $argv 0]
set sdc [lindex $argv 1]
set out_dir [lindex $argv 2]
set blackboxes {}
set extra_libs {}
set threads 4
set rtl_files {}
for {set i 3} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -blackbox { lappend blackboxes [lindex $argv [incr i]] }
        -lib { lappend extra_libs [lindex $argv [incr i]] }
        -threads { set threads [lindex $argv [incr i]] }
        default { lappend rtl_files $word }
    }
}
file mkdir $out_dir
source flow/common/platform.tcl
set_thread_count $threads

# slow corner; standard cells first, since the first library sets the units
read_liberty {*}[cell_libs SS]
read_liberty {*}$macro_libs {*}$extra_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use_cells
flow_source $rc_script

# registers pair by name with the source for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach module $blackboxes { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
