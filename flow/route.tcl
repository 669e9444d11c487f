# Detailed route of the mmu level

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_1_groute
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# Refuse a congested global route
# A detailed route of an overflowing design runs for hours and ends dirty.
# Give FLOW_ROUTE_CONGESTED=1 to route it all the same.
set figures [open $reports/5_1_groute_overflow.txt]
set overflow [dict get [read $figures] overflow_pct]
close $figures
if {$overflow > 0 && $env(FLOW_ROUTE_CONGESTED) ne "1"} {
    error "route: global route overflows, so detailed routing is left out"
}

# Route on met1 to met4
read_guides $build/5_1_groute.guide
set_placement_padding -masters $padded_cells -left 1 -right 1
# A time limit, when given, ends a dirty first pass with its violations left.
set limit {}
if {$env(FLOW_ROUTE_TIME_LIMIT) ne ""} {
    set limit [list -droute_time_limit $env(FLOW_ROUTE_TIME_LIMIT)]
}
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1 {*}$limit

# Report
check_antennas -report_file $reports/5_2_route_antennas.rpt
puts "route: [wiring_faults] wiring faults"
save_stage 5_2_route
