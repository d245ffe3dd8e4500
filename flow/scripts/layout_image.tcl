source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros over the M4 pins, without the supply straps
set hidden {Layers/M5 Layers/M6 Layers/M7 Layers/V4 Layers/V5 Layers/V6 Nets/Power Nets/Ground Misc/Instances/names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.1 {*}$options $::env(LAYOUT_IMAGE)
