# Register port

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay {*}$clock_edge(reg_clk) -min 0.0 $register_inputs
set_input_delay {*}$clock_edge(reg_clk) -max 12.0 $register_inputs
set_output_delay {*}$clock_edge(reg_clk) -min 0.0 $register_outputs
set_output_delay {*}$clock_edge(reg_clk) -max 12.0 $register_outputs
