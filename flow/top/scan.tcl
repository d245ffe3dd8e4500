source flow/common/open_design.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $stage_dir/global_place.odb
read_flow_constraints
source flow/common/scan_stitch.tcl

# partition hookup
# Chain k starts in slice k/2, on its chain k mod 2, and goes on through the top's own share. The
# slice's scan output reaches the first top flop through a lockup latch on clk, open while clk is
# low, so that the slice's late clock can't race the top's first capture.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slice [$block findInst [lindex $slices [expr {$chain / 2}]]]
    set slice_chain [expr {$chain % 2}]
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

    set first {}
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend first $iterm
        }
    }
    if {[llength $first] != 1} {
        error "scan hookup: scan_in\[$chain\] reaches [llength $first] scan inputs, expected 1"
    }
    set first [lindex $first 0]

    set slice_in [$slice findITerm "scan_in\[$slice_chain\]"]
    $slice_in disconnect
    $slice_in connect $port_net
    $first disconnect

    set slice_out [$slice findITerm "scan_out\[$slice_chain\]"]
    set slice_net [$slice_out getNet]
    if {$slice_net eq "NULL"} {
        set slice_net [odb::dbNet_create $block "scan_slice_out_$chain"]
        $slice_out connect $slice_net
    }
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    set lockup_net [odb::dbNet_create $block "scan_lockup_out_$chain"]
    [$lockup findITerm D] connect $slice_net
    [$lockup findITerm CLK] connect $clock_net
    [$lockup findITerm Q] connect $lockup_net
    $first connect $lockup_net
    $lockup setLocation {*}[[$first getInst] getLocation]
    $lockup setPlacementStatus PLACED
    puts "scan hookup: chain $chain from [$slice getName] chain $slice_chain through [$lockup getName]"
}

# every endpoint timed, every register clocked, every port with its delays
# rst_n alone has no input delay, because a set_max_delay bounds it, so the synchronizer stage that it
# feeds is the one endpoint allowed to show as unconstrained.
set reset_endpoints [lmap pin [get_fanout -from [get_ports rst_n] -endpoints_only] { get_full_name $pin }]
set report $stage_dir/scan_constraints.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set problems {}
set listed {}
foreach line $lines {
    if {[string match "Warning: *" $line]} {
        set listed $line
    } elseif {[string match "  *" $line]} {
        set name [string trim $line]
        if {$name ni $reset_endpoints && $name ne "rst_n"} {
            lappend problems "$listed $name"
        }
    }
}
if {[llength $problems]} {
    error "constraints: [lindex $problems 0] and [expr {[llength $problems] - 1}] more (see $report)"
}

write_stage scan
