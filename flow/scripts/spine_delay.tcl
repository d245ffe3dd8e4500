source flow/top/settings.tcl
set layout_corners SS
set view_corners SS
source flow/common/open_corners.tcl
source flow/top/views.tcl

read_db $::env(LAYOUT_DB)
read_flow_constraints
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(LAYOUT_SPEF)

set block [ord::get_db_block]
proc pin_location {name} {
    set parts [split $name /]
    set inst_name [join [lrange $parts 0 end-1] /]
    set term_name [lindex $parts end]
    foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $term_name]
            if {$iterm ne "NULL"} {
                set box [$iterm getBBox]
                return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            return [$inst getLocation]
        }
    }
    error "spine_delay: no instance $inst_name"
}

# repeater runs on the worst path to every endpoint of a crossing
set out [open $::env(SPINE_DELAY) w]
puts $out "crossing\tendpoint\truns\tlength_um\tdelay_ps\tbuffers"
set slices [get_cells -filter "ref_name == $slice_master"]
set crossings [dict create \
    request [list -from [get_cells {u_*_ingress.bus_*}] -to [get_pins -of_objects $slices -filter "direction == input"]] \
    response [list -from [get_pins -of_objects $slices -filter "direction == output"] -to [get_cells {u_*_egress.*}]] \
    grant [list -from [get_cells {u_*_arbiter.grant*}] -to [get_pins -of_objects $slices -filter "direction == input"]] \
    credit [list -from [get_pins -of_objects $slices -filter "name =~ *credit*"] -to [get_cells {u_*_ingress.*}]]]
dict for {crossing selection} $crossings {
    sta::redirect_string_begin
    report_checks {*}$selection -scene SS -path_delay max -group_path_count 400 -endpoint_path_count 1 \
        -format full -fields {} -digits 1
    set text [sta::redirect_string_end]
    set stages {}
    foreach line [split $text \n] {
        if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            lappend stages [list $pin $cell $time]
        } elseif {[regexp {data arrival time} $line] && [llength $stages] > 0} {
            set length 0
            set delay 0
            set runs 0
            set buffers 0
            set run_start {}
            set previous {}
            foreach stage [concat $stages [list {end none 0}]] {
                lassign $stage pin cell time
                if {[regexp {^(BUF|INV|HB)} $cell]} {
                    if {$run_start eq {} && $previous ne {}} {
                        set run_start $previous
                    }
                    incr buffers
                    set run_end $stage
                } elseif {$run_start ne {}} {
                    lassign [pin_location [lindex $run_start 0]] x0 y0
                    lassign [pin_location [lindex $run_end 0]] x1 y1
                    set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
                    set delay [expr {$delay + [lindex $run_end 2] - [lindex $run_start 2]}]
                    incr runs
                    set run_start {}
                }
                set previous $stage
            }
            puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%d" $crossing [lindex $stages end 0] $runs $length $delay $buffers]
            set stages {}
        } elseif {[regexp {^Startpoint} $line]} {
            set stages {}
        }
    }
}
close $out
