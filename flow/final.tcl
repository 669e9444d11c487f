# Fill and final views of the mmu level

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_6_antenna
set reports $build/reports

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check supplies and routing
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $reports/6_final_drc.rpt

# Write the DEF and the netlist for sign-off, the netlist without fill
# They are written ahead of extraction, which drops the router's patches.
write_def $build/6_final.def
write_db $build/6_final.odb
write_verilog -remove_cells $fill_cells $build/6_final.v

# Report timing on the routed wires
time_routed_wires
report_design_area
report_cell_count 6_final
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/6_final_hold.rpt
