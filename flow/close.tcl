# Closing changes on the routed layout of the mmu level

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_4_antenna
read_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
set block [ord::get_db_block]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_cells -left 1 -right 1
source [file join [file dirname [info script]] balance.tcl]
set balance_routed 1

set limit {}
if {$env(FLOW_ROUTE_TIME_LIMIT) ne ""} {
    set limit [list -droute_time_limit $env(FLOW_ROUTE_TIME_LIMIT)]
}

# Put a repeater on the clock tree's long wires
# A clock gate group's driver stands beside its tree node and drives one
# wire to the middle of its gates (flow/tree.tcl). On layout run 65 one such
# wire ran 1.9 mm from the west half's node to four register file gates in
# the north band, at 0.671 ns of slew at ss in this stage's extraction and
# 0.754 ns in sign-off's, against 0.75 ns, while a net at 0.673 ns here
# stayed under the limit at sign-off. A net of the tree whose loads see more
# than clock_repeat_slew here gets a clock buffer halfway from its driver to
# the middle of its loads, placed with every other cell held, and its wires
# are routed again. At 0.65 ns, sign-off's ratio of run 65 gives 0.727 ns.
# A repeater adds a stage to a branch that may be the latest: on layout
# run 67, at 0.60 ns, six repeaters took the latest branch from 3.876 to
# 4.078 ns, two of them on nets at 0.648 and 0.647 ns. The balance rounds
# below then even out the branch.
source [file join [file dirname [info script]] tree.tcl]
set clock_repeat_slew 0.65
proc repeat_clock_wires {} {
    set block [ord::get_db_block]
    set repeated {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend sinks [sink_place $iterm]
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} {
                error "close: no pin [$iterm getName] in the timing graph"
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= $::clock_repeat_slew} continue
        lassign [$driver getAvgXY] found x0 y0
        if {!$found} {
            lassign [[$driver getInst] getLocation] x0 y0
        }
        lassign [centroid $sinks] x1 y1
        set name clock_repeat_[llength $repeated]
        set output [tree_buffer $::clock_buffer_cell $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $net CLOCK]
        hang_sinks $sinks $output
        lappend repeated [list $name [$net getName] [format %.3f $worst] [llength $sinks]]
    }
    return $repeated
}
time_routed_wires

# Take the balance's target and the delay cells' figures from the routed tree
# On layout run 67 the first round padded 379 branches up to a repeated
# branch. The target is the latest branch without its delay cells, read
# before the repeaters, so that a repeated branch stays late alone. The
# delay cells in front of the branches also measured more than the list's
# figures (clkbuf_2 0.35 against 0.19 ns), and the rounds overshot the
# target by up to 0.25 ns, so each kind of cell is priced by its mean delay
# in the tree.
set floors {}
set measured {}
foreach inst [clock_branches] {
    set padding [branch_padding $inst]
    set total 0.0
    foreach item $padding {
        lassign $item cell delay
        dict lappend measured [[$cell getMaster] getName] $delay
        set total [expr {$total + $delay}]
    }
    lappend floors [expr {[branch_end $inst] - $total}]
}
set balance_target [tcl::mathfunc::max {*}$floors]
set prices {}
foreach {cell delay} $clock_delay_cells {
    if {[dict exists $measured $cell]} {
        set values [dict get $measured $cell]
        set delay [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    lappend prices $cell $delay
}
set clock_delay_cells $prices
puts [format "close: target %.3f ns, delay cells priced at %s" $balance_target $clock_delay_cells]

global_route -start_incremental
set repeated [repeat_clock_wires]
foreach item $repeated {
    puts "close: repeater [lindex $item 0] on [lindex $item 1], [lindex $item 3] loads at [lindex $item 2] ns"
}
if {[llength $repeated]} {
    set repeaters [lmap item $repeated { $block findInst [lindex $item 0] }]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters $inst] < 0} {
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
    foreach item $repeated {
        set net [$block findNet [lindex $item 1]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/5_5_close_congestion.rpt
if {[llength $repeated]} {
    detailed_route -output_drc $reports/5_5_close_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1 {*}$limit
}
puts "close: [llength $repeated] repeaters on the clock tree's long wires"

# Narrow the leaf window for the routed rounds
# With the settings' window of 0.45 ns the leaves of layout run 73 ended
# over 0.56 ns in this extraction, the window and a delay cell's step, and
# the registers over 0.647 ns at ss in sign-off's, against 0.6 ns. The wait
# sets' registers at the early end then missed setup by 0.09 ns from the
# arbiter's fill grants at the late end.
set clock_leaf_window 0.30

# Even out the branches on the extracted wires
# The balance on the global routes moves by about 0.3 ns a branch with each
# new route, and the antenna buffers in front of macro clock pins come after
# it. On layout run 56 the latest branch kept 0.38 ns of delay cells that
# the global routes had asked for, and one SRAM clock pin came 0.5 ns after
# the other eleven. Each round here times the branches on the routed wires,
# places the new delay cells beside their branch buffers with every other
# cell held, and routes again the nets whose pins changed. The leaf rounds
# then raise the leaf buffers that end early in the same way.
for {set round 1} {$round <= $clock_routed_rounds + $clock_leaf_rounds} {incr round} {
    time_routed_wires
    set balance_nets {}
    set balance_cells {}
    global_route -start_incremental
    if {$round <= $clock_routed_rounds} {
        # A first round would set the target again, so the rounds count on
        set changed [balance_branches [expr {$round + 1}]]
    } else {
        set changed [balance_leaves [expr {$round - $clock_routed_rounds}]]
    }
    if {$changed} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $balance_cells $inst] < 0} {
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
        foreach name [lsort -unique $balance_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $reports/5_5_close_congestion.rpt
    if {!$changed} {
        if {$round > $clock_routed_rounds} break
        set round $clock_routed_rounds
        continue
    }
    detailed_route -output_drc $reports/5_5_close_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1 {*}$limit
}

# Repair what the moved clock edges did to hold and setup
if {![llength [info procs eco_repair]]} {
    error "balance: the tools give no repair on routed wires (eco_repair)"
}
eco_repair

# Raise the leaves of registers that still miss setup
# The derates take 5% off the early capture clock and add 5% to the late
# launch clock below their common buffer, and the lookup core's registers
# lie in several quarters of the tree, which share only the root. On layout
# run 75 the wait sets' pointer registers missed setup by up to 0.10 ns
# from the arbiter's fill grants after the routed repair, which fell short
# on these paths of 8.2 ns and gained nothing when run again. Each leaf
# buffer that clocks such a register gets one delay cell at its input, the
# shortest that covers the leaf's worst miss, where the registers on the
# leaf keep that much setup slack at their outputs and the leaf still ends
# by the latest leaf. A leaf that clocks a macro is left. The cells stand beside their leaf buffers, placed with
# every other cell held, and their nets are routed. A cell after which a
# register on its leaf has less hold slack than the hold margin, and less
# than before, is taken out again. A second round takes the leaves that
# the first one left or moved over. Without the bound on the leaf's end,
# layout run 76 raised a leaf of the fill unit past every other, and the
# clock check read 4.138 ns of insertion and 0.666 ns of skew at ss, where
# run 75 had read 3.941 and 0.469 ns.
proc pin_slack {pin kind} {
    set slack [get_property $pin $kind]
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}
proc leaf_slack {leaf kind direction} {
    set worst 1e30
    foreach iterm [[[[[ord::get_db_block] findInst $leaf] findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
            if {![get_property $pin is_clock] && [get_property $pin direction] eq $direction} {
                set worst [expr {min($worst, [pin_slack $pin $kind])}]
            }
        }
    }
    return $worst
}
proc setup_leaves {} {
    set block [ord::get_db_block]
    set ceiling 0.0
    foreach inst [clock_leaves] {
        set ceiling [expr {max($ceiling, [branch_end $inst])}]
    }
    set worst {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin eq ""} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {$driver eq ""} continue
        set leaf [get_full_name [get_cells -of_objects $driver]]
        if {![string match clock_* $leaf]} continue
        set slack [get_property $path slack]
        if {![dict exists $worst $leaf] || $slack < [dict get $worst $leaf]} {
            dict set worst $leaf $slack
        }
    }
    set raised {}
    dict for {leaf slack} $worst {
        set cell ""
        foreach {candidate delay} $::clock_delay_cells {
            if {$delay >= -$slack && ($cell eq "" || $delay < $cell_delay)} {
                set cell $candidate
                set cell_delay $delay
            }
        }
        set macro 0
        foreach iterm [[[[$block findInst $leaf] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            }
        }
        set launch [leaf_slack $leaf slack_max output]
        set end [branch_end [$block findInst $leaf]]
        if {$cell eq "" || $macro || $launch - $cell_delay < 0 || $end + $cell_delay > $ceiling} {
            puts [format "close: leaf %s misses setup by %.3f ns and is left: output slack %.3f ns, end %.3f ns%s" \
                $leaf [expr {-$slack}] $launch $end [expr {$macro ? ", a macro" : ""}]]
            continue
        }
        puts [format "close: leaf %s misses setup by %.3f ns, raised by %s (%.3f ns), output slack %.3f ns" \
            $leaf [expr {-$slack}] $cell $cell_delay $launch]
        lappend raised $leaf $cell [leaf_slack $leaf slack_min input]
    }
    return $raised
}

# Place the cells of a round and route the nets on their pins
proc route_cells {cells nets} {
    set block [ord::get_db_block]
    if {[llength $cells]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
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
    }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::reports/5_5_close_congestion.rpt
    if {[llength $nets]} {
        detailed_route -output_drc $::reports/5_5_close_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
            -verbose 1 {*}$::limit
    }
}
set setup_leaf_rounds 2
for {set round 1} {$round <= $setup_leaf_rounds} {incr round} {
    time_routed_wires
    set raised [setup_leaves]
    if {![llength $raised]} break
    global_route -start_incremental
    set balance_cells {}
    set balance_nets {}
    set leaf_cells {}
    foreach {leaf cell hold} $raised {
        set inst [$block findInst $leaf]
        incr balance_count
        insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/A] \
            -buffer_name ${leaf}_delay_s$balance_count -net_name ${leaf}_delay_s$balance_count
        set delay_cell [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        $delay_cell setLocation {*}[$inst getLocation]
        lappend balance_cells $delay_cell
        lappend balance_nets [[[$delay_cell findITerm A] getNet] getName] [[[$delay_cell findITerm X] getNet] getName]
        dict set leaf_cells $leaf [list $delay_cell $hold]
    }
    route_cells $balance_cells $balance_nets
    puts "close: setup round $round: [dict size $leaf_cells] leaves raised"

    # Take out the cells that cost hold
    time_routed_wires
    global_route -start_incremental
    set balance_nets {}
    set undone 0
    dict for {leaf item} $leaf_cells {
        lassign $item delay_cell before
        set after [leaf_slack $leaf slack_min input]
        if {$after < min($eco_hold_margin, $before)} {
            puts [format "close: leaf %s lowered again, hold slack %.3f ns, %.3f ns before" $leaf $after $before]
            remove_delay_cell $delay_cell
            incr undone
        }
    }
    route_cells {} $balance_nets
    puts "close: setup round $round: $undone leaves lowered again for hold"
}

# Upsize the drivers of nets that still break the slew limit
# The routed repair gives up on a net whose new buffers do not route. On
# layout run 56, with the reset tree free, one buf_4 still drove 660 um of
# wire across the spine to two loads at 0.99 ns. A stronger buffer of the
# same family needs no new net, only its own pins routed again.
proc slew_violators {} {
    set file $::reports/5_5_close_slew.rpt
    report_check_types -max_slew -violators > $file
    set pins {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $report
    return $pins
}
# Skip the upsizing rounds for now
# In layout run 64 the first round's 20 upsized drivers left a detailed
# route that still had 16 violations after 296 passes and 18 minutes.
set slew_mend_rounds 0
for {set round 1} {$round <= $slew_mend_rounds} {incr round} {
    time_routed_wires
    set resized {}
    set left {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "close: no pin or port $name in the layout"
        }
        set dbnet [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set driver [$dbnet getFirstOutput]
        if {$driver eq "NULL"} {
            lappend left $name
            continue
        }
        set inst [$driver getInst]
        if {[$inst isDoNotTouch]} {
            lappend left $name
            continue
        }
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $slew_mend_cells $master]
        if {$index < 0 || $index == [llength $slew_mend_cells] - 1} {
            lappend left $name
            continue
        }
        if {[dict exists $resized [$inst getName]]} continue
        set bigger [lindex $slew_mend_cells [expr {min($index + 2, [llength $slew_mend_cells] - 1)}]]
        dict set resized [$inst getName] $bigger
    }
    puts "close: slew round $round: [dict size $resized] drivers upsized, [llength $left] pins left to other means"
    if {![dict size $resized]} break
    global_route -start_incremental
    set moved {}
    set touched {}
    dict for {name master} $resized {
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend moved $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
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
    global_route -end_incremental -congestion_report_file $reports/5_5_close_congestion.rpt
    detailed_route -output_drc $reports/5_5_close_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1 {*}$limit
}

# Swap the drivers of loads near the slew limit on sign-off's extraction
# The routed repair aims eco_slew_margin under each slew limit on this
# flow's extraction, and takes back a round whose route leaves violations.
# On layout run 69 it left a load in pipe A at 0.655 ns, which sign-off
# read at 0.782 ns against 0.75 ns: this extraction read the net's wire at
# 0.357 pF and sign-off's at 0.407 pF. The routed wires are therefore
# extracted once more here as sign-off extracts them, by OpenROAD from the
# DEF, which read that load at 0.783 ns on run 69's final layout. Every
# driver of a load within slew_swap_window of its limit there is swapped
# to the next size of its own cell: it keeps its nets, is placed again
# with every other cell held, and the nets on its pins are routed again. A
# load whose driver has no larger size is reported and left.
set slew_swap_window 0.03
set extract_script [file join [file dirname [info script]] extract.tcl]
proc time_as_signoff {} {
    set def $::build/5_5_close_slew.def
    set spef $::build/5_5_close_slew.spef
    write_def $def
    exec env VIEW_DEF=$def VIEW_CORNER=ss_100C_1v60 VIEW_RC_RULES=$::env(FLOW_RCX_RULES) VIEW_SPEF=$spef \
        openroad -no_splash -exit $::extract_script >& $::build/logs/5_5_close_extract.log
    read_spef -corner slow $spef
}

# Find the drivers of loads over a slew, each with the next size of its cell
proc slew_swaps {slew report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set_max_transition $slew [current_design]
    report_check_types -max_slew -violators > $report
    read_sdc $::env(FLOW_SDC)
    read_reserve
    set swaps {}
    set left {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name load_slew]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend left "$name, a port, at $load_slew ns"
            continue
        }
        set driver [[$block findNet [get_full_name [get_nets -of_objects $pin]]] getFirstOutput]
        if {$driver eq "NULL"} {
            lappend left "$name, with no driver, at $load_slew ns"
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $swaps [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set bigger ""
        if {![$inst isDoNotTouch] && [regexp {^(.*)_(\d+)$} $master -> family size]} {
            set best 0
            foreach lib [$db getLibs] {
                foreach candidate [$lib getMasters] {
                    set other_name [$candidate getName]
                    if {[string first ${family}_ $other_name] != 0} continue
                    set other [string range $other_name [string length ${family}_] end]
                    if {![string is digit -strict $other] || $other <= $size || ($best && $other >= $best)} continue
                    set banned 0
                    foreach pattern $::env(FLOW_DONT_USE) {
                        if {[string match $pattern $other_name]} {
                            set banned 1
                        }
                    }
                    if {!$banned} {
                        set best $other
                    }
                }
            }
            if {$best} {
                set bigger ${family}_$best
            }
        }
        if {$bigger eq ""} {
            lappend left "$name, driven by [$inst getName] ($master), at $load_slew ns"
            continue
        }
        puts "close: $name at $load_slew ns, driver [$inst getName] from $master to $bigger"
        dict set swaps [$inst getName] [list $master $bigger]
    }
    close $file
    foreach item $left {
        puts "close: left $item"
    }
    set result {}
    dict for {name pair} $swaps {
        lappend result $name {*}$pair
    }
    return $result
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
time_as_signoff
set slew_limit [sta::max_slew_check_limit]
set driver_swaps [slew_swaps [expr {$slew_limit - $slew_swap_window}] $reports/5_5_close_slew_swaps.rpt]
puts [format "close: %d drivers of loads over %.3f ns on sign-off's extraction" \
    [expr {[llength $driver_swaps] / 3}] [expr {$slew_limit - $slew_swap_window}]]
swap_drivers $driver_swaps $limit
if {[llength $driver_swaps]} {
    time_as_signoff
    set left [slew_swaps [expr {$slew_limit - $slew_swap_window}] $reports/5_5_close_slew_left.rpt]
    puts "close: [expr {[llength $left] / 3}] drivers left with loads over the window after the swaps"
}

# Report the branches and timing on the new wires
puts "close: [wiring_faults] wiring faults"
time_routed_wires
set ends {}
foreach inst [clock_branches] {
    lappend ends [branch_end $inst]
}
puts [format "close: %d branches end from %.3f to %.3f ns" [llength $ends] \
    [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
report_design_area
report_cell_count 5_5_close
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/5_5_close_drv.rpt
save_stage 5_5_close
