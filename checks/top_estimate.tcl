source flow/common/platform.tcl

foreach lib [concat [cell_libs SS] $macro_libs [list $::env(SLICE_LIB) $::env(SENSOR_LIB)]] {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
source $rc_script
estimate_parasitics -global_routing -spef_file $::env(SPEF)

# taps, fillers and decaps have no function and no timing view
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
