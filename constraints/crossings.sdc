# Clock-domain crossings and resets

# Bound the paths between clk and reg_clk by one clk period, without hold
# The clocks are asynchronous. The register request and acknowledge cross
# through two-flop synchronizers, and the address, write data and read data
# are held until the synchronized handshake is seen, which takes at least one
# period of the receiving clock. A hold check between unrelated edges means
# nothing.
set_max_delay -ignore_clock_latency $clock_period(clk) -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clock_period(clk) -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound the asynchronous resets by one clk period, without hold
# Both assert asynchronously and release through the two-flop reset
# synchronizers, or straight from the tester in test mode.
set_max_delay -ignore_clock_latency $clock_period(clk) -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
