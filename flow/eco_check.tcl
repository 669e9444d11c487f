# Clock leaves and scan chains of an ECO's new registers

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set span $clock_leaf_span
set limit $clock_leaf_limit

# Take a tighter leaf limit from the command line
if {[info exists env(FLOW_ECO_LEAF_LIMIT)] && $env(FLOW_ECO_LEAF_LIMIT) ne ""} {
    set limit $env(FLOW_ECO_LEAF_LIMIT)
}

# Read the layout
read_lef $env(FLOW_TECH_LEF)
read_lef $env(FLOW_CELL_LEF)
foreach lef $env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_def $env(FLOW_CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the new registers from the patch
set registers {}
set patch [open $env(FLOW_ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[lindex $line 0] eq "eco_register"} {
        lappend registers [lindex $line 1]
    }
}
close $patch
if {![llength $registers]} {
    error "eco_check: the patch has no new register"
}

# Find every leaf buffer, the clock buffer that drives registers, with its
# clock gate or none
proc leaf_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![string match *clkbuf* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}
proc gate_of {leaf} {
    set net [[$leaf findITerm A] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match *lclkp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc middle {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    set leaf [leaf_of [[$inst findITerm CLK] getNet]]
    if {$leaf ne "" && ![dict exists $leaves $leaf]} {
        dict set leaves $leaf [gate_of $leaf]
    }
}

# The clock root of a register, through the tree's buffers, inverters and
# clock gates and also through the delay cells that the balance of the
# branches added. The scan stitching's own tracer stops at those, since
# none stands in the tree when the chains are stitched, and a register
# behind one read as outside every chain of clk.
proc eco_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {lclkp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Check that each new register hangs on the nearest leaf of its clock and
# gate, or on one within the leaf span, with room left, and sits in a chain
# of that clock
set failed 0
foreach name $registers {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        puts "eco_check: $name FAIL: not in the layout"
        incr failed
        continue
    }
    set leaf [leaf_of [[$flop findITerm CLK] getNet]]
    if {$leaf eq ""} {
        puts "eco_check: $name FAIL: its clock comes from no leaf buffer"
        incr failed
        continue
    }
    set gate [dict get $leaves $leaf]
    lassign [middle $flop] x y
    set nearest ""
    set nearest_distance Inf
    dict for {other other_gate} $leaves {
        if {$other_gate ne $gate} continue
        lassign [middle $other] ox oy
        set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
        if {$distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    lassign [middle $leaf] lx ly
    set leaf_distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    set load 0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr load
        }
    }
    set chained [expr {[[$flop findITerm SCD] getNet] ne "NULL" && [[$flop findITerm SCE] getNet] ne "NULL"}]
    set result PASS
    set reasons {}
    if {$leaf ne $nearest && $leaf_distance > $span} {
        lappend reasons "leaf beyond $span um"
    }
    if {$load > $limit} {
        lappend reasons "leaf over $limit registers"
    }
    if {!$chained || [eco_clock_root $flop] ne "clk"} {
        lappend reasons "not in a scan chain of its clock"
    }
    if {[llength $reasons]} {
        set result "FAIL: [join $reasons {, }]"
        incr failed
    }
    puts [format "eco_check: %s on %s (%s) at %.1f um with %d registers, nearest leaf %s at %.1f um, %s" \
        $name [$leaf getName] [expr {$gate eq "" ? "no clock" : $gate}] $leaf_distance $load [$nearest getName] \
        $nearest_distance $result]
}
puts "eco_check: [expr {[llength $registers] - $failed}] of [llength $registers] new registers pass"
if {$failed} {
    exit 1
}
