# every fakeram has its pins on its left edge (M4), so R0 turns them west and MY east.
# offsets are kept on a 2.16 um grid in y, where rows and M4 tracks meet, and on 0.432 um in x.
set block [ord::get_db_block]
set y_step 2.16
set x_step 0.432

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc expect_count {names count master} {
    if {[llength $names] != $count} {
        error "floorplan: found [llength $names] $master, expected $count"
    }
}

proc macro_width {name} {
    ord::dbu_to_microns [[[$::block findInst $name] getMaster] getWidth]
}

proc macro_height {name} {
    ord::dbu_to_microns [[[$::block findInst $name] getMaster] getHeight]
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# a row is a list of groups, each a list of macros with their orientations, placed west to east with
# the given channels between groups
# an end macro with its pins outward gets an outer channel, and the outer channels share the rest of
# the width. one with its pins inward stands flush with the core edge, because a narrow row beside a
# macro gets no tap, and the rest then widens the inner channels.
# the second macro of a pair is rounded up from pair_gap past the first. rounded from the very edge,
# it can stand closer than the obstruction spacing.
proc place_row {groups channels top} {
    if {[llength $channels] != [llength $groups] - 1} {
        error "floorplan: [llength $groups] macro groups need [expr {[llength $groups] - 1}] channels"
    }
    set total 0.0
    set count 0
    foreach group $groups {
        foreach {name orientation} $group {
            set total [expr {$total + [macro_width $name]}]
            incr count
        }
    }
    foreach channel $channels { set total [expr {$total + $channel}] }
    set core [$::block getCoreArea]
    set left [ord::dbu_to_microns [$core xMin]]
    set right [ord::dbu_to_microns [$core xMax]]
    set rest [expr {$right - $left - $total}]

    # each macro may be rounded up by one step
    set rest [expr {$rest - $count * $::x_step}]
    set west_out [expr {[lindex $groups 0 1] eq "R0"}]
    set east_out [expr {[lindex $groups end end] eq "MY"}]
    set outer 0.0
    if {$west_out || $east_out} {
        set outer [expr {$rest / ($west_out + $east_out)}]
        if {$outer < $::channel_least} {
            error "floorplan: outer channels of [format %.1f $outer] um are too narrow"
        }
    } else {
        set channels [lmap channel $channels { expr {$channel + $rest / [llength $channels]} }]
    }

    set x [expr {$west_out ? $left + $outer : $left}]
    foreach group $groups channel $channels {
        set gap 0.0
        foreach {name orientation} $group {
            set x [snap_up [expr {$x + $gap}] $::x_step]
            set y [snap_down [expr {$top - [macro_height $name]}] $::y_step]
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
            set x [expr {$x + [macro_width $name]}]
            set gap $::pair_gap
        }
        if {$channel ne ""} {
            set x [expr {$x + $channel}]
        }
    }
    if {$x > $right + 1e-6} {
        error "floorplan: the row ends [format %.3f [expr {$x - $right}]] um past the core"
    }
}

proc pair {west east} {
    list $west R0 $east MY
}

set data [macros_of fakeram_256x128]
set tags [macros_of fakeram7_64x256]
set checks [macros_of fakeram_256x64]
set counters [macros_of fakeram7_256x32]
expect_count $data 8 fakeram_256x128
expect_count $tags 2 fakeram7_64x256
expect_count $checks 2 fakeram_256x64
expect_count $counters 4 fakeram7_256x32

# far row: the two data macros of one part (even and odd ways) share their write data and meet in the
# read mux, so they face each other across a channel. the two ends stand alone, pins inward.
lassign [lrange $data 0 3] even0 even1 even2 even3
lassign [lrange $data 4 7] odd0 odd1 odd2 odd3
set far_row [list \
    [list $even0 MY] \
    [pair $odd0 $odd1] \
    [pair $even1 $even2] \
    [pair $odd2 $odd3] \
    [list $even3 R0]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
place_row $far_row $data_channels $core_top

# row behind the logic band: the two tag macros face each other across one channel over the tag logic,
# the two check-bit macros likewise, for the same reason as the data, and the counter banks fill the rest
set far_bottom [expr {$core_top - [macro_height [lindex $data 0]]}]
set middle_row [list \
    [list [lindex $tags 0] MY] \
    [pair [lindex $tags 1] [lindex $checks 0]] \
    [pair [lindex $checks 1] [lindex $counters 0]] \
    [pair {*}[lrange $counters 1 2]] \
    [list [lindex $counters 3] R0]]
place_row $middle_row $middle_channels [expr {$far_bottom - $row_gap}]

foreach name [concat $data $tags $checks $counters] {
    [$block findInst $name] setPlacementStatus FIRM
}
