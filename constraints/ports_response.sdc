# Response ports

set response_inputs [get_ports p*_rsp_ready]
set response_outputs [get_ports {p*_rsp_valid p*_rsp_pa[*] p*_rsp_perm[*] p*_rsp_fault p*_rsp_fault_kind[*] p*_rsp_fault_level[*]}]

set_input_delay {*}$clock_edge(clk) -min 0.0 $response_inputs
set_input_delay {*}$clock_edge(clk) -max 4.3 $response_inputs
set_output_delay {*}$clock_edge(clk) -min 0.0 $response_outputs
set_output_delay {*}$clock_edge(clk) -max 4.3 $response_outputs
