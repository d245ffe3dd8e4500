source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/bumps.tcl

set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]
size_bump_grid

# supply nets
# the sensor rails are nets of their own, joined to nothing of the core.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -pin_pattern {^VDD_SENSOR$} -power
add_global_connection -net VSS_SENSOR -pin_pattern {^VSS_SENSOR$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name sensor -region sensor -power VDD_SENSOR -ground VSS_SENSOR

set core_box [$block getCoreArea]
set strap_spacing [expr {2 * $strap_offset - $strap_width}]

# core grid
# M9 and M8 carry a supply pair under every bump column and row, VDD on the west or south side,
# so that each bump lands on a strap of its own net. offsets count to the centre of the first strap.
set m9_offset [expr {[bump_column_x 0] - $strap_offset - [microns [$core_box xMin]]}]
set m8_offset [expr {[bump_row_y 0] - $strap_offset - [microns [$core_box yMin]]}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -pitch $rail_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch_y \
    -offset $m8_offset -starts_with POWER
# the spine's top and bottom rows lay up to 22 um from an M8 strap of their net and drew their current
# through the thin M5 straps alone. A second M8 pair halfway between two bump rows, on every other
# gap, halves that distance and skips the gap of the sensor, whose region the core grid leaves out.
set half_row_offset [expr {$m8_offset + $bump_pitch_y * fmod($bump_rows / 2 + 0.5, 2.0)}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch [expr {2 * $bump_pitch_y}] \
    -offset $half_row_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch_x \
    -offset $m9_offset -starts_with POWER

# M9 pairs between the bump columns
# they carry no bump but take the slices' current up and down to the M8 straps next to a bump.
set m9_pair_pitch [expr {$bump_pitch_x / $m9_pairs_per_column}]
for {set pair 1} {$pair < $m9_pairs_per_column} {incr pair} {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch_x \
        -offset [expr {$m9_offset + $pair * $m9_pair_pitch}] -number_of_straps [expr {$bump_columns - 1}] \
        -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the grid has no M6 strap, so each M5 to M8 stack leaves an M6 pad across the horizontal layer, which may
# be at most 0.64 um wide. five rows of cuts keep it to 0.51 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $rail_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# M7 pairs take the slice's M6 supply pins up to M8 along their whole length, one pair every
# slice_feed_pitch with one at the middle, and M8 pairs in the gaps between the pin pairs carry the
# current from the M9 straps. the pins draw current all along, while the static IR check draws it at
# their middles. the gaps shift in the flipped row, hence a grid for each orientation.
set slice_lib_master [$db findMaster $slice_master]
set slice_height [microns [$slice_lib_master getHeight]]
set slice_centre [expr {[microns [$slice_lib_master getWidth]] / 2}]
set pin_spans {}
foreach mterm [$slice_lib_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend pin_spans [list [microns [$shape yMin]] [microns [$shape yMax]]]
        }
    }
}
set feed_offset [expr {fmod($slice_centre - $slice_centre_pitch / 2, $slice_feed_pitch)}]
foreach orient {R0 MX} {
    set spans {}
    foreach span $pin_spans {
        lassign $span bottom top
        if {$orient eq "MX"} {
            lassign [list [expr {$slice_height - $top}] [expr {$slice_height - $bottom}]] bottom top
        }
        lappend spans [list $bottom $top]
    }
    set spans [lsort -real -index 0 $spans]
    set gap_centres {}
    set previous_top [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
        lassign $span bottom top
        if {$bottom - $previous_top >= 2 * $slice_strap_width + $slice_strap_spacing} {
            lappend gap_centres [expr {($bottom + $previous_top) / 2}]
        }
        set previous_top [expr {max($previous_top, $top)}]
    }
    if {[llength $gap_centres] < 2} {
        error "pdn: the gaps between the slice pin pairs do not hold an M8 pair"
    }
    set gap_pitch [expr {[lindex $gap_centres 1] - [lindex $gap_centres 0]}]

    define_pdn_grid -name slice_$orient -macro -cells $slice_master -orient $orient -voltage_domains CORE
    add_pdn_stripe -grid slice_$orient -layer M7 -width $slice_centre_width \
        -spacing [expr {$slice_centre_pitch / 2 - $slice_centre_width}] -pitch $slice_feed_pitch \
        -offset $feed_offset -snap_to_grid -starts_with POWER
    add_pdn_stripe -grid slice_$orient -layer M8 -width $slice_strap_width -spacing $slice_strap_spacing \
        -pitch $gap_pitch -offset [expr {[lindex $gap_centres 0] - ($slice_strap_width + $slice_strap_spacing) / 2}] \
        -starts_with POWER
    # V6 cuts 0.078 um apart, so that they keep the deck's 45 nm spacing (V6.S.1-2-3)
    add_pdn_connect -grid slice_$orient -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid slice_$orient -layers {M7 M8} -cut_pitch 0.114
    add_pdn_connect -grid slice_$orient -layers {M8 M9} -cut_pitch 0.114
}

# sensor rails
# the core grid leaves out the whole sensor region. M8 straps of the sensor's own domain, each of
# the layer's greatest width, cross the macro and both of its supply pins. the supply's straps lie
# in the half of the pins toward its bump above the macro, and the return's in the half toward its
# bump below, so that each rail's M9 straps stay short and can use the whole bump column.
set sensor [$block findInst [get_full_name [lindex [get_cells -filter "ref_name == $sensor_master"] 0]]]
set sensor_height [microns [[$sensor getBBox] dy]]
if {[$sensor getOrient] ne "R0"} {
    error "pdn: the sensor grid expects the macro in R0, not [$sensor getOrient]"
}
set sensor_pin_layer {}
set supply_pin_bottom {}
set supply_pin_top {}
foreach mterm [[$sensor getMaster] getMTerms] {
    if {[$mterm getName] ni {VDD_SENSOR VSS_SENSOR}} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set sensor_pin_layer [[$shape getTechLayer] getName]
    set supply_pin_bottom [expr {$supply_pin_bottom eq {} ? [$shape yMin] : max($supply_pin_bottom, [$shape yMin])}]
    set supply_pin_top [expr {$supply_pin_top eq {} ? [$shape yMax] : min($supply_pin_top, [$shape yMax])}]
}
set supply_pin_bottom [microns $supply_pin_bottom]
set supply_pin_top [microns $supply_pin_top]
set sensor_strap_step [expr {$sensor_strap_width + $sensor_strap_spacing}]
set supply_pin_centre [expr {($supply_pin_bottom + $supply_pin_top) / 2}]
set sensor_m8_centres [dict create VDD_SENSOR {} VSS_SENSOR {}]
foreach net_name {VDD_SENSOR VSS_SENSOR} direction {1 -1} {
    set centre [expr {$supply_pin_centre + $direction * ($sensor_strap_spacing + $sensor_strap_width) / 2}]
    while {$centre - $sensor_strap_width / 2 >= $supply_pin_bottom && $centre + $sensor_strap_width / 2 <= $supply_pin_top} {
        dict lappend sensor_m8_centres $net_name $centre
        set centre [expr {$centre + $direction * $sensor_strap_step}]
    }
}

# pdngen refuses a macro strap within a strap width of the macro edge, so it draws only the pair
# next to the pin centre with their vias to the pins, and the other straps are copied from it
define_pdn_grid -name sensor -macro -cells "^$sensor_master\$" -voltage_domains sensor
add_pdn_stripe -grid sensor -layer M8 -width $sensor_strap_width -spacing $sensor_strap_spacing \
    -number_of_straps 1 -pitch [expr {2 * $sensor_strap_step}] \
    -offset [lindex [dict get $sensor_m8_centres VSS_SENSOR] 0] -starts_with GROUND
add_pdn_connect -grid sensor -layers [list $sensor_pin_layer M8] -cut_pitch 0.114

# the core grid is kept out of the region by blockages on its strap layers, since pdngen cuts it only
# around a region with rows. over the macro only M9 is blocked, which the sensor grid leaves free.
set region_box [lindex [[$block findRegion sensor] getBoundaries] 0]
set sensor_box [$sensor getBBox]
set grid_blockages {}
foreach layer_name {M5 M8 M9} {
    set layer [$tech findLayer $layer_name]
    foreach {x1 y1 x2 y2} [list \
            [$region_box xMin] [$region_box yMin] [$sensor_box xMin] [$region_box yMax] \
            [$sensor_box xMax] [$region_box yMin] [$region_box xMax] [$region_box yMax] \
            [$sensor_box xMin] [$region_box yMin] [$sensor_box xMax] [$sensor_box yMin] \
            [$sensor_box xMin] [$sensor_box yMax] [$sensor_box xMax] [$region_box yMax]] {
        lappend grid_blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
}
lappend grid_blockages [odb::dbObstruction_create $block [$tech findLayer M9] \
    [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]]

# the sensor's M8 straps each cross one supply pin of the macro until the M9 straps are added below,
# and a trimmed strap with one connection would be dropped, so the grid is built untrimmed.
# the M5 straps stop at the slice halo. run up to a slice, a strap covers the pins on its tracks,
# and the router then reaches them through vias into the slice's M6 blockage.
set halo [dbu $slice_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        set box [$inst getBBox]
        lappend grid_blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
            [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [expr {[$box yMax] + $halo}]]
    }
}

pdngen -skip_trim -failed_via_report $stage_dir/pdn_failed_vias.rpt

foreach blockage $grid_blockages {
    odb::dbObstruction_destroy $blockage
}

# sensor M9 straps
# pdngen leaves a grid in a region without rows empty, so the M9 straps are drawn here: as many as
# fit under the bump pad, at the layer's greatest width. the two rails share them by height. A supply
# strap runs from the top of its pad down over every supply M8 strap, and a return strap from the
# bottom of its pad up over every return M8 strap. the M8 straps are drawn on east of the macro where
# the M9 straps reach past it, and every crossing of one net takes the core grid's M8 to M9 via,
# widened by whole cuts.
proc crossing_via {size} {
    foreach wire [[$::block findNet VDD] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"
                && [$box getDX] == $size && [$box getDY] == $size} {
                return [$box getBlockVia]
            }
        }
    }
    error "pdn: no M8 to M9 via of the full strap width in the core grid"
}

# remaining sensor M8 straps, each a copy of the drawn one with its vias to the pin
set m8 [$tech findLayer M8]
set sensor_bottom [[$sensor getBBox] yMin]
dict for {net_name centres} $sensor_m8_centres {
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set strap {}
    set pin_vias {}
    foreach box [$wire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "M8"} {
            lappend pin_vias $box
        } elseif {![$box isVia] && [$box getTechLayer] eq $m8} {
            set strap $box
        }
    }
    if {$strap eq {} || [llength $pin_vias] == 0} {
        error "pdn: pdngen drew no M8 strap joined to the $net_name pin"
    }
    set drawn_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
    foreach centre $centres {
        set y [expr {$sensor_bottom + [dbu $centre]}]
        if {$y == $drawn_y} continue
        set half [expr {[$strap getDY] / 2}]
        odb::dbSBox_create $wire $m8 [$strap xMin] [expr {$y - $half}] [$strap xMax] [expr {$y + $half}] STRIPE
        foreach via $pin_vias {
            set x [expr {([$via xMin] + [$via xMax]) / 2}]
            odb::dbSBox_create $wire [$via getBlockVia] $x $y STRIPE
        }
    }
}

set core_via [crossing_via [dbu $strap_width]]
set params [$core_via getViaParams]
set extra [expr {[dbu $sensor_strap_width] - [dbu $strap_width]}]
$params setNumCutCols [expr {[$params getNumCutCols] + $extra / ([$params getXCutSize] + [$params getXCutSpacing])}]
$params setNumCutRows [expr {[$params getNumCutRows] + $extra / ([$params getYCutSize] + [$params getYCutSpacing])}]
set crossing [odb::dbVia_create $block sensor_via8_9]
$crossing setViaGenerateRule [$core_via getViaGenerateRule]
$crossing setViaParams $params

set m9 [$tech findLayer M9]
set column_x [dbu [bump_column_x [sensor_bump_column]]]
set pad [dbu [expr {$bump_size / 2}]]
set width [dbu $sensor_strap_width]
set step [dbu $sensor_strap_step]
set m9_count [expr {int(($bump_size + $sensor_strap_spacing) / $sensor_strap_step)}]
set m9_left [expr {$column_x - ($m9_count * $step - [dbu $sensor_strap_spacing]) / 2}]
set m9_right [expr {$m9_left + ($m9_count - 1) * $step + $width}]
if {$m9_left < $column_x - $pad || $m9_right > $column_x + $pad || $m9_right > [$region_box xMax]} {
    error "pdn: the sensor M9 straps do not fit under the bump pad and inside the region"
}
if {[bump_row_y [lindex [sensor_supply_bump] 1]] < [bump_row_y [lindex [sensor_return_bump] 1]]} {
    error "pdn: the sensor grid expects the supply bump above the return bump"
}
foreach net_name {VDD_SENSOR VSS_SENSOR} bump [list [sensor_supply_bump] [sensor_return_bump]] {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set m8_boxes {}
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            lappend m8_boxes $box
        }
    }
    if {[llength $m8_boxes] == 0} {
        error "pdn: $net_name has no M8 strap over the sensor"
    }
    set bump_y [dbu [bump_row_y [lindex $bump 1]]]
    set bottom [expr {$bump_y - $pad}]
    set top [expr {$bump_y + $pad}]
    foreach box $m8_boxes {
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
        if {[$box xMax] < $m9_right} {
            odb::dbSBox_create $wire $m8 [$box xMax] [$box yMin] $m9_right [$box yMax] STRIPE
        }
    }
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    for {set index 0} {$index < $m9_count} {incr index} {
        set left [expr {$m9_left + $index * $step}]
        set right [expr {$left + $width}]
        odb::dbSBox_create $wire $m9 $left $bottom $right $top STRIPE
        foreach box $m8_boxes {
            odb::dbSBox_create $wire $crossing [expr {($left + $right) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
        }

        # the strap under the bump is a pin of the rail, as on the core straps
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m9 $left [expr {$bump_y - $pad}] $right [expr {$bump_y + $pad}]
        $pin setPlacementStatus FIRM
    }

    # M8 under the pad ties its M9 straps together at the feed points
    foreach offset $sensor_feed_offsets {
        set y [expr {$bump_y + [dbu $offset]}]
        odb::dbSBox_create $wire $m8 $m9_left [expr {$y - $width / 2}] $m9_right [expr {$y + $width / 2}] STRIPE
        for {set index 0} {$index < $m9_count} {incr index} {
            odb::dbSBox_create $wire $crossing [expr {$m9_left + $index * $step + $width / 2}] $y STRIPE
        }
    }
}

# sensor routing keep-out
# every layer from M1 to M7 is blocked over the macro and its halo. over the west halo the vertical
# layers stay blocked and the horizontal ones are open across the pin span, so a wire can enter there
# only to end on a sensor pin. the blockages come after the grid, which would take them for its own.
set halo [dbu $sensor_halo]
set pin_bottom [$sensor_box yMax]
set pin_top [$sensor_box yMin]
foreach iterm [$sensor getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_bottom [expr {min($pin_bottom, [$pin_box yMin])}]
    set pin_top [expr {max($pin_top, [$pin_box yMax])}]
}
set corridor_bottom [expr {$pin_bottom - [dbu 1.0]}]
set corridor_top [expr {$pin_top + [dbu 1.0]}]
set left [expr {[$sensor_box xMin] - $halo}]
set right [expr {[$sensor_box xMax] + $halo}]
set bottom [expr {[$sensor_box yMin] - $halo}]
set top [expr {[$sensor_box yMax] + $halo}]
foreach number {1 2 3 4 5 6 7} {
    set layer [$tech findLayer M$number]
    odb::dbObstruction_create $block $layer [$sensor_box xMin] $bottom $right $top
    if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer $left $bottom [$sensor_box xMin] $corridor_bottom
        odb::dbObstruction_create $block $layer $left $corridor_top [$sensor_box xMin] $top
    } else {
        odb::dbObstruction_create $block $layer $left $bottom [$sensor_box xMin] $top
    }
}

# every rail in one piece
foreach net_name {VDD VSS VDD_SENSOR VSS_SENSOR} {
    check_power_grid -net $net_name
}

write_db $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
