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
# The sensor rails are nets of their own, joined to nothing of the core.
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
# so that each bump lands on a strap of its own net. Offsets count to the centre of the first strap.
set m9_offset [expr {[bump_column_x 0] - $strap_offset - [microns [$core_box xMin]]}]
set m8_offset [expr {[bump_row_y 0] - $strap_offset - [microns [$core_box yMin]]}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -pitch $rail_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch_y \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch_x \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, fed on their M6 pins from the M9 straps above them
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M9} -cut_pitch 0.114

# sensor rails
# The core grid leaves out the whole sensor region. A pair of M8 straps of the sensor's own
# domain crosses the macro and its supply pins.
set sensor [$block findInst [get_full_name [lindex [get_cells -filter "ref_name == $sensor_master"] 0]]]
set sensor_pin_layer {}
foreach mterm [[$sensor getMaster] getMTerms] {
    if {[$mterm getName] eq "VDD_SENSOR"} {
        set sensor_pin_layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    }
}
set sensor_height [microns [[$sensor getBBox] dy]]
define_pdn_grid -name sensor -macro -cells "^$sensor_master\$" -voltage_domains sensor
add_pdn_stripe -grid sensor -layer M8 -width $strap_width -spacing $strap_spacing -number_of_straps 1 \
    -pitch $bump_pitch_y -offset [expr {$sensor_height / 2 - $strap_offset}] -starts_with POWER
add_pdn_connect -grid sensor -layers [list $sensor_pin_layer M8] -cut_pitch 0.114

# The core grid is kept out of the region by blockages on its strap layers, since pdngen cuts it only
# around a region with rows. Over the macro only M9 is blocked, which the sensor grid leaves free.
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

# The sensor's M8 straps each cross one supply pin of the macro until the M9 straps are added below,
# and a trimmed strap with one connection would be dropped, so the grid is built untrimmed.
# The M5 straps stop at the slice halo. Run up to a slice, a strap covers the pins on its tracks,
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
# pdngen leaves a grid in a region without rows empty, so the two M9 straps of the sensor
# bump column are drawn here. Each runs from its bump over the M8 strap of its net and takes
# the same via as the core grid at an M8 and M9 crossing.
proc crossing_via {size} {
    foreach wire [[$::block findNet VDD] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"
                && [$box getDX] >= $size && [$box getDY] >= $size} {
                return [$box getBlockVia]
            }
        }
    }
    error "pdn: no M8 to M9 via of the full strap width in the core grid"
}

set crossing [crossing_via [dbu $strap_width]]
set m9 [$tech findLayer M9]
set column_x [bump_column_x [sensor_bump_column]]
set half_width [dbu [expr {$strap_width / 2}]]
foreach net_name {VDD_SENSOR VSS_SENSOR} \
        x [list [expr {$column_x - $strap_offset}] [expr {$column_x + $strap_offset}]] \
        bump [list [sensor_supply_bump] [sensor_return_bump]] {
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set m8_y {}
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            set m8_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {$m8_y eq ""} {
        error "pdn: no M8 strap on $net_name"
    }
    set bump_y [dbu [bump_row_y [lindex $bump 1]]]
    set pad [dbu [expr {$bump_size / 2}]]
    set centre [dbu $x]
    odb::dbSBox_create $wire $m9 [expr {$centre - $half_width}] [expr {min($m8_y - $half_width, $bump_y - $pad)}] \
        [expr {$centre + $half_width}] [expr {max($m8_y + $half_width, $bump_y + $pad)}] STRIPE
    odb::dbSBox_create $wire $crossing $centre $m8_y STRIPE

    # the strap under the bump is the rail's pin, as on the core straps
    set pin [odb::dbBPin_create [odb::dbBTerm_create [$block findNet $net_name] $net_name]]
    [$pin getBTerm] setIoType INOUT
    [$pin getBTerm] setSigType [[$block findNet $net_name] getSigType]
    odb::dbBox_create $pin $m9 [expr {$centre - $half_width}] [expr {$bump_y - $pad}] \
        [expr {$centre + $half_width}] [expr {$bump_y + $pad}]
    $pin setPlacementStatus FIRM
}

# sensor routing keep-out
# Every layer from M1 to M7 is blocked over the macro and its halo. Over the west halo the vertical
# layers stay blocked and the horizontal ones are open across the pin span, so a wire can enter there
# only to end on a sensor pin. The blockages come after the grid, which would take them for its own.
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
