# Global route of the placed mmu level

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# Route and map the congestion
global_route -congestion_iterations 30 -congestion_report_file $reports/4_groute_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/4_groute_setup.rpt
write_guides $build/4_groute.guide
