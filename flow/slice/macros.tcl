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

# groups stand side by side, each one macro or two back to back with pins facing out,
# with channel_width between groups and the rest of the width shared by the two outer channels.
proc place_row {groups top} {
    set total 0.0
    foreach group $groups {
        foreach name $group { set total [expr {$total + [macro_width $name]}] }
    }
    set core [$::block getCoreArea]
    set left [ord::dbu_to_microns [$core xMin]]
    set right [ord::dbu_to_microns [$core xMax]]
    set outer [expr {($right - $left - $total - $::channel_width * ([llength $groups] - 1)) / 2}]
    if {$outer < $::channel_width - 3} {
        error "floorplan: outer channels of [format %.1f $outer] um are too narrow"
    }
    set x [expr {$left + $outer}]
    foreach group $groups {
        set orientations [expr {[llength $group] == 2 ? {R0 MY} : {R0}}]
        foreach name $group orientation $orientations {
            set x [snap_up $x $::x_step]
            set y [snap_down [expr {$top - [macro_height $name]}] $::y_step]
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
            set x [expr {$x + [macro_width $name]}]
        }
        set x [expr {$x + $::channel_width}]
    }
}

set data [macros_of fakeram_256x128]
set tags [macros_of fakeram7_64x256]
set checks [macros_of fakeram_256x64]
set counters [macros_of fakeram7_256x32]
expect_count $data 8 fakeram_256x128
expect_count $tags 2 fakeram7_64x256
expect_count $checks 2 fakeram_256x64
expect_count $counters 4 fakeram7_256x32

# far row: data macros in back-to-back pairs, pins on logic channels
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set far_row {}
foreach {first second} $data { lappend far_row [list $first $second] }
place_row $far_row $core_top

# row behind the logic band: tags, check bits and counter banks
set far_bottom [expr {$core_top - [macro_height [lindex $data 0]]}]
set middle_row [list $tags $checks [lrange $counters 0 1] [lrange $counters 2 3]]
place_row $middle_row [expr {$far_bottom - $row_gap}]

foreach name [concat $data $tags $checks $counters] {
    [$block findInst $name] setPlacementStatus FIRM
}
