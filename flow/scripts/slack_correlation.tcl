source flow/top/settings.tcl
source flow/common/open_corners.tcl
set view_corners $layout_corners
source flow/top/views.tcl

read_db $::env(LAYOUT_DB)
read_flow_constraints
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(CORRELATION).spef
read_spef $::env(CORRELATION).spef

# flow slack at each endpoint that the sign-off list names
set ends [open $::env(ENDPOINTS)]
set out [open $::env(CORRELATION) w]
while {[gets $ends line] >= 0} {
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
        puts $out "$line\tmissing"
        continue
    }
    puts $out [format "%s\t%.1f" $line [get_property $pin slack_max]]
}
close $out
