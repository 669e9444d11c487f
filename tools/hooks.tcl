# The router's own commands for the layout stages
#
# flow/setup.tcl sources this file, when the make include names it, after
# its own plain versions of these procedures, which use OpenROAD's commands
# alone. The versions here use commands and options of the router's own.

# Estimate wires on placement from the extraction rules
# The router's estimate then foretells its extraction. From the layout
# platform's layer values it priced the clock tree's trunks at 0.167 fF/um,
# against 0.215 fF/um in OpenROAD and about 0.26 fF/um in sign-off's
# extraction of the routed tree, and set_wire_rc -clock does not reach it.
proc estimate_by_rules {} {
    set_extraction_rules_file -flow $::env(FLOW_RCX_RULES)
}

# Extract the routed wires and hand them to the timer
proc time_routed_wires {} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
}

# Count opens, shorts and dangling wires of the routed layout
proc wiring_faults {} {
    check_wiring
}

# Repair on the routed layout by the router's routed-repair command
# It repairs slew, capacitance, setup and hold on extracted wires, routes and
# extracts each round again, repairs the antennas of the new wires and takes
# back a round that loses. The clock tree changes of the last setup steps
# are left out, since the tree is balanced by the flow's own script. The
# extra rounds (-more_rounds) take the pins that a round of slew repair
# leaves a few at a time: six rounds alone left 43 pins over the slew
# limit on layout run 56, and 32 rounds left 3 on the same routed layout.
proc eco_repair {} {
    set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
    if {$::env(FLOW_ROUTE_TIME_LIMIT) ne ""} {
        lappend route_args -droute_time_limit $::env(FLOW_ROUTE_TIME_LIMIT)
    }
    repair_routed_timing -rounds $::eco_rounds -more_rounds -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
        -extract_args [list -ext_model_file $::env(FLOW_RCX_RULES)] \
        -design_args [list -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin] \
        -repair_args [list -skip_last_gasp] \
        -route_args $route_args
}
