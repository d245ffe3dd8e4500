source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

set eco_dir $::env(ECO_STAGE_DIR)
set reports $eco_dir/reports
file mkdir $reports
source $::env(ECO_PATCH_TCL)
source eco/settings.tcl

read_db $::env(FROZEN_DB)
read_flow_constraints
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
source constraints/llc_cluster_eco.tcl
# the routed repair's checks of the slice pins at their budget shares, as the frozen top's ECO stage
set budget_shares 1
source constraints/llc_cluster_budgets.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# frozen state, for the report of what moved
set frozen_places [dict create]
foreach inst [$block getInsts] {
    dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

proc report_line {file text} {
    puts $file $text
    puts "eco: $text"
}
set log [open $reports/eco.txt w]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the frozen top"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    $net setSigType SIGNAL
    return $net
}

# nets whose pins change, rerouted at the end
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

global_route -start_incremental

# new registers: scan flops on the clock leaf and scan enable of the nearest register of their clock
set eco_nets [dict create]
set new_registers {}
set changed_registers {}
foreach entry $eco_registers {
    lassign $entry name master d_net siblings
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend changed_registers $inst
        continue
    }
    set sibling "NULL"
    foreach candidate $siblings {
        set sibling [$block findInst $candidate]
        if {$sibling ne "NULL" && [[$sibling getMaster] findMTerm SE] ne "NULL"} {
            break
        }
        set sibling "NULL"
    }
    if {$sibling eq "NULL"} {
        error "eco: no scan register of the frozen top shares the clock of $name"
    }
    # the database keeps the netlist's escaped brackets in register names, as the frozen ones have them
    set inst [odb::dbInst_create $block [$db findMaster $scan_flop_master] [regsub -all {[][]} $name {\\&}]]
    foreach pin {CLK SE} {
        set net [[find_iterm $sibling $pin] getNet]
        [find_iterm $inst $pin] connect $net
        touch $net
    }
    lappend new_registers [list $inst $sibling]
    report_line $log "new register $name ($scan_flop_master), clock [[[find_iterm $inst CLK] getNet] getName] and scan enable from [$sibling getName]"
}

# cone leaves: the frozen top's nets at registers, ports, macros and constants
set ties 0
foreach entry $eco_leaves {
    lassign $entry eco_name kind reference
    switch $kind {
        register - macro {
            lassign $reference inst_name pin
            set inst [find_inst $inst_name]
            set iterm [find_iterm $inst $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net $eco_name]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL"} {
                error "eco: no port $reference"
            }
            # a port keeps its own buffer as its only load
            set net [$bterm getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[find_iterm [[lindex $loads 0] getInst] Y] getNet]
            }
        }
        constant {
            set master [expr {$reference ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] ${eco_name}_tie]
            set net [new_net $eco_name]
            [find_iterm $tie [expr {$reference ? "H" : "L"}]] connect $net
            incr ties
        }
        default {
            error "eco: leaf kind $kind"
        }
    }
    dict set eco_nets $eco_name $net
    touch $net
}

# cone gates
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master connections
    set master_ref [$db findMaster $master]
    if {$master_ref eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $master_ref $name]
    foreach connection $connections {
        lassign $connection pin eco_name
        if {![dict exists $eco_nets $eco_name]} {
            dict set eco_nets $eco_name [new_net $eco_name]
        }
        [find_iterm $inst $pin] connect [dict get $eco_nets $eco_name]
    }
    lappend new_cells $inst
}

# register inputs move to the new cones; the frozen cones that fed them are swept once dead
set old_d_nets {}
foreach entry $eco_registers {
    lassign $entry name master d_net siblings
    set inst [find_inst $name]
    set d [find_iterm $inst D]
    if {[$d getNet] ne "NULL"} {
        lappend old_d_nets [$d getNet]
        touch [$d getNet]
        $d disconnect
    }
    if {![dict exists $eco_nets $d_net]} {
        error "eco: the cone of $name has no net $d_net"
    }
    $d connect [dict get $eco_nets $d_net]
}
report_line $log "cones: [llength $new_cells] gates, $ties tie cells, [llength $eco_leaves] leaves, [llength $changed_registers] registers rewired, [llength $new_registers] new registers"

# dead gates: combinational cells whose outputs drive nothing, back from the old register inputs
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set removed {}
set queue $old_d_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$block findNet [$net getName]] eq "NULL" || [$net isSpecial] || [sink_count $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} {
        continue
    }
    # every output of the driver must be dead
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal] && [sink_count $other]} {
            set live 1
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    if {$live} {
        continue
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    foreach input $inputs {
        touch $input
        lappend queue $input
    }
}
# nets left with no pin at all go too
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
report_line $log "dead gates removed: [llength $removed], nets removed: $nets_removed"
set file [open $reports/removed_cells.txt w]
puts $file [join $removed "\n"]
close $file

# scan: the new registers join the chain ahead of the nearest register of their clock. Each scan
# flop's output is inverted, and an even count of new flops keeps the chain's polarity.
if {[llength $new_registers] % 2} {
    error "eco: an odd count of new scan flops would invert the rest of the chain"
}
if {[llength $new_registers]} {
    set anchor [lindex $new_registers 0 1]
    set anchor_si [find_iterm $anchor SI]
    set chain_net [$anchor_si getNet]
    touch $chain_net
    $anchor_si disconnect
    set previous $chain_net
    foreach pair $new_registers {
        set inst [lindex $pair 0]
        [find_iterm $inst SI] connect $previous
        set qn [find_iterm $inst QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "[$inst getName]_scan"]
            $qn connect $previous
        }
        touch $previous
    }
    $anchor_si connect $previous
    report_line $log "scan: [llength $new_registers] flops stitched ahead of [$anchor getName], from [$chain_net getName]"
}

# places: new registers beside their clock's registers, gates at the mean of what they connect to
proc centre_of {insts} {
    set x 0
    set y 0
    set count 0
    foreach inst $insts {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach pair $new_registers {
    lassign $pair inst sibling
    lassign [$sibling getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set new_insts [concat $new_cells [lmap pair $new_registers { lindex $pair 0 }]]
foreach inst [$block getInsts] {
    if {[string match "*_tie" [$inst getName]] && ![$inst isPlaced]} {
        lappend new_cells $inst
    }
}
for {set round 0} {$round < $place_rounds} {incr round} {
    foreach inst $new_cells {
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set others {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend others [$other getInst]
                }
            }
            if {[llength $others] <= $place_fanout} {
                lappend neighbours {*}$others
            }
        }
        set centre [centre_of $neighbours]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "eco: no place found for [$inst getName]"
    }
}

# room: fillers and decaps near the new cells go, every other cell is locked while the new ones are
# legalized, and the fillers go back with their names where no new cell came; new fillers close the rest
set fill_cells {}
foreach flavor $flavors {
    foreach stem $fill_stems {
        lappend fill_cells ${stem}_ASAP7_75t_$flavor
    }
}
proc make_room {insts window_um} {
    global block dbu
    set window [expr {round($window_um * $dbu)}]
    set removed {}
    set boxes [lmap inst $insts { $inst getBBox }]
    foreach inst [$block getInsts] {
        if {![string match FILLER_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach target $boxes {
            if {[$box xMax] > [$target xMin] - $window && [$box xMin] < [$target xMax] + $window &&
                [$box yMax] > [$target yMin] - $window && [$box yMin] < [$target yMax] + $window} {
                lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $removed
}

proc settle {new_insts removed prefix} {
    global block db fill_cells log
    set new_names [dict create]
    foreach inst $new_insts {
        dict set new_names [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set back 0
    foreach filler $removed {
        lassign $filler name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set top [expr {$y + [$master getHeight]}]
        set free 1
        foreach inst $new_insts {
            set other [$inst getBBox]
            if {[$other xMax] > $x && [$other xMin] < $right && [$other yMax] > $y && [$other yMin] < $top} {
                set free 0
                break
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr back
        }
    }
    filler_placement -prefix $prefix $fill_cells
    global_connect
    report_line $log "fillers and decaps removed for room: [llength $removed], put back: $back"
}

# every net whose pins changed loses its wires and is routed again; timing sees the extracted wires
# once they are read back
proc reroute {name} {
    global touched log reports rcx_rules min_routing_layer max_routing_layer eco_dir
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    report_line $log "$name: nets rerouted: [dict size $touched]"
    set file [open $reports/${name}_nets.txt w]
    puts $file [join [lsort [dict keys $touched]] "\n"]
    close $file
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -output_drc $reports/${name}_drc.rpt \
        -droute_end_iter 64
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $reports/$name.spef
    read_spef $reports/$name.spef
    file mkdir $reports/$name
    report_corners $reports/$name
    set touched [dict create]
}

foreach net [dict values $eco_nets] {
    touch $net
}
settle $new_insts [make_room $new_insts $filler_window] FILLER_ECO_
reroute patch

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}

# hold repair: the copied cones have none of the frozen cones' hold buffers, so the paths from the
# early arbiter grants come short at FF. Only ends under the frozen top's hold margin are repaired.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
set room [make_room [concat $new_insts $changed_registers] $repair_window]
# frozen cells are held, so that the repair buffers the new paths instead of resizing the old cells
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
foreach inst $held {
    $inst setDoNotTouch 0
}
set repair_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend repair_insts $inst
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
            foreach other [[$iterm getNet] getITerms] {
                touch [$other getNet]
            }
        }
    }
}
report_line $log "hold repair: [llength $repair_insts] cells"
if {[llength $repair_insts]} {
    settle $repair_insts $room FILLER_ECO_HOLD_
    reroute hold
} else {
    settle {} $room FILLER_ECO_HOLD_
    global_route -end_incremental
}

# moved and resized frozen cells
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_places $name]} {
        continue
    }
    lassign [dict get $frozen_places $name] x y master
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        incr moved
        report_line $log "moved: $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        report_line $log "resized: $name $master to [[$inst getMaster] getName]"
    }
}
report_line $log "frozen cells moved: $moved, resized: $resized"

# supplies of the new cells and fill, and the sensor's own rails
global_connect
check_placement
foreach net_name {VDD VSS VDD_SENSOR VSS_SENSOR} {
    check_power_grid -net $net_name
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
close $log
