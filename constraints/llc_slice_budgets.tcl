# top share of the period at each slice interface, from the mean clock arrival at the slice registers
# interface, direction at the slice, share, least delay outside the slice in ps, routed crossing at SS in ps
# (margin excluded), ports; a port takes the first row that names it
set budget_margin 30
# rows with a smaller margin: the slice's response registers need the rest of the period for clock to
# output and the buffers to the pins
set row_margin {response 20}
set port_budgets {
    request_control input   0.630   50   665  {west_req_valid east_req_valid west_req_header[46] west_req_header[47] west_req_header[48] west_req_header[49] east_req_header[46] east_req_header[47] east_req_header[48] east_req_header[49]}
    request_payload input   0.800   50   852  {west_req_header* west_req_data* east_req_header* east_req_data*}
    credit          output  0.710   0    750  {west_req_credit east_req_credit}
    response        output  0.791   0    858  {rsp_valid rsp_east rsp_header* rsp_data*}
    arbiter_request output  0.800   0    852  {rsp_west_request rsp_east_request rsp_beats*}
    grant           input   0.360   0    360  {rsp_west_grant rsp_east_grant}
    reset           input   0.630   0    310  {rst_n}
    configuration   input   0.660   50   694  {cfg_insert_distant cfg_inject_*}
    status          output  0.720   0    761  {cfg_init_done cfg_error_*}
    scan_in         input   0.600   0    -    {scan_in* scan_en test_mode}
    scan_out        output  0.600   0    -    {scan_out*}
}

set top_share [dict create]
set least_delay [dict create]
set budget_ports [dict create]
set budget_direction [dict create]
foreach {interface direction share least crossing ports} $port_budgets {
    dict set top_share $interface $share
    dict set least_delay $interface $least
    dict set budget_ports $interface $ports
    dict set budget_direction $interface $direction
}
