# clock arrival at the registers of the top's early, late and common sink groups, one corner a session
set view_corner $::env(VIEW_CORNER)
source flow/top/settings.tcl
set layout_corners [list $view_corner]
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/final.odb
read_spef $::env(VIEWS_DIR)/${design}_[string tolower $view_corner].spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# latest arrival of the rising clock at the CLK pins of the registers that match a pattern
proc group_arrival {pattern} {
    set arrivals {}
    foreach inst [get_cells -hierarchical $pattern] {
        set pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$pin ne ""} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        error "clock_groups: no register matches $pattern"
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set sorted [lsort -real $arrivals]
    return [format "%-28s %6d %8.1f %8.1f %8.1f" $pattern [llength $arrivals] \
        [expr {$sum / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]]
}

set groups {
    u_west_ingress.bus_* u_west_ingress.entry_* u_east_ingress.bus_* u_east_ingress.entry_*
    u_west_arbiter.grant* u_east_arbiter.grant* u_config_decoder.*
    u_west_egress.head_valid* u_west_egress.rsp_data* u_west_egress.rsp_header* u_west_egress.buffer_*
    u_east_egress.head_valid* u_east_egress.rsp_data* u_east_egress.rsp_header* u_east_egress.buffer_*
}
set out [open $::env(CLOCK_GROUPS) w]
puts $out "clock arrival at $view_corner (ps)"
puts $out [format "%-28s %6s %8s %8s %8s" group registers mean min max]
foreach pattern $groups {
    puts $out [group_arrival $pattern]
}
close $out
