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

# Time scan_en from the ideal clk edge, for setup only, in the flow's own mode
# It reaches registers of both clocks. Counted from the tree's mean arrival,
# its delay would carry that latency into the bound on the crossing into
# reg_clk. From the ideal edge it would fail hold by the whole latency and be
# padded with delay cells, and it is static on the tester in any case. The
# signed-off modes hold it by case analysis.
if {$sdc_mode eq "flow"} {
  set_input_delay -clock clk -max [expr {$clock_period(clk) / 4}] [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
} else {
  lappend scan_inputs(clk) [get_ports scan_en]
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
