source flow/common/platform.tcl

set corner $::env(VIEW_CORNER)
set results [open $::env(VIEW_RESULTS) w]

proc result {args} {
    puts $::results [join $args "\t"]
}

# libraries of one corner; the sram views are typical and serve every corner
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_liberty views/thermal_voltage_sensor_[string tolower $corner].lib

# the routed top with its slices linked from their own netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier llc_cluster
set slices [lsort [lmap cell [get_cells u_slice_*] { get_full_name $cell }]]

# The flat design is timed from the constraints that the views were written from, with the sram derates
# of the slice constraints inside every slice. The port budgets count from the mean register arrival of
# the built tree, so the tree flag must be set before the constraints are read.
set clock_tree_built 1
read_sdc constraints/llc_cluster_views.sdc
set_propagated_clock [all_clocks]
set file [open constraints/llc_slice_func.sdc]
set command ""
foreach line [split [read $file] "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*set_timing_derate\s[^#]*get_lib_cells} $command]} {
        eval $command
    }
    set command ""
}
close $file

# A check at a view pin gets the credit for the clock path that it shares with the top from the design
# that uses the view, so the flat figures are taken without that credit.
set sta_crpr_enabled 0

read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

result corner $corner
result period [get_property [get_clocks clk] period]
set file [open constraints/llc_cluster_func.sdc]
set text [read $file]
close $file
foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty\\s+-$side\\s+(\[\\d.\]+)" $text -> value]} {
        error "view timing: no $side uncertainty in the constraints"
    }
    result uncertainty $side $value
}

# The delay arcs of the views are written without derates and take those of the design that uses them;
# their checks already hold them.
foreach side {early late} {
    if {![regexp -line "^set_timing_derate\\s+-$side\\s+(\[\\d.\]+)\\s+-cell_delay\\s*$" $text -> value]} {
        error "view timing: no $side cell derate in the constraints"
    }
    result derate $side $value
}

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
set requireds [lmap edge $edges { string cat required_ $edge }]
set slews [lmap edge $edges { string cat slew_ $edge }]

# least (or greatest) figure of a property among pins, none if the timer has none
proc extreme {pins property least} {
    set values [lsort -real [lmap pin $pins { set value [figure $pin $property]; if {$value eq "none"} continue; set value }]]
    if {![llength $values]} {
        return none
    }
    return [lindex $values [expr {$least ? 0 : "end"}]]
}

proc leaf_pins {net direction} {
    get_pins -of_objects $net -filter "direction == $direction && is_hierarchical == 0"
}

# load on a slice output: pins and wire of the whole net, lumped
proc net_load {net} {
    with_output_to_variable text { report_net -digits 4 [get_full_name $net] }
    if {![regexp {Total capacitance:\s+([\d.]+)} $text -> total]} {
        error "view timing: no capacitance for net [get_full_name $net]"
    }
    return $total
}

# top ports, timed from the clock port, with the port load of the constraints
if {![regexp -line {^set_load\s+([\d.]+)\s+\[all_outputs\]} $text -> port_load]} {
    error "view timing: no output load in the constraints"
}
result clock top clk {*}[figures [get_ports clk] [concat $arrivals $slews]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    if {[get_property $port direction] eq "input"} {
        result input top $name {*}[figures $port $requireds] {*}[figures $port $slews]
    } else {
        result output top $name {*}[figures $port $arrivals] $port_load
    }
}

# Slice pins, timed from the first cell behind the slice's clock pin, the earliest where the pin fans
# out. An input is timed at the first cells behind it, an output at the slice's driver.
foreach slice $slices {
    set roots [leaf_pins [get_nets $slice/clk] input]
    set root [lindex [lsort -real -index 1 [lmap pin $roots { list $pin [get_property $pin arrival_min_rise] }]] 0 0]
    result clock $slice clk {*}[figures $root [concat $arrivals $slews]]
    foreach pin [get_pins $slice/*] {
        set name [get_property $pin name]
        if {$name eq "clk"} continue
        set inner [get_nets [get_full_name $pin]]
        if {[get_property $pin direction] eq "input"} {
            set loads [leaf_pins $inner input]
            if {![llength $loads]} {
                result input $slice $name unloaded
                continue
            }
            # the tightest required time among the loads, and the least slew, nearest to the pin
            set tightest [lmap property $requireds { extreme $loads $property [string match *max* $property] }]
            set least [lmap property $slews { extreme $loads $property 1 }]
            result input $slice $name {*}$tightest {*}$least
        } else {
            set drivers [leaf_pins $inner output]
            set outer [get_property $pin net]
            if {[llength $drivers] != 1 || $outer eq ""} {
                result output $slice $name undriven
                continue
            }
            result output $slice $name {*}[figures [lindex $drivers 0] $arrivals] [net_load $outer]
        }
    }
}
close $results
