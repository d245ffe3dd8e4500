source flow/common/platform.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set form $::env(VIEW_FORM)
if {$form ni {flat slice top}} {
    error "view timing: VIEW_FORM is $form, not flat, slice or top"
}
set results [open $::env(VIEW_RESULTS) w]

proc result {args} {
    puts $::results [join $args "\t"]
}

# libraries of one corner; the sram views are typical and serve every corner
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_liberty views/thermal_voltage_sensor_[string tolower $corner].lib

result corner $corner
result mode $mode
result form $form

# design: the routed top with its slices linked from their netlist (flat), the routed top with the slices by
# their views (slice), or the top by its view inside a chip that only connects its pins (top)
if {$form eq "flat"} {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier llc_cluster
} elseif {$form eq "slice"} {
    read_liberty $::env(SLICE_VIEW)
    read_verilog $::env(TOP_NETLIST)
    link_design llc_cluster
    result view $::env(SLICE_VIEW)
} else {
    read_liberty $::env(TOP_VIEW)
    result view $::env(TOP_VIEW)
    set file [open $::env(TOP_NETLIST)]
    set declarations {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w]+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $file
    if {![llength $declarations]} {
        error "view timing: no port declarations in $::env(TOP_NETLIST)"
    }
    set chip [regsub {\.tsv(\.new)?$} $::env(VIEW_RESULTS) {}]_chip.v
    set file [open $chip w]
    set names [lmap declaration $declarations { lindex $declaration 2 }]
    puts $file "module llc_cluster_chip ([join $names {, }]);"
    foreach declaration $declarations {
        puts $file "  [join $declaration { }];"
    }
    puts $file "  llc_cluster u_cluster ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $chip
    link_design llc_cluster_chip
}

# The top is timed from its own constraints of the mode, with the port delays counted from the clock itself
# rather than from the mean register arrival, which the chip around the top's view cannot find. That chip
# also leaves out what names the inside of the block: the divided clock and the sensor's derate.
set file [open constraints/llc_cluster_$mode.sdc]
set constraints [read $file]
close $file

proc commands {text} {
    set found {}
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        set command [string trim $command]
        if {$command ne "" && ![string match "#*" $command]} {
            lappend found $command
        }
        set command ""
    }
    return $found
}

set outside [list -clock clk]
foreach command [commands $constraints] {
    if {[regexp {^source\s|^set\s+outside\s} $command]} continue
    if {$form eq "top"} {
        if {[regexp {^create_generated_clock\s|get_lib_cells} $command]} continue
        regsub {^(set_clock_uncertainty\s.*)\[get_clocks [^\]]*\]} $command {\1[get_clocks clk]} command
    }
    eval $command
}
set_propagated_clock [all_clocks]

# the sram derates of the slice constraints, inside every slice
if {$form eq "flat"} {
    set file [open constraints/llc_slice_$mode.sdc]
    foreach command [commands [read $file]] {
        if {[regexp {^set_timing_derate\s[^#]*get_lib_cells} $command]} {
            eval $command
        }
    }
    close $file
}

# A check at a view pin gets the credit for the clock path that it shares with the top from the design
# that uses the view, and the flat design would give credit for the slice's own tree as well, so neither
# form takes any.
set sta_crpr_enabled 0

set slices [lsort [lmap cell [get_cells -quiet u_slice_*] { get_full_name $cell }]]
if {$form eq "flat"} {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
} elseif {$form eq "slice"} {
    read_spef $::env(TOP_SPEF)
}

result period [get_property [get_clocks clk] period]

# a figure the timer leaves open (an untimed edge) is written as none
proc figure {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return $value
}

proc figures {object properties} {
    lmap property $properties { figure $object $property }
}

set edges {max_rise max_fall min_rise min_fall}
set arrivals [lmap edge $edges { string cat arrival_ $edge }]
set slews [lmap edge $edges { string cat slew_ $edge }]

result clock clk {*}[figures [get_ports clk] [concat $arrivals $slews]]

# top ports: slack at the inputs and arrivals at the outputs
set slacks [lmap edge $edges { string cat slack_ $edge }]
if {$form ne "slice"} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        if {[get_property $port direction] eq "input"} {
            result input top $name {*}[figures $port $slacks] {*}[figures $port $slews]
        } else {
            result output top $name {*}[figures $port $arrivals] {*}[figures $port $slews]
        }
    }
}

proc leaf_pins {net direction} {
    get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"
}

# least slack of an edge among pins, none if the timer has none
proc least_slack {pins property} {
    set values [lsort -real [lmap pin $pins { set value [figure $pin $property]; if {$value eq "none"} continue; set value }]]
    if {![llength $values]} {
        return none
    }
    return [lindex $values 0]
}

# latest (or earliest) arrival at the inputs of the top's driver of a slice input, to show that the paths
# into the pin start in the top's own logic in both forms
proc upstream {driver side} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $driver] -filter "direction == input"]
    if {![llength $pins]} {
        set pins [list $driver]
    }
    set values [lsort -real [concat {*}[lmap pin $pins { lmap edge {rise fall} {
        set value [figure $pin arrival_${side}_$edge]
        if {$value eq "none"} continue
        set value
    } }]]]
    if {![llength $values]} {
        return none
    }
    return [lindex $values [expr {$side eq "max" ? "end" : 0}]]
}

# Slice pins, timed from the top's side: the slack of the paths through an input, at the pin of the view or
# at the loads behind the pin, and the arrival at every top load of an output. The top's driver of an input
# sees the view's pin capacitance in one form and the slice's own wire in the other, and both count.
if {$form ne "top"} {
    foreach slice $slices {
        foreach pin [get_pins $slice/*] {
            set name [get_property $pin name]
            if {$name eq "clk"} continue
            set outer [get_property $pin net]
            if {$outer eq ""} {
                result [get_property $pin direction] $slice $name unconnected
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set drivers [concat [leaf_pins $outer output] [get_ports -quiet -of_objects $outer -filter "direction == input"]]
                set loads [expr {$form eq "flat" ? [leaf_pins [get_nets [get_full_name $pin]] input] : [list $pin]}]
                if {[llength $drivers] != 1 || ![llength $loads]} {
                    result input $slice $name unloaded
                    continue
                }
                set driver [lindex $drivers 0]
                result input $slice $name [get_full_name $driver] [upstream $driver max] [upstream $driver min] \
                    {*}[lmap property $slacks { least_slack $loads $property }]
            } else {
                set loads [concat [leaf_pins $outer input] [get_ports -quiet -of_objects $outer -filter "direction == output"]]
                if {![llength $loads]} {
                    result output $slice $name unloaded
                    continue
                }
                foreach load $loads {
                    result output $slice $name [get_full_name $load] {*}[figures $load [concat $arrivals $slews]]
                }
            }
        }
    }
}
close $results
