set_load 10 [get_ports {ms_tready ring_out_* scan_out*}]
set_load 5 [get_ports {req_ready rsp_valid rsp_data*}]
