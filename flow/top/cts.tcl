source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $stage_dir/place.odb
set clock_tree_built 0
read_flow_constraints
set_wire_rc -signal -layer $signal_estimate_layer
# functional mode, as in placement
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
source $::env(TOP_PLACE_HOOK)
source $::env(TOP_REPAIR_HOOK)

set reports $stage_dir/cts_reports
file mkdir $reports

# one tree from the clk port for the top's registers, the slice clock pins and the divider, and one for
# sample_clk behind the clock mux
set clock_tree_options {}
source $::env(TOP_CTS_HOOK)
clock_tree_synthesis \
    -root_buf $clock_trunk_buffer \
    -tree_buf $clock_trunk_buffer \
    -buf_list $clock_leaf_buffer \
    -sink_clustering_buffer $clock_leaf_buffer \
    {*}$clock_tree_options

# the mean location of the instances of some pins
proc pins_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set location [[$iterm getInst] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# a leaf buffer at the pins' centre, driving a clock net of its own to which the pins move, and hung on
# the source net
proc buffer_pins {name source iterms} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_leaf_buffer] $name]
    $buffer setLocation {*}[pins_centre $iterms]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    return $net
}

# the clock pins of the registers that match one of the patterns, by their leaf net
proc clock_pins_by_leaf {patterns} {
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set clock_pin [$inst findITerm CLK]
                dict lappend pins [[$clock_pin getNet] getName] $clock_pin
                break
            }
        }
    }
    if {[dict size $pins] == 0} {
        error "cts: no register matches $patterns"
    }
    return $pins
}

# leaf buffers for sinks on trunk nets
# the tree builder may hang a sink on a trunk net beside the next trunk buffer (the divider's last stage
# in the first route), where the slew is set by a far driver. every such sink is moved behind a leaf
# buffer of its own group, placed at the sinks' centre.
set block [ord::get_db_block]
set tree_masters [list $clock_leaf_buffer $clock_trunk_buffer]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set moved_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set tree_loads 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master_name [[[$iterm getInst] getMaster] getName]
        if {$master_name in $tree_masters} {
            incr tree_loads
        } elseif {$master_name ne $slice_master} {
            lappend sinks $iterm
        }
    }
    if {$tree_loads == 0 || [llength $sinks] == 0} continue

    set count [llength $sinks]
    set name "clkbuf_sink_[$net getName]"
    buffer_pins $name $net $sinks
    incr moved_sinks $count
    puts "cts: [$net getName] has $tree_loads tree buffers, $count sinks moved behind $name"
}
puts "cts: $moved_sinks sinks moved off trunk nets"

# early clock for the grant and request bus registers
# A grant crosses up to 450 um of spine to its slice's pin with a third of the period, and the request
# bus up to 800 um to the far slices, while the paths into these registers have time to spare. their
# clock pins therefore move, leaf by leaf, behind leaf buffers of their own that hang on the tree a few
# levels above their leaf. A leaf buffer left without sinks is taken out.
set early_pins [clock_pins_by_leaf $early_clock_registers]
set early_count 0
dict for {leaf_name clock_pins} $early_pins {
    set leaf_net [$block findNet $leaf_name]
    set net $leaf_net
    for {set level 0} {$level < $early_clock_levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_masters} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set count [llength $clock_pins]
    buffer_pins "clkbuf_early_$leaf_name" $net $clock_pins
    incr early_count $count

    set loads 0
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    set old_driver [$leaf_net getFirstOutput]
    if {$loads == 0 && $old_driver ne "NULL"} {
        set old_buffer [$old_driver getInst]
        odb::dbInst_destroy $old_buffer
        odb::dbNet_destroy $leaf_net
    }
}
puts "cts: $early_count registers on [dict size $early_pins] leaves clocked $early_clock_levels levels early"

# late clock for the egress data registers
# A response crosses up to 900 um of spine from a far slice into the egress, while the egress
# output register drives its port pin beside it with most of the period to spare. the egress
# storage and output registers therefore move, leaf by leaf, behind a chain of leaf buffers of
# their own on their leaf net.
set late_pins [clock_pins_by_leaf $late_clock_registers]
set late_count 0
dict for {leaf_name clock_pins} $late_pins {
    set centre [pins_centre $clock_pins]
    set count [llength $clock_pins]
    set net [$block findNet $leaf_name]
    for {set stage 0} {$stage < $late_clock_stages} {incr stage} {
        set name "clkbuf_late_${stage}_$leaf_name"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $net
    }
    incr late_count $count
}
puts "cts: $late_count registers on [dict size $late_pins] leaves clocked $late_clock_stages buffers late"

# port budgets move to the mean register arrival of the built tree
set clock_tree_built 1
read_flow_constraints
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# late leaves within the port skew limit
# Where the tree itself reaches a late leaf well after the mean, its late buffer would put the egress
# registers past the port skew limit (5% of the period, 55.5 ps), so a leaf whose register reaches
# more than 45 ps past the mean goes back on its leaf net and the repairs below take up the setup. At
# this stage the layout read such a leaf within 1 ps of sign-off.
set late_clock_reach 45
set clock_arrivals [dict create]
set arrival_sum 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict set clock_arrivals [$inst getName] $arrival
    set arrival_sum [expr {$arrival_sum + $arrival}]
}
set mean_arrival [expr {$arrival_sum / [dict size $clock_arrivals]}]
set unlate_count 0
dict for {leaf_name clock_pins} $late_pins {
    set reach 0.0
    foreach iterm $clock_pins {
        set reach [expr {max($reach, [dict get $clock_arrivals [[$iterm getInst] getName]] - $mean_arrival)}]
    }
    if {$reach <= $late_clock_reach} continue
    set net [$block findNet $leaf_name]
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $net
    }
    for {set stage 0} {$stage < $late_clock_stages} {incr stage} {
        set name "clkbuf_late_${stage}_$leaf_name"
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy [$block findNet "${name}_net"]
    }
    incr unlate_count [llength $clock_pins]
    puts [format "cts: %s reaches %.1f ps past the mean of %.1f ps, late buffers removed" $leaf_name $reach $mean_arrival]
}
puts "cts: $unlate_count registers taken off late leaves"
repair_behind_tree $reports
