# Request ports

set request_inputs [get_ports {p*_req_valid p*_req_ipa[*] p*_req_partition[*] p*_req_stream[*] p*_req_write}]
set request_outputs [get_ports p*_req_ready]

set_input_delay {*}$clock_edge(clk) -min 0.0 $request_inputs
set_input_delay {*}$clock_edge(clk) -max 4.3 $request_inputs
set_output_delay {*}$clock_edge(clk) -min 0.0 $request_outputs
set_output_delay {*}$clock_edge(clk) -max 4.3 $request_outputs
