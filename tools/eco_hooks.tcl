# The router's own commands for a functional ECO revision
#
# The ECO build names this file in place of tools/hooks.tcl. It takes every
# procedure of that file and gives the repair on routed wires the ECO's own
# settings (flow/eco_settings.tcl): a revision repairs only what its patch
# broke, and each buffer that the repair adds, with the cells that it
# moves, counts against the revision's disturbance goal.

source [file join [file dirname [info script]] hooks.tcl]
source [file join [file dirname [info script]] .. flow eco_settings.tcl]

# The same routed-repair command as the base's, with the ECO margins, a few
# rounds and no reroute of late nets on faster layers. A revision that asks
# for them (FLOW_ECO_MORE_ROUNDS) also gets the command's extra rounds,
# which take the last pins over the slew limit a few at a time.
proc eco_repair {} {
    set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
    if {$::env(FLOW_ROUTE_TIME_LIMIT) ne ""} {
        lappend route_args -droute_time_limit $::env(FLOW_ROUTE_TIME_LIMIT)
    }
    set more {}
    if {[info exists ::env(FLOW_ECO_MORE_ROUNDS)] && $::env(FLOW_ECO_MORE_ROUNDS) eq "1"} {
        lappend more -more_rounds
    }
    repair_routed_timing -rounds $::eco_patch_rounds {*}$more -skip_layers \
        -setup_margin $::eco_patch_setup_margin -hold_margin $::eco_patch_hold_margin \
        -extract_args [list -ext_model_file $::env(FLOW_RCX_RULES)] \
        -design_args [list -slew_margin $::eco_patch_slew_margin -cap_margin $::eco_patch_cap_margin] \
        -repair_args [list -skip_last_gasp] \
        -route_args $route_args
}
