# least delays of the slice port budgets, for the top's layout only
# a slice input whose budget row has a least delay may change no earlier than that delay after the mean
# register arrival inside the slice. the slice's view knows only its own hold needs, which the slice's
# layout met with that delay given, so the top's layout checks hold at these pins against the budget: the
# check counts from the slice's clock pin, so it is the least delay plus the slice's mean insertion at
# that corner, which the slice's views give. sign-off and flat timing read the views unchanged, and flat
# timing judges the least delays.
source constraints/llc_slice_budgets.tcl

proc slice_insertion {corner} {
    set path [file join [file dirname $::slice_lib] mean_arrival_[string tolower $corner].txt]
    set file [open $path]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value]} {
        error "slice budgets: $path holds no mean arrival"
    }
    return $value
}

set taken [dict create]
set least_rows {}
foreach {interface direction share least crossing patterns} $port_budgets {
    set ports {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet u_slice_0/$pattern -filter "direction == $direction"] {
            set port [regsub {^u_slice_0/} [get_full_name $pin] {}]
            if {[dict exists $taken $port]} continue
            dict set taken $port $interface
            lappend ports $port
        }
    }
    if {$direction eq "input" && $least > 0} {
        lappend least_rows $least $ports
    }
}

set budget_slices [get_cells u_slice_*]
# several scenes when the stage loads its corners, or the slow one alone
set budget_scenes [expr {[info exists ::flow_scenes] ? $::flow_scenes : {}}]
foreach {least ports} $least_rows {
    foreach slice $budget_slices {
        set name [get_full_name $slice]
        set pins [get_pins [lmap port $ports { string cat $name / $port }]]
        set clock_pin [get_pins $name/clk]
        if {[llength $budget_scenes]} {
            foreach scene $budget_scenes {
                set_assigned_check -hold -scene $scene -clock rise -from $clock_pin -to $pins \
                    [expr {$least + [slice_insertion $scene]}]
            }
        } else {
            set_assigned_check -hold -clock rise -from $clock_pin -to $pins [expr {$least + [slice_insertion SS]}]
        }
    }
}
