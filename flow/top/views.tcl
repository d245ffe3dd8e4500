# partition and sensor views, from the environment where given
foreach name {slice_lef slice_lib sensor_lef sensor_lib} {
    set key [string toupper $name]
    if {[info exists ::env($key)]} {
        set $name $::env($key)
    }
}
read_lef $slice_lef
read_lef $sensor_lef
read_liberty $slice_lib
read_liberty $sensor_lib
