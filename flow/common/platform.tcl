set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# cell flavors, regular threshold first
set flavors {R L}
set flavor_names {R RVT L LVT SL SLVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $flavors { file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef }]

proc cell_libs {corner} {
    global lib_dir flavors flavor_names
    set libs {}
    foreach flavor $flavors {
        set vt [dict get $flavor_names $flavor]
        lappend libs \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}

# srams of the slice, typical views only
set macro_names {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_lefs [lmap name $macro_names { file join $lef_dir $name.lef }]
set macro_libs [lmap name $macro_names { file join $lib_dir $name.lib }]

# cells kept out of the netlist
# flops without a scan twin are barred, because every register is swapped for a scan flop after the floorplan.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFLQx4*
    DFFASRHQN*
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
