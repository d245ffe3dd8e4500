source flow/common/open_design.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_verilog $stage_dir/synth.v
link_design $design
read_flow_constraints
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# positions snap to 0.432 um in x and 2.16 um in y, where sites, rows and the M4 and M5 tracks all meet.
set x_step 0.432
set y_step 2.16

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc instances_of {master} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    lmap name [lsort -dictionary $names] { $::block findInst $name }
}

proc master_size {master} {
    set cell [$::db findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# outline
# two rows of four slices with channels between the columns, and the spine between the rows.
set slices [instances_of $slice_master]
if {[llength $slices] != 8} {
    error "floorplan: found [llength $slices] $slice_master, expected 8"
}
lassign [master_size $slice_master] slice_width slice_height
set die_width [expr {round(1000 * (4 * $slice_width + 3 * $channel_width + 2 * $side_margin)) / 1000.0}]
set die_height [expr {round(1000 * (2 * $slice_height + $spine_height + 2 * $end_margin)) / 1000.0}]
puts "floorplan: slice $slice_width x $slice_height um, die $die_width x $die_height um"

# sensor supply region
# it spans the keep-out and the two sensor bumps above and below it. the core grid is cut there,
# and the region must exist before the rows are made, so that none are made inside it.
lassign [master_size $sensor_master] sensor_width sensor_height
set sensor_x [snap [expr {$sensor_fraction * $die_width - $sensor_width / 2}] $x_step]
set sensor_y [snap [expr {($die_height - $sensor_height) / 2}] $y_step]
set keepout [list \
    [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
    [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
source flow/top/bumps.tcl
size_bump_grid
set supply_bottom [expr {min([lindex $keepout 1], [bump_row_y [lindex [sensor_return_bump] 1]] - $bump_size / 2 - 1.0)}]
set supply_top [expr {max([lindex $keepout 3], [bump_row_y [lindex [sensor_supply_bump] 1]] + $bump_size / 2 + 1.0)}]
set supply_region [list [lindex $keepout 0] [snap_down $supply_bottom $y_step] \
    [lindex $keepout 2] [snap_up $supply_top $y_step]]
create_voltage_domain sensor -area $supply_region

# rows stop one row short of the region, and those made inside it are removed below
initialize_floorplan -site $site -gap 0.27 \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# the rows inside the sensor region would have no rails.
set region_box [lindex [[$block findRegion sensor] getBoundaries] 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
        && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
        odb::dbRow_destroy $row
    }
}

# slices: two rows of four facing the spine
# the north row stands upright with its pins on its south edge, and the south row is mirrored
# about x so that its pins face north.
set spine_bottom [snap [expr {($die_height - $spine_height) / 2}] $y_step]
set spine_top [snap [expr {($die_height + $spine_height) / 2}] $y_step]
set west_margin [expr {($die_width - 4 * $slice_width - 3 * $channel_width) / 2}]
# the column pitch snaps down, so that no channel is wider than its limit.
set column_pitch [snap_down [expr {$slice_width + $channel_width}] $x_step]
set west_column [snap $west_margin $x_step]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [expr {round(1000 * ($west_column + $column * $column_pitch)) / 1000.0}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$spine_bottom - $slice_height}]] \
            -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# sensor in the spine, pins west
set sensor [instances_of $sensor_master]
if {[llength $sensor] != 1} {
    error "floorplan: found [llength $sensor] $sensor_master, expected 1"
}
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM
create_blockage -region $supply_region

# rows, taps and end caps
# row pieces under 14 um, such as those in the channels, are dropped, because the taps would not reach them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width $row_min_width

# pins
# each mesh port sits on its own edge across the spine. clock, reset, scan and test pins
# enter on the north edge at the central channel.
set central_channel_left [expr {$west_margin + 2 * $slice_width + $channel_width}]
set central_channel_right [expr {$central_channel_left + $channel_width}]
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names [get_ports west_*]
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names [get_ports east_*]
set_io_pin_constraint -region top:[expr {$central_channel_left + 1}]-[expr {$central_channel_right - 1}] \
    -pin_names [get_ports {rst_n scan_en test_mode scan_in* scan_out*}]
place_pin -pin_name clk -layer $clock_pin_layer \
    -location [list [expr {($central_channel_left + $central_channel_right) / 2}] $die_height] \
    -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/common/scan_swap.tcl

# port regions
# the port registers of each ingress and egress are held to a strip of the spine at that port's
# edge, sized for their area at port_register_density, so that the port paths stay short and the
# timing-driven placer can't pull them towards the slices. the strip comes after the scan swap,
# which makes the flops anew. other cells may enter it.
set core_box [$block getCoreArea]
set region_bottom [expr {$spine_bottom + $slice_halo}]
set region_top [expr {$spine_top - $slice_halo}]
foreach port $port_regions {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set member 0
        foreach prefix $port_region_registers {
            if {[string match "u_${port}_${prefix}*" [$inst getName]]} {
                set member 1
            }
        }
        if {$member} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    if {[llength $members] == 0} {
        error "floorplan: no registers of the $port ingress or egress"
    }
    set width [snap_up [expr {$area / $port_register_density / ($region_top - $region_bottom)}] $x_step]
    if {$port eq "west"} {
        set left [ord::dbu_to_microns [$core_box xMin]]
        set right [expr {$left + $width}]
    } else {
        set right [ord::dbu_to_microns [$core_box xMax]]
        set left [expr {$right - $width}]
    }
    set region [odb::dbRegion_create $block ${port}_port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $region_bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $region_top]
    set group [odb::dbGroup_create $region ${port}_port]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: %s port region x %.3f to %.3f, y %.3f to %.3f um, %d registers of %.1f um2" \
        $port $left $right $region_bottom $region_top [llength $members] $area]
}

write_stage floorplan
