# Global route of the mmu level

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_cts
read_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Keep tie cells and and2_0 off their neighbours' poly
set_placement_padding -masters $padded_cells -left 1 -right 1

# Route and map the congestion
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_groute_congestion.rpt -allow_congestion

# Balance the clock tree again on the global routes
# The tree's trunks on met3 and met4 go round the macros, which the placement
# estimate cannot see: on layout run 51 the branches whose trunks crossed a
# macro row ended up to 0.7 ns later routed than estimated, against 0 to
# 0.2 ns for the rest. Each branch is timed here by the latest register
# behind it, the target is the latest branch with its delay cells taken out,
# and a branch that ends more than a step late loses delay cells, the
# largest first, while one that ends more than a step early gets more.
# Each round routes the whole design again: an incremental route of the
# nets that the new and removed delay cells and their legalizing touched
# left congestion that it could not mend.
source [file join [file dirname [info script]] balance.tcl]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    if {![balance_branches $round]} break
    global_connect
    join_regions
    detailed_placement
    global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_groute_congestion.rpt -allow_congestion
}
estimate_parasitics -global_routing
global_route -start_incremental

# Repair setup and hold on the global routes, then route the changed nets
# again. Slew and load wait for the routed wires: a repair of them here
# (layout run 43) put buffers into the channel mouths, and the incremental
# route overflowed.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_groute_congestion.rpt

# Repair antennas on the SRAM inputs and long nets
# The SRAM LEFs carry a gate area on every input, so the nets into the macros
# are judged too.
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/5_1_groute_antennas.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
report_design_area
report_cell_count 5_1_groute
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/5_1_groute_setup.rpt
report_checks -path_delay max -corner slow -from [all_registers] -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $reports/5_1_groute_setup_registers.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/5_1_groute_hold.rpt
write_guides $build/5_1_groute.guide
save_stage 5_1_groute
