# Placement of the mmu level

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
open_stage 2_floorplan
read_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# Keep tie cells and and2_0 off their neighbours' poly
set_placement_padding -masters $padded_cells -left 1 -right 1

# Buffer the ports, so that every pin that switches has a driver of the library
buffer_ports -inputs -outputs

# Place once for the chains
# Timing-driven placement may not change the netlist here. With the clock
# missed by far its own repair added a buffer for every synthesized cell,
# and repair_design below adds what the limits need.
global_placement -timing_driven -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

# Free the read capture registers that the floorplan held at the macros
# From here on repair may size them, and the legalizer must then be able to
# move them by a site or two.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "place: $freed read capture registers freed"

# Stitch the scan chains by place, then join the new output buffers to the supplies
scan_stitch
global_connect

# Put spare cells beside the arbiter and the fault queues
source [file join [file dirname [info script]] spares.tcl]

# Move each input port's buffer to its pin
# The placer pulls a port buffer towards its loads, and the wire from the pin
# to the buffer's input then runs far on met4 with nothing but a gate on it,
# over the antenna ratio. Beside the pin, the buffer drives that wire instead.
proc buffers_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {![string match *buf* [$master getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
    }
    puts "place: $moved input buffers moved to their pins"
}
buffers_to_pins

# Give each constant load a tie cell of its own, beside it
# Repair otherwise merges tie cells: on layout run 64 one conb_1 drove 13
# output port buffers and 20 register inputs across the die over 5 mm of
# wire, at 4.3 ns of slew at ss. With a separation above 0, later repair
# keeps them apart. The spares keep their own tie cells.
foreach port {LO HI} {
    repair_tie_fanout -separation $tie_separation $tie_cell/$port
}

# Build the reset tree
# The synchronized reset reaches every register with an asynchronous reset
# or set, across the whole die. Repair chained 28 buffers in series for it,
# so it gets a tree of quarters from the middle of its loads instead. The
# tree's cells and nets are kept out of later repair, which prices long
# signal wires as met1 and would cut every branch into short pieces.
source [file join [file dirname [info script]] tree.tcl]
set block [ord::get_db_block]
set reset_pins {}
foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict incr reset_pins [[$iterm getNet] getName]
        }
    }
}
set reset_net [lindex [lsort -integer -stride 2 -index 1 -decreasing $reset_pins] 0]
set reset_net [$block findNet $reset_net]
set loads {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [sink_place $iterm]
    }
}
set root_net [tree_buffer $reset_buffer_cell reset_root {*}[centroid $loads] $reset_net]
hang_sinks $loads $root_net
set tree [dict create cell $reset_buffer_cell levels $reset_tree_levels type SIGNAL \
    leaf_span $reset_leaf_span cluster_span $reset_cluster_span]
grow $root_net $loads {} 0 reset_tree {*}[centroid $loads]

# Put repeaters on the tree's long wires
# A tree net that runs further than reset_repeat_span from its driver to the
# middle of its loads gets buffers spaced along the way. The tree's nets are
# routed on any layer, and on met1 or met2 a wire of 800 um or more gave
# slews of over 1.5 ns at ss.
proc repeat_long {net name} {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sink_place $iterm]
        }
    }
    lassign [centroid $loads] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
    set count [expr {int($distance / $::reset_repeat_span)}]
    if {$count == 0} {
        return 0
    }
    set tail $net
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {$index / double($count + 1)}]
        set tail [tree_buffer $::reset_buffer_cell ${name}_repeat_$index \
            [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] $tail]
    }
    hang_sinks $loads $tail
    return $count
}
set repeaters [repeat_long $reset_net reset_tree_feed]
foreach inst [get_cells {reset_root reset_tree_*}] {
    set name [get_full_name $inst]
    incr repeaters [repeat_long [[[$block findInst $name] findITerm X] getNet] $name]
}
puts "place: $repeaters repeaters on the reset tree's long wires"
global_connect
set reset_tree [get_cells {reset_root reset_tree_*}]
set_dont_touch $reset_tree
set_dont_touch [get_nets -of_objects [get_pins -of_objects $reset_tree]]
puts "place: reset net [$reset_net getName] reaches [llength $loads] pins through [llength $reset_tree] buffers"

# Repair slew, load and fanout, including the scan_en tree
estimate_parasitics -placement
repair_design
join_regions
detailed_placement

# Repair setup on the placement, held to the arbiter's reserve
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_regions
detailed_placement

# Repair what sizing and legalizing left over the limits
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
improve_placement
check_placement -verbose

# Report the arbiter's loop against its reserve
estimate_parasitics -placement
report_checks -path_delay max -corner slow -from $arbiter_loop -to $arbiter_loop \
    -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/3_place_arbiter.rpt

# Report timing at the slow corner against the constraints alone, then hold at the fast one
unset_path_exceptions -setup -from $arbiter_loop -to $arbiter_loop
report_design_area
report_cell_count 3_place
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set loop_path [find_timing_paths -path_delay max -from $arbiter_loop -to $arbiter_loop -sort_by_slack]
puts [format "place: arbiter loop slack %.3f ns" [get_property $loop_path slack]]
report_checks -path_delay max -corner slow -from $arbiter_loop -to $arbiter_loop \
    -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/3_place_arbiter.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

save_stage 3_place
