# Repair on the routed layout of the mmu level
#
# The repairs before routing see estimated wires. This stage extracts the
# routed wires, repairs slew, capacitance, setup and hold on them, routes
# what changed and repairs the antennas that the new wires break.

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_2_route
read_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
set block [ord::get_db_block]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_cells -left 1 -right 1

# The repair itself is the router's own routed repair, which the tools'
# hooks give as the procedure eco_repair. A plain round of OpenROAD's
# commands (repair, legalizing, wires taken off the touched nets and routed
# again) was tried in its place on layout run 41 and did not converge: its
# detailed route rose from 1,945 to 4,454 violations in its later passes.
# Without the hook the stage stops.
if {![llength [info procs eco_repair]]} {
    error "eco: the tools give no repair on routed wires (eco_repair)"
}

# Free the reset tree's nets for this repair
# Placement's repair would have cut its long wires into short pieces, so
# the tree is held from it. Routed, some of its wires go round the macro
# rows, 0.45 mm between repeaters became up to 1.3 mm of wire on layout run
# 56, and only this repair sees that. The tree's own buffers stay held: with
# them free too, in a trial on run 56's routed layout, the repair shrank
# repeaters to buf_2 and buffered the wires behind them, and the reset's
# recovery slack at sign-off fell from +2.16 to +0.072 ns.
set reset_tree [get_cells -quiet {reset_root reset_tree_*}]
if {![llength $reset_tree]} {
    error "eco: no reset tree in the layout"
}
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $reset_tree]]
eco_repair

# Report on the new wires
puts "eco: [wiring_faults] wiring faults"
time_routed_wires
report_design_area
report_cell_count 5_3_eco
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_drv.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/5_3_eco_setup.rpt
foreach corner {fast typical slow} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -digits 3 \
        > $reports/5_3_eco_hold_$corner.rpt
}
save_stage 5_3_eco
