# top share of the period at each slice interface, from the mean clock arrival at the slice registers
# interface, direction at the slice, share, planned top crossing at SS in ps (margin excluded), ports
set budget_margin 30
set port_budgets {
    request         input   0.600   390  {west_req_valid west_req_header* west_req_data* east_req_valid east_req_header* east_req_data*}
    credit          output  0.600   310  {west_req_credit east_req_credit}
    response        output  0.600   610  {rsp_valid rsp_east rsp_header* rsp_data*}
    arbiter_request output  0.600   320  {rsp_west_request rsp_east_request rsp_beats*}
    grant           input   0.300   230  {rsp_west_grant rsp_east_grant}
    configuration   input   0.600   270  {rst_n cfg_insert_distant cfg_inject_*}
    status          output  0.600   260  {cfg_init_done cfg_error_*}
    scan_in         input   0.600   -    {scan_in* scan_en test_mode}
    scan_out        output  0.600   -    {scan_out*}
}

set top_share [dict create]
set budget_ports [dict create]
foreach {interface direction share crossing ports} $port_budgets {
    dict set top_share $interface $share
    dict set budget_ports $interface $ports
}
