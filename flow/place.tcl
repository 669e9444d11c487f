# Placement of the mmu level

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
open_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# Put every cell that stands in a region but belongs to no group into that
# region's group. Repair buffers join no group, and the legalizer would else
# move them out of the region, hundreds of microns from their loads.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "place: $joined cells joined the group of the region they stand in"
}

# Keep tie cells off their neighbours' poly
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffer the ports, so that every pin that switches has a driver of the library
buffer_ports -inputs -outputs

# Place once for the chains
# Timing-driven placement may not change the netlist here. With the clock
# missed by far its own repair added a buffer for every synthesized cell,
# and repair_design below adds what the limits need.
global_placement -timing_driven -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

# Stitch the scan chains by place, then join the new output buffers to the supplies
scan_stitch
global_connect

# Repair slew, load and fanout, including the scan_en tree
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner, then hold at the fast one
estimate_parasitics -placement
report_design_area
report_cell_count 3_place
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

# Report the arbiter's one-cycle loop
set arbiter_cells [get_cells -quiet $arbiter_pattern]
set arbiter_registers {}
foreach cell [all_registers -cells] {
    if {[string match $arbiter_pattern [get_full_name $cell]]} {
        lappend arbiter_registers $cell
    }
}
puts "place: [llength $arbiter_registers] arbiter registers"
if {[llength $arbiter_registers]} {
    report_checks -path_delay max -corner slow -from $arbiter_registers -to $arbiter_registers \
        -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/3_place_arbiter.rpt
    report_checks -path_delay max -corner slow -to $arbiter_registers -group_path_count 5 -digits 3 \
        >> $reports/3_place_arbiter.rpt
}

save_stage 3_place
