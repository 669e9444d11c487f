# Driver swaps of layout run 72

# The closing stage sourced these lines after its routed repair at commit
# 8910d03, on layout run 72 alone, whose cell names they hold. No stage
# sources them now: the closing stage finds the drivers to swap itself.

# Swap the drivers of nets that sign-off reads over the slew limit
# The routed repair aims eco_slew_margin under each slew limit on this
# flow's extraction, and takes back a round whose route leaves violations.
# On layout run 69 its last rounds were taken back so, and a pin that it
# left 0.017 ns over its target here broke the limit at sign-off: the load
# of a 690 um net from an inv_12 to an xor2_2 in pipe A, at 0.655 ns in
# this extraction and 0.782 ns in sign-off's, against 0.75 ns. This
# extraction read the net's wire at 0.357 pF and sign-off's at 0.407 pF,
# the widest gap over the pins above 0.55 ns (sign-off's slew 1.20 times
# this one's; the next 1.13). The design repair at the same margins, run
# once more here with every new and resized cell placed and its nets
# routed again, took that pin to 0.22 ns but left others over the limit
# at up to 1.05 ns (layout run 71). Each driver named here is swapped to a
# stronger cell of its family instead: it keeps its nets, is placed again
# with every other cell held, and the nets on its pins are routed again.
# A name that the layout lacks, or a cell of another kind, stops the stage.
# Each entry: name, cell in the layout, new cell.
set driver_swaps {
    rebuffer235061 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
}
proc swap_drivers {swaps limit} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set moved {}
    set touched {}
    foreach {name from to} $swaps {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "close: no cell $name in the layout to swap"
        }
        set master [[$inst getMaster] getName]
        if {$master ne $from} {
            error "close: $name is a $master, not a $from"
        }
        set stronger [[ord::get_db] findMaster $to]
        if {$stronger eq "NULL"} {
            error "close: no cell $to in the library"
        }
        $inst swapMaster $stronger
        lappend moved $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched [$net getName]
            }
        }
        puts "close: $name swapped from $from to $to"
    }
    if {[llength $moved]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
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
        foreach name [lsort -unique $touched] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental -congestion_report_file $::reports/5_5_close_congestion.rpt
    if {[llength $moved]} {
        detailed_route -output_drc $::reports/5_5_close_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
            -verbose 1 {*}$limit
    }
    puts "close: [llength $moved] drivers swapped, [llength [lsort -unique $touched]] nets routed again"
}
swap_drivers $driver_swaps $limit
