# Antenna repair of the mmu level by buffers at the gates
#
# A long met4 run into a small gate breaks the side-area ratio, and the
# ratio that a diode allows in sky130 grows too little to cure it. A buffer
# with a large input right at the gate cuts the run off the small gate: the
# run then ends on the buffer's input, whose gate area is several times
# larger, and the buffer drives the short wire to the gate. The pins come
# from OpenROAD's check of the repaired layout on sign-off's views
# (flow/antenna_check.tcl): the router's own check reads the kit's cell LEF,
# whose diode counts as gate area, and misses them. The changed nets are
# routed again, and the routed repair then mends the timing that the
# buffers cost.

source [file join [file dirname [info script]] setup.tcl]

# Run after the routed repair, and again after the closing stage, whose
# own routed repair can break a ratio anew (layout run 57: one met4 run)
set from [expr {[info exists env(FLOW_ANTENNA_FROM)] ? $env(FLOW_ANTENNA_FROM) : "5_3_eco"}]
set to [expr {[info exists env(FLOW_ANTENNA_TO)] ? $env(FLOW_ANTENNA_TO) : "5_4_antenna"}]
open_stage $from
read_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
set block [ord::get_db_block]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_cells -left 1 -right 1

# Read the pins over a ratio from the check's report
# Each violation follows its net's and pin's lines; a pin is listed once.
set pins {}
set report [open $build/reports/${from}_antenna_check.rpt]
set net ""
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
        if {$pin eq ""} {
            error "antenna: a violation without its pin in the report: $line"
        }
        # A diode's own pin is cured with the gates of its net
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $diode_cell} continue
        dict set pins $pin $net
    }
}
close $report
puts "antenna: [dict size $pins] pins over an antenna ratio"

if {[dict size $pins]} {
    if {![llength [info procs eco_repair]]} {
        error "antenna: the tools give no repair on routed wires (eco_repair)"
    }
    # Put a buffer at each pin, on the pin's place, and lock the rest
    global_route -start_incremental
    set touched {}
    set new_buffers {}
    set index 0
    dict for {name net} $pins {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "antenna: no pin $name in the layout"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend touched [[$iterm getNet] getName]
        insert_buffer -buffer_cell $antenna_buffer_cell -load_pins [get_pins $name] \
            -buffer_name antenna_buffer_$index -net_name antenna_buffer_${index}_net
        # The new buffer drives the pin now, whatever name the tool gave it
        set net [$iterm getNet]
        set buffer [[$net getFirstOutput] getInst]
        if {[[$buffer getMaster] getName] ne $antenna_buffer_cell} {
            error "antenna: no buffer came in front of $name"
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        dict set new_buffers [$buffer getName] 1
        lappend touched [$net getName]
        incr index
    }
    # Taps stand LOCKED already and must stay so, so only the cells locked
    # here are freed again.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_buffers [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    join_regions
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Route the cut nets and the new ones again
    foreach name [lsort -unique $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt
    set limit {}
    if {$env(FLOW_ROUTE_TIME_LIMIT) ne ""} {
        set limit [list -droute_time_limit $env(FLOW_ROUTE_TIME_LIMIT)]
    }
    detailed_route -output_drc $reports/${to}_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1 {*}$limit

    # Mend the timing that the buffers cost
    eco_repair
}

# Report
puts "antenna: [wiring_faults] wiring faults"
time_routed_wires
report_design_area
report_cell_count $to
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage $to
