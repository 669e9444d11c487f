# Clock tree of the mmu level

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Keep tie cells off their neighbours' poly
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Find the root's place at the die centre
# A macro and its halo may cover the centre, so the root then moves straight
# up or down to the nearer edge of that halo.
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set root_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
    if {$root_x > $x0 && $root_x < $x1 && $root_y > $y0 && $root_y < $y1} {
        set root_y [expr {$root_y - $y0 < $y1 - $root_y ? $y0 - $row_height : $y1 + $row_height}]
    }
}
puts [format "cts: clock root at (%.1f, %.1f) um" $root_x $root_y]

# Put the root buffer behind the clk pin
# Every sink of clk, gated or not, then hangs below the root, and the wire
# from the north pin down to the root is buffered as the trunk.
set root [insert_buffer -buffer_cell $clock_root_cell -net [get_nets clk] -location [list $root_x $root_y] \
    -buffer_name clock_root -net_name clock_root]
$root setPlacementStatus FIRM

# Build the tree
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_buffers -max_skew $clock_max_skew \
    -distance_between_buffers $clock_buffer_distance
$root setPlacementStatus PLACED

# Read the constraints again with the tree built
# The port budgets then count from the clock's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

# Keep the scan_en buffer tree as repair_design built it
set scan_tree {}
set nets [list [get_nets scan_en]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match *buf* [get_property [get_lib_cells -of_objects $cell] name]]} {
                lappend scan_tree $cell
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    set nets $next
}
set_dont_touch $scan_tree
puts "cts: [llength $scan_tree] scan_en buffers kept"

# Repair setup at the slow corner, then hold at both
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_cell_count 4_cts
report_clock_latency -clock clk -digits 3
report_clock_skew -clock clk -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay max -corner slow -from [all_registers] -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $reports/4_cts_setup_registers.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $reports/4_cts_hold.rpt
save_stage 4_cts
