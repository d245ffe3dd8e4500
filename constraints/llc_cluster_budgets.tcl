# slice port budgets, for the top's layout only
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
set share_rows {}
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
    # the scan rows are shift-mode budgets, which the functional constraints of the layout don't time
    if {$crossing ne "-"} {
        lappend share_rows $direction $share $ports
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

# Shares of the period, for the routed repair. The top's routed repair times each slice pin as if the
# slice used all of the period that its budget row leaves it, so that it holds every crossing to the
# top's share. The slice's views give the slice's own delays, which are shorter than that, and with them
# alone the repair stopped on the spine once the whole path met: the clean run at the fifth attempt's
# budgets crossed 901.3 ps on the request payload against 889 ps (Partition port budgets, section Top
# layout at the budgets). An input's share ends at the slice's mean register arrival plus the share, so
# its setup from the slice's clock pin is what the slice keeps of the period, less the setup
# uncertainty, which the layout adds to the check, and less the slice's mean insertion. An output's
# clock to output is the mean insertion plus what the slice keeps less the uncertainty, which flat
# timing takes from the top's share, over the late derate, which the layout applies to the set delay
# too. Hold keeps the views' figures and the least delays above. The stage that wants these checks sets
# budget_shares before it reads this file; the earlier stages keep the views alone.
set budget_uncertainty 30.0
set budget_late_derate 1.05
if {[info exists ::budget_shares] && $::budget_shares} {
    set budget_period [get_property [get_clocks clk] period]
    foreach {direction share ports} $share_rows {
        set keeps [expr {$budget_period * (1.0 - $share) - $budget_uncertainty}]
        foreach slice $budget_slices {
            set name [get_full_name $slice]
            set pins [get_pins [lmap port $ports { string cat $name / $port }]]
            set clock_pin [get_pins $name/clk]
            foreach scene [expr {[llength $budget_scenes] ? $budget_scenes : {SS}}] {
                set scene_option [expr {[llength $budget_scenes] ? [list -scene $scene] : {}}]
                set insertion [slice_insertion $scene]
                if {$direction eq "input"} {
                    set_assigned_check -setup {*}$scene_option -clock rise -from $clock_pin -to $pins \
                        [expr {$keeps - $insertion}]
                } else {
                    set_assigned_delay -cell -max {*}$scene_option -from $clock_pin -to $pins \
                        [expr {($insertion + $keeps) / $budget_late_derate}]
                }
            }
        }
    }
}
