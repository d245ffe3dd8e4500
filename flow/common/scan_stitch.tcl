# chains by location, west to east
set block [ord::get_db_block]
set db [ord::get_db]
set strip_width 10.0

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x\d_} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
}
if {[llength $flops] == 0} {
    error "scan stitch: no scan flops for $scan_chains chains"
}
set flops [lsort -real -index 0 $flops]
set share [expr {int(ceil([llength $flops] / double($scan_chains)))}]

# up one strip and down the next, so that a chain starts and ends at the pin edge
proc strip_order {flops strip_width} {
    set strips [dict create]
    set first [lindex $flops 0 0]
    foreach flop $flops {
        dict lappend strips [expr {int(([lindex $flop 0] - $first) / $strip_width)}] $flop
    }
    set order {}
    set upward 1
    foreach strip [lsort -integer [dict keys $strips]] {
        set members [lsort -real -index 1 [dict get $strips $strip]]
        if {!$upward} { set members [lreverse $members] }
        lappend order {*}$members
        set upward [expr {!$upward}]
    }
    return $order
}

# the old driver of a scan output goes, and a tie cell behind it once nothing else reads it.
proc remove_driver {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set left [$net getITerms]
        if {[llength $left] == 1 && [llength [$net getBTerms]] == 0} {
            set source [[lindex $left 0] getInst]
            if {[string match TIE* [[$source getMaster] getName]]} {
                odb::dbInst_destroy $source
                odb::dbNet_destroy $net
            }
        }
    }
}

set driver [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [strip_order [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] $strip_width]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set old_drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [$iterm getInst]
        }
    }
    foreach inst $old_drivers {
        remove_driver $inst
    }
    # A chain left without flops, where there are fewer flops than chains, passes scan_in straight
    # to its scan_out through the driver, which then stands at the scan_in pin.
    if {[llength $members]} {
        set location [[lindex $members end 2] getLocation]
    } else {
        set location [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        set location [list [$location xMin] [$location yMin]]
    }
    set buffer [odb::dbInst_create $block $driver "scan_out_driver_$chain"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    puts "scan stitch: chain $chain has [llength $members] flops"
}
