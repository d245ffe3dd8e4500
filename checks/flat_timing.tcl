source flow/common/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set level $::env(FLAT_LEVEL)
set results [open $::env(FLAT_RESULTS) w]

proc result {args} {
    puts $::results [join $args "\t"]
}

# libraries of one corner; the sram views are typical and serve every corner
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
if {$level eq "cluster"} {
    read_liberty views/thermal_voltage_sensor_[string tolower $corner].lib
}

# the slices are linked as hierarchy from their own netlist, never as abstracts
read_verilog $::env(SLICE_NETLIST)
if {$level eq "cluster"} {
    read_verilog $::env(TOP_NETLIST)
    link_design -hier llc_cluster
    set slices [lsort [lmap cell [get_cells u_slice_*] { get_full_name $cell }]]
} else {
    link_design -hier llc_slice
    set slices {}
}

# The port budgets in the constraints count from the register nearest the mean arrival of the built tree,
# so the tree flag must be set before they are read. The slice alone reads its parasitics first, as
# sign-off does, because that register is chosen when the constraints are read. Read after them, the
# register was chosen on unloaded nets and came out 4.3 ps from the mean at SS.
set clock_tree_built 1
if {$level eq "cluster"} {
    read_sdc constraints/llc_cluster_$mode.sdc
} else {
    read_spef $::env(SLICE_SPEF)
    read_sdc constraints/llc_slice_$mode.sdc
}
set_propagated_clock [all_clocks]

# The slice constraints that name library cells (the sram derates) hold inside every slice. The top's
# own constraints carry the same global derates and uncertainty, so nothing else is repeated.
if {$level eq "cluster"} {
    set file [open constraints/llc_slice_$mode.sdc]
    set command ""
    foreach line [split [read $file] "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        if {[regexp {^\s*set_timing_derate\s[^#]*get_lib_cells} $command]} {
            puts "slice constraint: [string trim $command]"
            eval $command
        }
        set command ""
    }
    close $file
}

# parasitics; the slice alone reads its file again, so that the output loads of its constraints are timed
if {$level eq "cluster"} {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
} else {
    read_spef $::env(SLICE_SPEF)
}

# The top's port delays count from the register nearest the mean clock arrival of the top's own registers,
# as in its layout and sign-off, where the slices are abstracts. With the slices linked, the constraints'
# helper averages their registers too, so the top's port delays are set again from its own registers.
proc midway {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

if {$level eq "cluster"} {
    set sinks {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {[string match u_slice_* $name]} continue
        if {[get_property $cell ref_name] in [concat $macro_names thermal_voltage_sensor]} continue
        if {[get_property $cell is_clock_gate]} continue
        set clock_outputs [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]
        if {1 in $clock_outputs} continue
        lappend sinks [list [midway $pin] [get_full_name $pin] $pin]
    }
    if {![llength $sinks]} {
        error "flat timing: no registers of the top on clk"
    }
    set top_mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double([llength $sinks])}]
    set ranked [lmap sink $sinks { list [expr {abs([lindex $sink 0] - $top_mean)}] {*}[lrange $sink 1 2] }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap reference_name reference_pin
    set outside [list -clock clk -reference_pin $reference_pin]

    set file [open constraints/llc_cluster_$mode.sdc]
    set command ""
    set replayed 0
    foreach line [split [read $file] "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        if {[regexp {^\s*set\s+outside\s} $command]} {
        } elseif {[regexp {^\s*set\s} $command]} {
            eval $command
        } elseif {[regexp {^\s*set_(input|output)_delay\s} $command]} {
            eval $command
            incr replayed
        }
        set command ""
    }
    close $file
    if {!$replayed} {
        error "flat timing: constraints/llc_cluster_$mode.sdc sets no port delays"
    }
}

# drivers without parasitics; those that drive nothing (spare sram bits, adder carries) are harmless
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> count]} {
        set partial $count
    }
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[catch {get_property [get_pins $name] net} net]} {
        set net ""
    }
    if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}

result session $level $mode $corner
result slices [llength $slices]
result period [get_property [get_clocks clk] period]
result unannotated [llength $unannotated] $partial {*}[lrange $unannotated 0 4]
if {$level eq "cluster"} {
    result reference [llength $sinks] $top_mean [midway $reference_pin] $reference_name $replayed
}

# whole design
foreach side {max min} {
    result wns $side [worst_slack -$side]
    result tns $side [total_negative_slack -$side]
}
set paths $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $paths
report_checks -path_delay min -format full_clock_expanded >> $paths
report_clock_skew >> $paths
report_clock_skew -hold >> $paths

# clock arrival at each register, midway between early and late; srams and clock gates are no sinks

set home [expr {$level eq "cluster" ? "top" : "llc_slice"}]
proc owner {name} {
    if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
        return $slice
    }
    return $::home
}

set registers [dict create]
set latency [dict create]
# No LEF is read, so the srams are told by their library cells.
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set group [owner $name]
    dict lappend registers $group $cell
    if {[get_property $cell ref_name] in $macro_names || [get_property $cell is_clock_gate]} continue
    dict lappend latency $group [list [midway $pin] $name]
}

# count, earliest, mean and latest arrival, then the earliest and latest register
proc summary {entries} {
    set sorted [lsort -real -index 0 $entries]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
    list [llength $entries] [lindex $sorted 0 0] $mean [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]
}

set mean_latency [dict create]
dict for {group values} $latency {
    set figures [summary $values]
    dict set mean_latency $group [lindex $figures 2]
    result latency $group {*}$figures
}
if {$level eq "cluster"} {
    set everything [concat {*}[dict values $latency]]
    result latency flat {*}[summary $everything]
    set inside [concat {*}[lmap slice $slices { dict get $latency $slice }]]
    result latency slices {*}[summary $inside]
}

# slice trees from their own clock pin: insertion measured from the first cell behind the pin
foreach slice $slices {
    set roots [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"]
    set root [lindex [lsort -real [lmap pin $roots { midway $pin }]] 0]
    result root $slice [llength $roots] $root
}

# worst hold inside each slice, register to register
set inner [expr {$level eq "cluster" ? $slices : $home}]
foreach group $inner {
    set cells [dict get $registers $group]
    set ends [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1]
    if {[llength $ends]} {
        set end [lindex $ends 0]
        result inner_hold $group [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    } else {
        result inner_hold $group none
    }
}
# The slice alone is not judged here. Its output delays count from the reference register's early
# arrival at the capture edge, with credit for the clock path shared with the launch, where sign-off takes
# the late arrival without credit, so the report gives the reference and the worst ends of both kinds.
if {$level ne "cluster"} {
    set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
    if {[lsearch -exact $outside -reference_pin] < 0 || $reference eq ""} {
        error "flat timing: the slice constraints set their port delays without a reference register"
    }
    result port_reference [get_full_name $reference] [get_property $reference arrival_min_rise] \
        [get_property $reference arrival_max_rise]
    set worst [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set kind [expr {[string first / [get_full_name [get_property $end endpoint]]] < 0 ? "output" : "inner"}]
        if {![dict exists $worst $kind] || [get_property $end slack] < [get_property [dict get $worst $kind] slack]} {
            dict set worst $kind $end
        }
    }
    foreach kind {output inner} {
        if {![dict exists $worst $kind]} {
            result worst_end $kind none
            continue
        }
        set end [dict get $worst $kind]
        result worst_end $kind [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]
    }
    close $results
    exit
}

# Crossings of the slice boundary, from the timing at the leaf pins on either side of each slice pin. The
# top share of an input is the arrival at the first cells behind the pin, less the mean clock arrival at
# that slice's registers. The top share of an output is the period less the setup uncertainty and the
# slack at the top's loads, less the arrival at the slice's driver taken the same way. Both count the
# slice's own wire to the pin in the top share.
proc leaf_pins {net direction} {
    get_pins -of_objects $net -filter "direction == $direction && is_hierarchical == 0"
}

proc timing {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc crossing {name pins direction} {
    if {![llength $pins]} {
        result crossing $name none
        return
    }
    set period [get_property [get_clocks clk] period]
    set worst_share ""
    set worst_slack ""
    set worst_hold ""
    set earliest ""
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        set slice [owner $pin_name]
        set mean [dict get $::mean_latency $slice]
        set inner [get_nets $pin_name]
        set outer [get_property $pin net]
        if {$direction eq "input"} {
            set loads [leaf_pins $inner input]
            set drivers {}
        } else {
            set loads [leaf_pins $outer input]
            set drivers [leaf_pins $inner output]
        }
        foreach edge {rise fall} {
            set launch ""
            foreach driver $drivers {
                set launch [timing $driver arrival_max_$edge]
            }
            foreach load $loads {
                set slack [timing $load slack_max_$edge]
                set hold [timing $load slack_min_$edge]
                if {$direction eq "input"} {
                    set arrival [timing $load arrival_max_$edge]
                    set share [expr {$arrival eq "" ? "" : $arrival - $mean}]
                    set early [timing $load arrival_min_$edge]
                    if {$early ne "" && ($earliest eq "" || $early - $mean < $earliest)} {
                        set earliest [expr {$early - $mean}]
                        set earliest_pin $load
                    }
                } else {
                    set share [expr {$slack eq "" || $launch eq "" ? "" :
                        $period - $::setup_uncertainty - $slack - ($launch - $mean)}]
                }
                if {$share ne "" && ($worst_share eq "" || $share > $worst_share)} {
                    set worst_share $share
                    set share_pin $load
                }
                if {$slack ne "" && ($worst_slack eq "" || $slack < $worst_slack)} {
                    set worst_slack $slack
                    set slack_pin $load
                }
                if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
                    set worst_hold $hold
                }
            }
        }
    }
    if {$worst_share eq "" || $worst_slack eq "" || ($direction eq "input" && $earliest eq "")} {
        result crossing $name untimed [llength $pins]
        return
    }
    # the earliest arrival of an input, against the least delay that the slice constraints give it; an
    # output's earliest change is judged by hold at the top's registers
    result crossing $name [llength $pins] $worst_share $worst_slack $worst_hold \
        [expr {$direction eq "input" ? $earliest : "-"}]
    set kinds [list share $share_pin slack $slack_pin]
    if {$direction eq "input"} {
        lappend kinds earliest $earliest_pin
    }
    foreach {kind pin} $kinds {
        set side [expr {$kind eq "earliest" ? "min" : "max"}]
        set end [lindex [find_timing_paths -path_delay $side -through $pin -group_path_count 1] 0]
        result crossing_path $name $kind [get_full_name [get_property $end startpoint]] \
            [get_full_name $pin] [get_full_name [get_property $end endpoint]]
    }
}

# the setup uncertainty as the constraints set it
set file [open constraints/llc_cluster_$mode.sdc]
regexp {set_clock_uncertainty\s+-setup\s+([\d.]+)} [read $file] -> setup_uncertainty
close $file

# the crossings are the rows of the slice budgets; a slice pin belongs to the first row that names it, and
# the scan rows are timed in the shift mode, the others in the functional mode
source constraints/llc_slice_budgets.tcl
set taken [dict create]
foreach {interface direction share least planned patterns} $port_budgets {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet u_slice_*/$pattern -filter "direction == $direction"] {
            set port [regsub {^u_slice_\d+/} [get_full_name $pin] {}]
            if {[dict exists $taken $port] && [dict get $taken $port] ne $interface} continue
            dict set taken $port $interface
            lappend pins $pin
        }
    }
    if {($mode eq "shift") == [string match scan_* $interface]} {
        crossing $interface [lsort -unique $pins] $direction
    }
}

# arbiter round trip, one cycle each half: slice request to the top's grant register, and that
# register through the grant pin into the slice
proc half {name args} {
    set ends [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {![llength $ends]} {
        result half $name none
        return
    }
    set end [lindex $ends 0]
    result half $name [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}
if {$mode eq "func"} {
    set grant_registers [get_cells -quiet u_*_arbiter.grant*]
    if {[llength $grant_registers]} {
        half request_to_grant -through [get_pins {u_slice_*/rsp_*_request u_slice_*/rsp_beats*}] -to $grant_registers
        half grant_to_slice -from $grant_registers -through [get_pins u_slice_*/rsp_*_grant]
    } else {
        result half request_to_grant none
        result half grant_to_slice none
    }
}

# mesh ports, with the delays of the constraints
proc port_paths {name args} {
    set late [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    set early [find_timing_paths -path_delay min {*}$args -group_path_count 1]
    if {![llength $late] || ![llength $early]} {
        result port $name none
        return
    }
    result port $name [get_property [lindex $late 0] slack] [get_property [lindex $early 0] slack]
}
set mesh_inputs [get_ports {west_req_valid west_req_header* west_req_data* west_rsp_ready
    east_req_valid east_req_header* east_req_data* east_rsp_ready}]
set mesh_outputs [get_ports {west_req_ready west_rsp_valid west_rsp_header* west_rsp_data*
    east_req_ready east_rsp_valid east_rsp_header* east_rsp_data*}]
port_paths mesh_in -from $mesh_inputs
port_paths mesh_out -to $mesh_outputs

close $results
