# Buffer trees of quarters, for the clock and the reset

# Move a point out of any macro and its halo, straight up or down to the nearer edge
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {$macro_halo * $dbu}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 - $::row_height * $::dbu : $y1 + $::row_height * $::dbu}]
        }
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# Make a tree buffer at a place, driven from a net, with a net of its own
proc tree_buffer {cell name x y input {type SIGNAL}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # The net takes a name of its own: a netlist may not give a net and an
    # instance one name.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType $type
    [$inst findITerm X] connect $net
    return $net
}

# Move a list of sinks onto a net
proc hang_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
}

proc centroid {sinks} {
    set count [llength $sinks]
    list [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double($count))}]
}

# Cut sinks in two at the median of the longer side of their box
# The cut is returned with the halves, so that other lists can follow it.
proc halve {sinks} {
    if {[llength $sinks] < 2} {
        return [list 0 0 {} $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index $axis $sinks]
    set half [expr {[llength $ordered] / 2}]
    list $axis [lindex $ordered $half $axis] [lrange $ordered 0 $half-1] [lrange $ordered $half end]
}

proc follow_cut {items axis cut} {
    set parts [list {} {}]
    foreach item $items {
        lset parts [expr {[lindex $item $axis] >= $cut}] end+1 $item
    }
    return $parts
}

# Find where a sink stands: its pin, or the middle of its cell
proc sink_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y $iterm
}

# Split sinks by place until each group spans at most a limit (half the
# perimeter of its box, in microns) or holds at most a count
proc split_span {sinks span count} {
    set groups [list $sinks]
    set done {}
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        set xs [lmap sink $group { lindex $sink 0 }]
        set ys [lmap sink $group { lindex $sink 1 }]
        set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
        if {[llength $group] > 1 && ($extent > $span || [llength $group] > $count)} {
            lappend groups {*}[lrange [halve $group] 2 3]
        } else {
            lappend done $group
        }
    }
    return $done
}

# Grow a tree in quarters, level by level, down to the leaves
# Each node cuts its sinks into four parts of equal count, and the four
# buffers that drive the parts stand together where the node's own net
# arrives. Every buffer then drives one wire to the middle of its part and
# the four buffers there, and every leaf is the same number of levels from
# the root. The tree's cell, depth and net type are in the dict tree, and
# the leaf buffers' names are gathered in tree_leaves.
# With leaf_span in the dict, a leaf buffer stands in the middle of its own
# sinks instead, and a part that spreads wider than leaf_span gets one leaf
# buffer for each group of sinks within it. The leaves of one buffer of the
# last level are then cut into clusters within cluster_span, and each
# cluster past the first gets a copy of that buffer beside it, on the same
# input, so that no buffer drives a star of wires across its whole part.
# Gates, if any, are driven from the nets gate_depth levels above the
# leaves, through buffers of their own, each for at most gate_group gates
# within gate_span. These stand beside the node's four buffers of the next
# level, so that the node's net stays one wire, and each drives one wire to
# the middle of its gates. The buffers behind each gate are the caller's.
set tree_leaves {}
set tree_copies {}
proc grow {net sinks gates level name x y} {
    set levels [dict get $::tree levels]
    set cell [dict get $::tree cell]
    set type [dict get $::tree type]
    set index 0
    if {[llength $gates] && $level == $levels - [dict get $::tree gate_depth]} {
        foreach group [split_span $gates [dict get $::tree gate_span] [dict get $::tree gate_group]] {
            set driver [tree_buffer $cell ${name}_[expr {4 + $index}] $x $y $net $type]
            hang_sinks $group $driver
            incr index
        }
        set gates {}
    }
    if {$level == $levels} {
        hang_sinks $sinks $net
        lappend ::tree_leaves $name
        return
    }
    set index 0
    set leaf_groups {}
    lassign [halve $sinks] axis cut west east
    foreach half [list $west $east] gate_half [follow_cut $gates $axis $cut] {
        lassign [halve $half] axis cut first second
        foreach part [list $first $second] gate_part [follow_cut $gate_half $axis $cut] {
            if {![llength $part]} {
                hang_sinks $gate_part $net
                continue
            }
            if {$level == $levels - 1 && [dict exists $::tree leaf_span]} {
                foreach group [split_span $part [dict get $::tree leaf_span] 1000000] {
                    lappend leaf_groups [list {*}[centroid $group] $group]
                }
                continue
            }
            set child [tree_buffer $cell ${name}_$index $x $y $net $type]
            grow $child $part $gate_part [expr {$level + 1}] ${name}_$index {*}[centroid [concat $part $gate_part]]
            incr index
        }
    }
    if {![llength $leaf_groups]} {
        return
    }

    # Hang the leaves in clusters, each past the first on a copy of this level's buffer
    set driver [[$net getFirstOutput] getInst]
    set parent [join [lrange [split $name _] 0 end-1] _]
    set clusters [split_span $leaf_groups [dict get $::tree cluster_span] 1000000]
    foreach cluster $clusters {
        set owner $name
        set owner_net $net
        if {$cluster ne [lindex $clusters 0]} {
            dict incr ::tree_copies $parent
            set owner ${parent}_[expr {3 + [dict get $::tree_copies $parent]}]
            lassign [$driver getLocation] copy_x copy_y
            set owner_net [tree_buffer $cell $owner $copy_x $copy_y [[$driver findITerm A] getNet] $type]
        }
        set index 0
        foreach item $cluster {
            lassign $item group_x group_y group
            set leaf [tree_buffer $cell ${owner}_$index $group_x $group_y $owner_net $type]
            hang_sinks $group $leaf
            lappend ::tree_leaves ${owner}_$index
            incr index
        }
    }
}
