# Test pins

# Hold the test pins in each signed-off mode
# In func both are low. In shift test_mode alone is held, high, so that the
# reset synchronizers pass the raw resets, as on the tester. scan_en stays
# free in shift and is timed as a port, for setup and hold, with its budget
# (scan.sdc); the clock gates' test enables and the scan flops' SCE pins are
# its loads. The flow's own mode leaves both free.
if {$sdc_mode eq "func"} {
  # Functional mode keeps scan and the reset bypass off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$sdc_mode eq "shift"} {
  # Shift mode bypasses the reset synchronizers; scan_en is timed as a port.
  set_case_analysis 1 [get_ports test_mode]
}

# Bound test_mode like the resets in the flow's own mode
# It only selects the raw resets in the reset synchronizers and is static on
# the tester, so it needs a bound on its reset tree, not a port budget.
if {$sdc_mode eq "flow"} {
  set_max_delay -ignore_clock_latency $clock_period(clk) -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}
