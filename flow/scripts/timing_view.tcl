# Cells behind each input port, as a load: the least pin capacitance of the port's net without its wire.
proc view_input_loads {} {
    set loads {}
    foreach port [get_ports -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        with_output_to_variable text { report_net -digits 6 [get_full_name $net] }
        if {![regexp {Pin capacitance:\s+([\d.]+)} $text -> least]} {
            error "timing view: no pin capacitance for [get_full_name $net]"
        }
        dict set loads [get_full_name $port] $least
    }
    return $loads
}

# ports bounded by a set_max_delay -ignore_clock_latency, with the bound, from a constraints file
proc view_latency_bounds {constraints} {
    set file [open $constraints]
    set text [read $file]
    close $file
    set values {}
    foreach {-> name value} [regexp -all -inline -line {^set\s+(\w+)\s+([\d.]+)\s*$} $text] {
        dict set values $name $value
    }
    set bounds {}
    foreach {-> value ports} [regexp -all -inline -line \
            {^set_max_delay\s+-ignore_clock_latency\s+(\S+)\s+-from\s+\[get_ports\s+([^\]]+)\]} $text] {
        if {[string index $value 0] eq "\$"} {
            set name [string range $value 1 end]
            if {![dict exists $values $name]} {
                error "timing view: the bound $value in $constraints is not a plain number"
            }
            set value [dict get $values $name]
        }
        foreach port [get_ports $ports] {
            dict set bounds [get_full_name $port] $value
        }
    }
    return $bounds
}

proc shift_values {line delta} {
    if {![regexp {^(.*?")([^"]*)(".*)$} $line -> head numbers tail]} {
        error "timing view: no values in '$line'"
    }
    set shifted [lmap value [split $numbers ,] { format %.2f [expr {$value + $delta}] }]
    return "$head[join $shifted ,]$tail"
}

# A design that uses the view takes the low end of an input's capacitance range for its early paths. The view
# puts the block's whole wire there, lumped at the pin, while the wire's resistance shields much of it from
# the driver outside, so an early edge would reach the pin late. The low end is cut to the cells behind the
# pin (loads).
# A port bounded by set_max_delay -ignore_clock_latency gets a setup arc that takes the block's clock latency
# as credit, which the bound carried over to the pin does not give. Its setup tables are moved so that, with
# ideal edges, the arc is the bound less the required time at the port (bounds).
proc adjust_view {path loads bounds} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set starts {}
    set template ""
    foreach line $lines {
        if {[regexp {^\s*lu_table_template\(([^)]+)\)} $line -> template]} continue
        if {$template ne "" && [regexp {^\s*(index_[12])\("([-\d.e]+)} $line -> index first]} {
            dict set starts $template $index $first
        }
    }

    set pin ""
    set kind ""
    set table ""
    set moved 0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set kind ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set kind ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
        } elseif {[dict exists $loads $pin] && [regexp {^(\s*)(rise|fall)_capacitance_range\s*\(([\d.]+),\s*([\d.]+)\)} $line -> indent edge low high]} {
            set line [format "%s%s_capacitance_range (%.6f, %s);" $indent $edge [expr {min($low, [dict get $loads $pin])}] $high]
        } elseif {[dict exists $bounds $pin] && $kind eq "setup_rising" && [regexp {^\s*(rise|fall)_constraint\(([^)]+)\)} $line -> edge template]} {
            foreach index {index_1 index_2} {
                if {![dict exists $starts $template $index] || [dict get $starts $template $index] != 0} {
                    error "timing view: the setup table of $pin does not start at zero slew"
                }
            }
            set table $edge
            set required [get_property [get_ports $pin] required_max_$edge]
            set delta ""
        } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
            set table ""
            incr moved
        } elseif {$table ne "" && [string first {"} $line] >= 0} {
            if {$delta eq ""} {
                regexp {"([-\d.e]+)} $line -> first
                set delta [expr {[dict get $bounds $pin] - $required - $first}]
            }
            set line [shift_values $line $delta]
        }
        lappend result $line
    }
    if {$moved < 2 * [dict size $bounds]} {
        error "timing view: $moved setup tables moved for [dict size $bounds] bounded ports"
    }

    set file [open $path w]
    puts -nonewline $file [join $result "\n"]
    close $file
}
