# bump grid, centred on the die, with as many columns and rows as the die holds at the pitch
proc size_bump_grid {} {
    set ::bump_columns [expr {int(floor($::die_width / $::bump_pitch_x))}]
    set ::bump_rows [expr {int(floor($::die_height / $::bump_pitch_y))}]
}

proc bump_column_x {column} {
    expr {$::die_width / 2 + $::bump_pitch_x * ($column - ($::bump_columns - 1) / 2.0)}
}

proc bump_row_y {row} {
    expr {$::die_height / 2 + $::bump_pitch_y * ($row - ($::bump_rows - 1) / 2.0)}
}

# the sensor sits on the bump column nearest its place, between the two middle rows. the bump
# above it feeds VDD_SENSOR and the one below returns VSS_SENSOR.
proc sensor_bump_column {} {
    expr {int(round(($::sensor_fraction - 0.5) * $::die_width / $::bump_pitch_x + ($::bump_columns - 1) / 2.0))}
}

proc sensor_supply_bump {} {
    list [sensor_bump_column] [expr {$::bump_rows / 2}]
}

proc sensor_return_bump {} {
    list [sensor_bump_column] [expr {$::bump_rows / 2 - 1}]
}
