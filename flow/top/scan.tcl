source flow/common/open_design.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $stage_dir/global_place.odb
read_flow_constraints
source flow/common/scan_stitch.tcl

# divider out of the chains
# the tree builder clocks the divider's last stage early, as the source of sample_clk, and its output
# can't be buffered for hold, since it is a clock net. in shift the next flop would take its bit about
# 200 ps too soon. the divider is therefore left out of its chain, with SI on its own D, which changes
# nothing in shift, where test_mode sends clk to the sample_clk registers.
proc driving_flop {net} {
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan: no driver on [$net getName]"
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set inputs [lmap iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
        }]
        if {[llength $inputs] != 1} {
            error "scan: [$driver getName] between the divider and its clock buffer has [llength $inputs] inputs"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

set divider_buffer [$block findInst u_clock_divider.u_clock_buffer.u_buffer]
if {$divider_buffer eq "NULL"} {
    error "scan: no clock buffer of the divider"
}
set divider [driving_flop [[$divider_buffer findITerm A] getNet]]
set chain_in [[$divider findITerm SI] getNet]
set chain_out [[$divider findITerm QN] getNet]
set moved 0
foreach iterm [$chain_out getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_driver_* [$inst getName]]} {
        $iterm disconnect
        $iterm connect $chain_in
        incr moved
    }
}
[$divider findITerm SI] disconnect
[$divider findITerm SI] connect [[$divider findITerm D] getNet]
puts "scan: [$divider getName] left out of its chain, $moved scan input moved past it"

# partition hookup
# chain k starts in slice k/2, on its chain k mod 2, and goes on through the top's own share. the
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

# entry and exit flops
# the scan ports carry the mesh budget of 450 ps in the functional mode, which a port can't meet
# across the spine to a slice pin or from a far top flop. each chain therefore begins and ends on a
# scan flop in the row nearest its pins, clocked by clk, with D and SI on the same net. each adds one
# inverting bit to its chain.
set pipe_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

proc nearest_row_location {bterm} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_x [expr {max([$box xMin], min($x, [$box xMax] - 2000))}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $row_x [$box yMin]]
            set best_distance $distance
        }
    }
    return $best
}

proc pipe_flop {name input output location} {
    set flop [odb::dbInst_create $::block $::pipe_master $name]
    [$flop findITerm D] connect $input
    [$flop findITerm SI] connect $input
    [$flop findITerm SE] connect $::scan_enable
    [$flop findITerm CLK] connect $::clock_net
    [$flop findITerm QN] connect $output
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slice [$block findInst [lindex $slices [expr {$chain / 2}]]]
    set slice_in [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set entry_net [odb::dbNet_create $block "scan_entry_out_$chain"]
    $slice_in disconnect
    $slice_in connect $entry_net
    pipe_flop "scan_entry_$chain" [$in_port getNet] $entry_net [nearest_row_location $in_port]

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set driver [$block findInst "scan_out_driver_$chain"]
    set exit_net [odb::dbNet_create $block "scan_exit_in_$chain"]
    set driver_out [$driver findITerm Y]
    $driver_out disconnect
    $driver_out connect $exit_net
    pipe_flop "scan_exit_$chain" $exit_net [$out_port getNet] [nearest_row_location $out_port]
}
puts "scan ports: [expr {2 * $scan_chains}] entry and exit flops"

require_constrained $stage_dir/scan_constraints.txt

write_stage scan
