# Scan flop swap and chain stitching

# Name the scan twin of a flop, or nothing for other cells
proc scan_twin {master_name} {
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
        return sky130_fd_sc_hd__s$base
    }
    return ""
}

proc scan_is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]__scan_q"]
    [$inst findITerm Q] connect $net
    return $net
}

# Swap every plain flop for its scan twin
# The scan input loops back from the flop's own output until the chains are
# stitched, so that no input floats in the meantime.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net $block scan_en]
    set flops {}
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
            lappend flops $inst $twin
        }
    }
    puts "scan: swapping [expr {[llength $flops] / 2}] flops"
    foreach {inst twin} $flops {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan: no cell $twin"
        }
        set name [$inst getName]
        set swapped [odb::dbInst_create $block $master "${name}__swap"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                [$swapped findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        $swapped rename $name
        if {$group ne "NULL"} {
            $group addInst $swapped
        }
        [$swapped findITerm SCE] connect $enable
        [$swapped findITerm SCD] connect [scan_output_net $swapped]
    }
}

# Follow a clock pin back through buffers and clock gates to its port
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Order flops along a serpentine of horizontal strips
proc scan_serpentine {flops strip_height} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set strip [expr {round($strip_height * $dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    lmap item $ordered { lindex $item 2 }
}

# Cut an ordered list into so many runs of near equal length
proc scan_split {flops count} {
    set runs {}
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend runs [lrange $flops $first $last]
    }
    return $runs
}

proc scan_is_sync_first {inst} {
    foreach pattern $::sync_first_stage_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Remove a cell that drives only the given net, and its own driver if that is left idle too
proc scan_drop_idle_driver {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        set loads 0
        foreach iterm [$input getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            scan_drop_idle_driver $input
        }
    }
}

# Stitch one chain from its scan input port to its scan output port
proc scan_connect_chain {block index flops} {
    set last [lindex $flops end]
    if {[scan_is_sync_first $last]} {
        for {set at [expr {[llength $flops] - 2}]} {$at >= 0} {incr at -1} {
            if {![scan_is_sync_first [lindex $flops $at]]} {
                set moved [lindex $flops $at]
                set flops [lreplace $flops $at $at]
                lappend flops $moved
                break
            }
        }
    }
    # Take the input port through a buffer, which the placement then moves
    # to the pin
    set net [odb::dbNet_create $block "scan_in_buffer_${index}_net"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [scan_port_net $block "scan_in\[$index\]"]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[lindex $flops 0] getLocation]
    $buffer setPlacementStatus PLACED
    foreach inst $flops {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $net
        set net [scan_output_net $inst]
    }

    # Drive the output port from a buffer beside the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        scan_drop_idle_driver $old
    }
    set out [odb::dbNet_create $block "scan_out\[$index\]"]
    $port connect $out
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $flops
}

# Stitch the chains by place
# Each port region gets its own chains, the middle logic the next ones and
# the reg_clk domain the last, so that no chain crosses a clock domain.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        set root [scan_clock_root $inst]
        set part middle
        if {$root eq "reg_clk"} {
            set part reg_clk
        } elseif {$root ne "clk"} {
            error "scan: [$inst getName] is clocked from '$root'"
        } else {
            for {set port 0} {$port < 16} {incr port} {
                if {[string match [format $::port_pattern $port] [$inst getName]]} {
                    set part port_$port
                    break
                }
            }
        }
        dict lappend domains $part $inst
    }

    set chains {}
    for {set port 0} {$port < 16} {incr port} {
        set flops [scan_serpentine [dict get $domains port_$port] $::scan_strip_height]
        lappend chains {*}[scan_split $flops $::scan_chains_per_port]
    }
    set flops [scan_serpentine [dict get $domains middle] $::scan_strip_height]
    lappend chains {*}[scan_split $flops $::scan_middle_chains]
    set flops [scan_serpentine [dict get $domains reg_clk] $::scan_strip_height]
    lappend chains $flops
    if {[llength $chains] != $::scan_chains} {
        error "scan: [llength $chains] chains, not $::scan_chains"
    }

    set longest 0
    set index 0
    foreach flops $chains {
        if {[llength $flops] > $::scan_chain_limit} {
            error "scan: chain $index has [llength $flops] flops"
        }
        set longest [expr {max($longest, [llength $flops])}]
        scan_connect_chain $block $index $flops
        incr index
    }
    set total [tcl::mathop::+ {*}[lmap part [dict keys $domains] { llength [dict get $domains $part] }]]
    puts "scan: $total flops stitched into $index chains, longest $longest"
}
