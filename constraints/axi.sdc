# AXI4 read master

set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]

set_input_delay {*}$clock_edge(clk) -min 0.0 $axi_inputs
set_input_delay {*}$clock_edge(clk) -max 5.0 $axi_inputs
set_output_delay {*}$clock_edge(clk) -min 0.0 $axi_outputs
set_output_delay {*}$clock_edge(clk) -max 5.0 $axi_outputs
