# the ASAP7 scan flops have QN only, like the flops that they replace, so no logic changes.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx\d_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set plain [[$inst getMaster] getName]
    regsub {^DFF([HL])QN} $plain {SDF\1} scan_name
    set twin [$db findMaster $scan_name]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin $scan_name for $plain"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"
