# Scan ports

# Sort the scan ports by the clock of their chain
# Each chain stays inside one clock domain, so a port takes the clock of the
# registers that it reaches. Before the chains are stitched every port is
# left on clk.
set reg_clk_registers {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set reg_clk_registers [get_full_name $cell] 1
}
set scan_inputs(clk) {}
set scan_inputs(reg_clk) {}
foreach port [get_ports {scan_in[*]}] {
  set clock clk
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    if {[dict exists $reg_clk_registers [get_full_name $cell]]} {
      set clock reg_clk
    }
  }
  lappend scan_inputs($clock) $port
}
set scan_outputs(clk) {}
set scan_outputs(reg_clk) {}
foreach port [get_ports {scan_out[*]}] {
  set clock clk
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    if {[dict exists $reg_clk_registers [get_full_name $cell]]} {
      set clock reg_clk
    }
  }
  lappend scan_outputs($clock) $port
}

# Give the scan ports a quarter of their clock's cycle
# In shift that is the 10 ns budget. In the functional modes the chains carry
# nothing, and the same share keeps their paths from binding.
foreach clock {clk reg_clk} {
  set budget [expr {$clock_period($clock) / 4}]
  if {[llength $scan_inputs($clock)]} {
    set_input_delay {*}$clock_edge($clock) -min 0.0 $scan_inputs($clock)
    set_input_delay {*}$clock_edge($clock) -max $budget $scan_inputs($clock)
  }
  if {[llength $scan_outputs($clock)]} {
    set_output_delay {*}$clock_edge($clock) -min 0.0 $scan_outputs($clock)
    set_output_delay {*}$clock_edge($clock) -max $budget $scan_outputs($clock)
  }
}

# Time scan_en against each clock whose registers it reaches
# It switches between shift and capture in every pattern, so shift and the
# flow's own mode time it for setup and hold against the mean arrival of
# each clock, with a quarter of that clock's cycle; func holds it at 0 by
# case analysis. Against the other clock each register sees it as a
# crossing, which the crossings' bound covers in the signed-off modes. In
# the flow's own mode, with the functional clocks, that bound would count
# the clk tree's latency into the reg_clk registers' paths, so there each
# register is timed against its own clock alone.
foreach clock {clk reg_clk} {
  set budget [expr {$clock_period($clock) / 4}]
  set_input_delay {*}$clock_edge($clock) -min 0.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$clock_edge($clock) -max $budget -add_delay [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
