set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(CHECK_SDC)
set reading $::env(CHECK_READ)
if {$reading ni {signoff plain}} {
    error "handoff check: CHECK_READ is $reading, not signoff or plain"
}

# libraries of one corner, the partition and sensor views at the top
source flow/common/platform.tcl
source flow/$level/settings.tcl
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
if {$level eq "top"} {
    foreach lib [list $slice_lib $sensor_lib] {
        read_liberty [regsub {_ss\.lib$} $lib _[string tolower $corner].lib]
    }
}
read_db $::env(LAYOUT_DB)

# The committed constraints are read as sign-off reads them: parasitics first, the tree flag set for the
# port budgets, every clock propagated afterwards and the parasitics read again, which a late set_load
# needs. The hand-off is read plainly and must carry its own propagation.
set parasitics $::env(HANDOFF_PARASITICS)/$corner.spef
read_spef $parasitics
if {$reading eq "signoff"} {
    set clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
} else {
    read_sdc $constraints
    if {[llength [info procs at_mean_arrival]] || [namespace exists ::clock_arrival]} {
        error "handoff check: $constraints loaded the sign-off helper"
    }
}
read_spef $parasitics
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Sign-off gives a port path no credit for the part of the tree that the reference register shares with the
# port register, and the layout tool does. With that credit a port's slack follows which register stands as
# the reference, by up to 35 ps at the top in shift, so it is turned off as in sign-off's port paths.
set sta_crpr_enabled 0

write_sdc -no_timestamp -digits 6 $::env(CHECK_CONSTRAINTS)

# worst slack through each port: for an input every path starts there, for an output every path ends there
set data_inputs [all_inputs -no_clocks]
set clock_ports [lmap port [all_inputs] {
    if {$port in $data_inputs} continue
    get_full_name $port
}]
set results [open $::env(CHECK_RESULTS) w]
puts $results [join {port direction setup hold} "\t"]
foreach {direction ports} [list input $data_inputs output [all_outputs]] {
    foreach port $ports {
        puts $results [join [list [get_full_name $port] $direction \
            [get_property $port slack_max] [get_property $port slack_min]] "\t"]
    }
}
close $results
puts "handoff check: $level $corner $reading [file tail $constraints], clock ports [join $clock_ports {, }], \
    worst setup [worst_slack -max], worst hold [worst_slack -min]"
