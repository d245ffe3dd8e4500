source flow/common/platform.tcl

read_lef $tech_lef
# partitions and other macros of the level, as a list in LAYOUT_LEFS
set extra_lefs {}
if {[info exists ::env(LAYOUT_LEFS)]} {
    set extra_lefs $::env(LAYOUT_LEFS)
}
foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros over the M4 pins, without the supply straps
set hidden {Layers/M5 Layers/M6 Layers/M7 Layers/V4 Layers/V5 Layers/V6 Nets/Power Nets/Ground Misc/Instances/names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
# microns a pixel
set resolution 0.1
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(LAYOUT_IMAGE)
