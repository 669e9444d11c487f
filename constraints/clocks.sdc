# Clocks

# Set the periods for the mode
# In shift the tester drives both clock ports at 40 ns.
if {$sdc_mode eq "shift"} {
  set clock_period(clk) 40.0
  set clock_period(reg_clk) 40.0
} else {
  set clock_period(clk) 9.615
  set clock_period(reg_clk) 25.0
}

create_clock -name clk -period $clock_period(clk) [get_ports clk]
create_clock -name reg_clk -period $clock_period(reg_clk) [get_ports reg_clk]

set_clock_uncertainty -setup 0.3 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}
