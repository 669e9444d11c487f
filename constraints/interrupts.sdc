# Fault interrupts

set_output_delay {*}$clock_edge(clk) -min 0.0 [get_ports {irq[*]}]
set_output_delay {*}$clock_edge(clk) -max 4.8 [get_ports {irq[*]}]
