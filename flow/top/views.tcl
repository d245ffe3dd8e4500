# partition and sensor views, from the environment where given
foreach name {slice_lef slice_lib sensor_lef sensor_lib} {
    set key [string toupper $name]
    if {[info exists ::env($key)]} {
        set $name $::env($key)
    }
}
read_lef $slice_lef
read_lef $sensor_lef

# A stage that times several corners names them in view_corners and reads each corner's views, whose
# names differ from the slow ones only in the corner. other stages read the slow views alone.
if {[info exists view_corners]} {
    foreach lib [list $slice_lib $sensor_lib] {
        if {![regexp {_ss\.lib$} $lib]} {
            error "views: $lib is not named as a slow view (_ss.lib)"
        }
        foreach corner $view_corners {
            read_liberty -corner $corner [regsub {_ss\.lib$} $lib _[string tolower $corner].lib]
        }
    }
} else {
    read_liberty $slice_lib
    read_liberty $sensor_lib
}
