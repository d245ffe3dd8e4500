set level $::env(HANDOFF_LEVEL)
source flow/$level/settings.tcl
set layout_corners [list $::env(HANDOFF_CORNER)]
source flow/common/open_corners.tcl
if {$level eq "top"} {
    set view_corners $layout_corners
    source flow/top/views.tcl
}

read_db $::env(LAYOUT_DB)
foreach corner $layout_corners {
    read_spef -corner $corner $::env(HANDOFF_PARASITICS)/$corner.spef
}

# sdc commands whose calls are written out
namespace eval ::handoff {
    variable calls {}
    variable recording 0
    variable commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_case_analysis set_logic_zero set_logic_one set_timing_derate
        set_driving_cell set_input_transition set_load set_input_delay set_output_delay
        set_max_delay set_min_delay set_false_path set_multicycle_path unset_path_exceptions
        set_clock_groups set_disable_timing set_sense set_clock_sense set_max_capacitance
        set_max_transition set_max_fanout set_max_time_borrow set_min_pulse_width
        set_clock_gating_check set_data_check group_path
    }
}

# A call is kept only when the constraints make it themselves. Calls from inside a procedure, such
# as the propagation that the mean arrival helper sets, are left to the timer.
proc ::handoff::record {command args} {
    variable calls
    variable recording
    if {$recording && [info level] == 1} {
        lappend calls [list $command $args]
    }
    uplevel 1 [list ::handoff::real::$command {*}$args]
}

namespace eval ::handoff::real {}
foreach command $::handoff::commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::real::$command
    interp alias {} ::$command {} ::handoff::record $command
}

# object lists
proc ::handoff::kind {word} {
    set kinds {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
            return ""
        }
        lappend kinds $kind
    }
    set kinds [lsort -unique $kinds]
    return [expr {[llength $kinds] == 1 ? $kinds : ""}]
}

proc ::handoff::names {objects} {
    lsort -dictionary -unique [lmap object $objects { get_full_name $object }]
}

proc ::handoff::braced {names} {
    set lines {}
    set line ""
    foreach name $names {
        if {$line ne "" && [string length $line] + [string length $name] > 100} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "{[join $lines "\n    "]}"
}

proc ::handoff::render {word} {
    switch -- [kind $word] {
        Port {
            set names [names $word]
            foreach query {{all_inputs} {all_inputs -no_clocks} {all_outputs}} {
                if {$names eq [names [{*}$query]]} {
                    return "\[$query\]"
                }
            }
            return "\[get_ports [braced $names]\]"
        }
        Pin {
            return "\[get_pins [braced [names $word]]\]"
        }
        Instance {
            return "\[get_cells [braced [names $word]]\]"
        }
        Net {
            return "\[get_nets [braced [names $word]]\]"
        }
        Clock {
            return "\[get_clocks [braced [lsort -unique [lmap clock $word { get_name $clock }]]]\]"
        }
        LibertyCell {
            # every corner's library holds the cell, so it is named in any library
            return "\[get_lib_cells [braced [lsort -unique [lmap cell $word { string cat */ [get_name $cell] }]]]\]"
        }
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [regsub {\.?0+$} [format %.6f $word] {}]
    }
    if {[regexp {^[-+\w.]+$} $word]} {
        return $word
    }
    return [list $word]
}

# committed constraints, a command at a time, as sign-off reads them from the project root
set source_file [open $::env(SDC)]
set lines [split [read $source_file] "\n"]
close $source_file
if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}

set items {}
set command ""
foreach line $lines {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        lappend items [list text $line]
        continue
    }
    append command $line "\n"
    if {![info complete $command]} continue

    set ::handoff::calls {}
    set ::handoff::recording 1
    uplevel #0 $command
    set ::handoff::recording 0
    set command ""
    lappend items [list calls $::handoff::calls]
}
if {$command ne ""} {
    error "handoff sdc: $::env(SDC) ends inside a command"
}

# early and late latency of a register clock pin at each corner
proc ::handoff::latencies {clock pin} {
    set head "($clock ^) r "
    set found {}
    foreach corner $::layout_corners {
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            return {}
        }
        dict set found $corner [list $early $late]
    }
    return $found
}

# Sign-off reads the committed constraints one corner at a time, and each corner counts from its own
# register nearest the mean arrival, so the hand-off has one file a corner that names that corner's
# register. One register for every corner came up to 2.5 ps from each corner's own on the top.
proc ::handoff::reference {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set times [latencies $clock $pin]
        if {[dict size $times]} {
            dict set sinks [get_full_name $pin] $times
        }
    }
    if {![dict size $sinks]} {
        error "handoff sdc: $clock reaches no register behind the tree"
    }

    set own {}
    foreach corner $::layout_corners {
        set mids [dict map {name times} $sinks {
            lassign [dict get $times $corner] early late
            expr {($early + $late) / 2}
        }]
        set mean [expr {[tcl::mathop::+ {*}[dict values $mids]] / [dict size $mids]}]
        set ranked [lmap {name mid} $mids { list [expr {abs($mid - $mean)}] $name }]
        set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
        dict set own $corner [dict get $sinks $name $corner]
        puts "handoff sdc: $corner takes $name"
    }

    set ranked {}
    dict for {name times} $sinks {
        set gap 0
        foreach corner $::layout_corners {
            foreach time [dict get $times $corner] wanted [dict get $own $corner] {
                set gap [expr {max($gap, abs($time - $wanted))}]
            }
        }
        lappend ranked [list $gap $name]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name
    puts "handoff sdc: every corner takes $name, at most [format %.3f $gap] ps from each corner's own"
    return $name
}

set references {}
foreach item $items {
    lassign $item kind content
    if {$kind ne "calls"} continue
    foreach call $content {
        lassign $call name arguments
        set at [lsearch -exact $arguments -reference_pin]
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        if {$at >= 0 && ![dict exists $references $clock]} {
            dict set references $clock [::handoff::reference $clock]
        }
    }
}

set propagation {
    {# the port delays count from a register behind the built tree, so the clocks are propagated}
    {set_propagated_clock [all_clocks]}
}

set written {}
set clocks_pending 0
foreach item $items {
    lassign $item kind content
    if {$kind eq "text"} {
        if {$clocks_pending && [string trim $content] eq ""} {
            lappend written {*}$propagation
            set clocks_pending 0
        }
        lappend written $content
        continue
    }
    foreach call $content {
        lassign $call name arguments
        if {$name in {create_clock create_generated_clock}} {
            set clocks_pending 1
        }
        set words [list $name]
        set reference ""
        foreach word $arguments {
            if {$reference ne ""} {
                lappend words "\[get_pins [::handoff::braced [list [dict get $references $reference]]]\]"
                set reference ""
                continue
            }
            if {[lindex $words end] eq "-clock"} {
                set clock $word
            }
            if {$word eq "-reference_pin"} {
                set reference $clock
            }
            lappend words [::handoff::render $word]
        }
        lappend written [join $words " "]
    }
}
if {$clocks_pending} {
    lappend written {*}$propagation
}

# the hand-off is read without the project, so no sourced file, path or helper may be left in it
set text [join $written "\n"]
set commands [regsub -all -line {^\s*#.*$} $text {}]
foreach pattern {{^\s*source\s} {(^|[\s\{\["])(/opt/|constraints/|flow/|build/)} {at_mean_arrival|mean_clock_arrival}} {
    if {[regexp -line -- $pattern $commands found]} {
        error "handoff sdc: the written constraints still hold '[string trim $found]'"
    }
}
if {![regexp -line {^set_(input|output)_delay } $text]} {
    error "handoff sdc: $::env(SDC) gave no port delay"
}

set output [open $::env(HANDOFF_SDC) w]
puts $output $text
close $output
puts "handoff sdc: $::env(HANDOFF_SDC) from $::env(SDC), [llength $written] lines"
