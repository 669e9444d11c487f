# Clock tree of the mmu level

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place
read_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] tree.tcl]

# Keep tie cells and and2_0 off their neighbours' poly
set_placement_padding -masters $padded_cells -left 1 -right 1

# Find the die centre
set die [$block getDieArea]
lassign [clear_of_macros [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]] root_x root_y
puts [format "cts: clock tree rooted at (%.1f, %.1f) um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# Move each clock gate to the middle of its registers
# The placer puts a gate by its enable logic, up to a millimetre from the
# registers it clocks (the fault queues' write gate on layout run 51), and
# the buffer beside the gate then drove that whole distance. The enable has
# the cycle to travel instead.
set clock_net [[$block findBTerm clk] getNet]
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match *lclkp* [[$inst getMaster] getName]]} continue
    set registers {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend registers [sink_place $load]
        }
    }
    lassign [clear_of_macros {*}[centroid $registers]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
}
join_regions
detailed_placement
puts "cts: $moved clock gates moved to their registers"

# Collect the sinks of clk, with the clock gates apart
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [sink_place $iterm]
    } else {
        lappend sinks [sink_place $iterm]
    }
}
puts "cts: [llength $sinks] sinks and [llength $gates] clock gates on clk"

# Buffer the pin and hang every sink on it
# The input port's own driver would else drive the whole way to the centre,
# and its slow edge would slow every level below. The pin buffer drives the
# wire to the centre, where the first level of the tree stands.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_net [tree_buffer $clock_buffer_cell clock_root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[[$block getCoreArea] yMax] - $row_height * $dbu}] $clock_net CLOCK]
hang_sinks [concat $sinks $gates] $root_net

# Drive the gates near the centre from the root
# A gate group's driver stands beside its quarter's node, and a gate near
# the die centre, where the quarters meet, lies far from every node. On
# layout run 72 the request gates of walkers 0 and 2, each in the middle of
# registers spread over 800 um or more about the centre, were driven over
# 1.3 mm from the west quarter's node, and their branches ended at 4.059
# and 3.836 ns at ss, where every other branch ended by 3.505 ns. The gates
# within clock_gate_reach of the centre get drivers of their own there, on
# the root's net, each for at most clock_gate_group gates within
# clock_gate_span. Their branches then end early and take delay cells in
# the balance below.
set clock_gate_reach 800.0
set near_gates {}
set far_gates {}
foreach gate $gates {
    if {abs([lindex $gate 0] - $root_x) + abs([lindex $gate 1] - $root_y) <= $clock_gate_reach * $dbu} {
        lappend near_gates $gate
    } else {
        lappend far_gates $gate
    }
}
set index 4
if {[llength $near_gates]} {
    foreach group [split_span $near_gates $clock_gate_span $clock_gate_group] {
        set driver [tree_buffer $clock_buffer_cell clock_tree_$index $root_x $root_y $root_net CLOCK]
        hang_sinks $group $driver
        incr index
    }
}
puts "cts: [llength $near_gates] clock gates within $clock_gate_reach um of the centre on [expr {$index - 4}] drivers"

# Grow the tree from the centre
# A clock gate adds its own delay and two buffer levels behind it, so the
# gates stand in for three levels of buffers, on drivers of their own.
set tree [dict create cell $clock_buffer_cell levels $clock_tree_levels type CLOCK \
    leaf_span $clock_leaf_span cluster_span $clock_cluster_span gate_group $clock_gate_group \
    gate_span $clock_gate_span gate_depth $clock_gate_depth]
grow $root_net $sinks $far_gates 0 clock_tree $root_x $root_y
set leaf_buffers $tree_leaves
puts "cts: [llength [get_cells clock_tree_*]] buffers in $clock_tree_levels levels below the pin buffer"

# Move a copy of a last-level buffer to its leaves where they lie by its driver
# A copy stands beside the level's buffer and drives one wire to its own
# cluster. On layout run 73 one copy in the east quarter drove 460 um back
# north to a cluster that lay 135 um from the buffer of the level above,
# and its branch ended 0.39 ns after every other branch on the routed
# wires, which then took 342 delay cells to follow it. A copy whose leaves
# lie nearer its driver than its node stands in the middle of its leaves
# instead, and its input joins the driver's net on the way. Moved alike,
# every copy of a node with 16 of them loaded its driver's net with a star
# of wires, and that branch ended 0.4 ns later.
set moved 0
dict for {parent count} $tree_copies {
    for {set copy 1} {$copy <= $count} {incr copy} {
        set inst [$block findInst ${parent}_[expr {3 + $copy}]]
        set leaves {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend leaves [sink_place $iterm]
            }
        }
        lassign [centroid $leaves] x y
        lassign [$inst getLocation] node_x node_y
        lassign [[[[$inst findITerm A] getNet] getFirstOutput] getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) < abs($x - $node_x) + abs($y - $node_y)} {
            lassign [clear_of_macros $x $y] x y
            $inst setLocation $x $y
            incr moved
        }
    }
}
puts "cts: $moved copies of last-level buffers moved to their leaves"

# Put two levels of buffers behind each clock gate
# The gate's weak output drives buffers beside it, one for each cluster of
# its leaf buffers within clock_cluster_span, and each of those drives the
# wire to its leaf buffers. The leaf buffers share the gate's registers out
# by place, at most clock_leaf_limit each within clock_leaf_span, and stand
# in the middle of their registers. A gated register so sees the gate and
# two buffers where others see three buffers.
set gated_buffers 0
set gated_branch {}
set gate_index 0
foreach gate $gates {
    set net [[[[lindex $gate 2] getInst] findITerm GCLK] getNet]
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend leaves [sink_place $iterm]
        }
    }
    set groups [lmap group [split_span $leaves $clock_leaf_span $clock_leaf_limit] {
        list {*}[centroid $group] $group
    }]
    set feeder [[[[[lindex $gate 2] getNet] getFirstOutput] getInst] getName]
    set cluster_index 0
    foreach cluster [split_span $groups $clock_cluster_span 1000000] {
        set name clock_gated_${gate_index}_$cluster_index
        set gate_net [tree_buffer $clock_buffer_cell $name {*}[lrange $gate 0 1] $net CLOCK]
        set index 0
        foreach item $cluster {
            lassign $item group_x group_y group
            set leaf [tree_buffer $clock_gated_buffer_cell ${name}_$index $group_x $group_y $gate_net CLOCK]
            lappend leaf_buffers ${name}_$index
            dict set gated_branch ${name}_$index $feeder
            hang_sinks $group $leaf
            incr index
            incr gated_buffers
        }
        incr gated_buffers
        incr cluster_index
    }
    incr gate_index
}
global_connect
puts "cts: $gated_buffers buffers behind [llength $gates] clock gates"

# Even out the branches by delay cells in front of the early ones
# The tree is balanced by levels but not by load. Each branch at
# clock_balance_level is timed by the latest clock pin of its leaves, gated
# ones included, and one that ends more than a step before the latest branch
# gets delay cells at its input, the longest first, for a few rounds, up to
# the latest end of the first round. A
# delay cell must stand at the branch buffer, since it is too weak to drive
# the branch's wire, and each round is timed after legalizing.
set_propagated_clock [get_clocks clk]
set branch_of {}
foreach leaf $leaf_buffers {
    if {[dict exists $gated_branch $leaf]} {
        set branch [dict get $gated_branch $leaf]
    } else {
        set branch $leaf
    }
    dict set branch_of $leaf [join [lrange [split $branch _] 0 [expr {1 + $clock_balance_level}]] _]
}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    join_regions
    detailed_placement
    estimate_parasitics -placement
    set branch_end {}
    dict for {leaf branch} $branch_of {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"]
        set arrival [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
        if {![dict exists $branch_end $branch] || $arrival > [dict get $branch_end $branch]} {
            dict set branch_end $branch $arrival
        }
    }
    set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $branch_end] 0]
    set earliest [tcl::mathfunc::min {*}[dict values $branch_end]]
    # The target stays that of the first round, so that a branch that a
    # delay cell took past it does not raise the others
    if {$round == 1} {
        set target [dict get $branch_end $latest]
    }
    set padded 0
    dict for {branch end} $branch_end {
        set gap [expr {$target - $end}]
        foreach {cell delay} $clock_delay_cells {
            while {$gap - $delay > -$clock_balance_step / 2 && $gap > $clock_balance_step} {
                set index [llength [get_cells -quiet ${branch}_delay_*]]
                set inst [$block findInst $branch]
                insert_buffer -buffer_cell $cell -load_pins [get_pins $branch/A] \
                    -buffer_name ${branch}_delay_$index -net_name ${branch}_delay_$index
                [[[[$inst findITerm A] getNet] getFirstOutput] getInst] setLocation {*}[$inst getLocation]
                set gap [expr {$gap - $delay}]
                incr padded
            }
        }
    }
    puts [format "cts: balance round %d: %d branches end from %.3f to %.3f ns (%s), %d delay cells added" \
        $round [dict size $branch_end] $earliest [dict get $branch_end $latest] $latest $padded]
    if {$padded == 0} break
}
global_connect

# Build reg_clk's own small tree
clock_tree_synthesis -clk_nets [get_nets [[[$block findBTerm reg_clk] getNet] getName]] \
    -buf_list $clock_tree_buffers -max_slew $clock_max_slew
join_regions
detailed_placement

# Read the constraints again with the tree built
# The port budgets then count from the clock's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
read_reserve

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
join_regions
detailed_placement
check_placement -verbose

# Free the scan_en tree for the later repairs
# Held, it stopped the routed repair of layout run 52 (RSZ-3017), which
# wanted a hold buffer in front of one of its buffers.
unset_dont_touch $scan_tree
foreach cell $scan_tree {
    [$block findInst [get_full_name $cell]] setDoNotTouch 0
}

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
