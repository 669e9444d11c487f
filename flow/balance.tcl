# Branch balance of the clock tree on the timed layout

# Name the branches: buffers of the balance level and the gates' drivers
proc clock_branches {} {
    set pattern "^clock_tree(_\\d+){$::clock_balance_level}\$"
    set gate_pattern "^clock_tree(_\\d+){[expr {$::clock_tree_levels - $::clock_gate_depth}]}_(\[4-9\]|\\d\\d+)\$"
    set root_gate_pattern "^clock_tree_(\[4-9\]|\\d\\d+)\$"
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp $pattern $name] || [regexp $gate_pattern $name] || [regexp $root_gate_pattern $name]} {
            lappend branches $inst
        }
    }
    return $branches
}

# Find the latest register clock pin below a branch buffer
proc branch_end {inst} {
    set latest 0.0
    set stack [list $inst]
    while {[llength $stack]} {
        set driver [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set output [expr {[string match *lclkp* [[$driver getMaster] getName]] ? "GCLK" : "X"}]
        foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match *__clkbuf* $master] || [string match *__clkdly* $master] ||
                [string match antenna_buffer_* [$load getName]] ||
                ([string match *lclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend stack $load
                continue
            }
            set arrival [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival ne "" && $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    return $latest
}

# Collect the delay cells in front of a branch buffer, nearest first, with their delays
proc branch_padding {inst} {
    set cells {}
    set current $inst
    while 1 {
        set driver [[[$current findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match [$inst getName]_delay_* [$cell getName]]} break
        set name [$cell getName]
        lappend cells [list $cell [expr {[get_property [get_pins $name/X] arrival_max_rise] -
            [get_property [get_pins $name/A] arrival_max_rise]}]]
        set current $cell
    }
    return $cells
}

# On routed wires a late branch loses a delay cell wherever that brings it
# closer to the target
set balance_routed 0

# Nets whose pins a round changed, and the delay cells it added
set balance_nets {}
set balance_cells {}

# Take a delay cell out, hanging its loads on its input net
proc remove_delay_cell {cell} {
    set input [[$cell findITerm A] getNet]
    lappend ::balance_nets [$input getName]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
}

# Even out the branches once, and say whether anything changed
set balance_count 0
proc balance_branches {round} {
    set ends {}
    set floors {}
    set paddings {}
    foreach inst [clock_branches] {
        set end [branch_end $inst]
        set padding [branch_padding $inst]
        set total 0.0
        foreach item $padding {
            set total [expr {$total + [lindex $item 1]}]
        }
        dict set ends $inst $end
        dict set paddings $inst $padding
        lappend floors [expr {$end - $total}]
    }
    # The target stays that of the first round, so that a branch that kept
    # more delay than its cells' own figures does not raise the others
    if {$round == 1} {
        set ::balance_target [tcl::mathfunc::max {*}$floors]
    }
    set target $::balance_target
    set latest [tcl::mathfunc::max {*}[dict values $ends]]
    set earliest [tcl::mathfunc::min {*}[dict values $ends]]
    set removed 0
    set swapped 0
    set added 0
    set step $::clock_balance_step
    dict for {inst end} $ends {
        set excess [expr {$end - $target}]
        set kept {}
        # On routed wires a late branch may end up to half the leaf window
        # early, since the leaf rounds raise its registers after
        set slack [expr {$::balance_routed ? max(2 * $excess, $excess + $::clock_leaf_window / 2) : $excess + $step / 2}]
        foreach item [lsort -real -index 1 -decreasing [dict get $paddings $inst]] {
            lassign $item cell delay
            if {$excess > $step && $delay < $slack} {
                remove_delay_cell $cell
                set excess [expr {$excess - $delay}]
                incr removed
            } else {
                lappend kept $item
            }
        }
        # Swap a delay cell too long to take out for a shorter one
        # On layout run 66 a repeater made two gate drivers' branches late by
        # 0.5 ns, and each kept a delay cell of 0.71 ns that no rule took out.
        foreach item $kept {
            lassign $item cell delay
            if {$excess <= $step} break
            set master [[$cell getMaster] getName]
            set index [lsearch -exact $::clock_delay_cells $master]
            if {$index < 0 || $index % 2} continue
            set nominal [lindex $::clock_delay_cells [expr {$index + 1}]]
            set best ""
            set best_cut 0.0
            foreach {other other_nominal} $::clock_delay_cells {
                set cut [expr {$delay * (1.0 - $other_nominal / $nominal)}]
                if {$other_nominal < $nominal && $cut <= $excess + $step / 2 && $cut > $best_cut} {
                    set best $other
                    set best_cut $cut
                }
            }
            if {$best ne "" && $best_cut > $step / 2} {
                $cell swapMaster [[ord::get_db] findMaster $best]
                lappend ::balance_cells $cell
                lappend ::balance_nets [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName]
                set excess [expr {$excess - $best_cut}]
                incr swapped
            }
        }
        set gap [expr {-$excess}]
        set name [$inst getName]
        foreach {cell delay} $::clock_delay_cells {
            while {$gap - $delay > -$step / 2 && $gap > $step} {
                incr ::balance_count
                insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] \
                    -buffer_name ${name}_delay_r$::balance_count -net_name ${name}_delay_r$::balance_count
                set delay_cell [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
                $delay_cell setLocation {*}[$inst getLocation]
                lappend ::balance_cells $delay_cell
                lappend ::balance_nets [[[$delay_cell findITerm A] getNet] getName] \
                    [[[$delay_cell findITerm X] getNet] getName]
                set gap [expr {$gap - $delay}]
                incr added
            }
        }
    }
    puts [format "balance: round %d: %d branches end from %.3f to %.3f ns, target %.3f ns, %d delay cells taken out, %d swapped, %d added" \
        $round [dict size $ends] $earliest $latest $target $removed $swapped $added]
    return [expr {$removed + $swapped + $added}]
}

# Name the leaf buffers: buffers of the clk tree that drive register clock pins
proc clock_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_* [$inst getName]] || [string match *_delay_* [$inst getName]]} continue
        if {![string match *__clkbuf* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match *__clkbuf* $master] && ![string match *__clkdly* $master] &&
                ![string match *lclkp* $master]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# Raise the early leaves once, and say whether anything changed
# Every leaf buffer that ends more than clock_leaf_window before the latest
# leaf of the first round gets delay cells at its input, up to that mark.
proc balance_leaves {round} {
    set ends {}
    foreach inst [clock_leaves] {
        dict set ends $inst [branch_end $inst]
    }
    set latest [tcl::mathfunc::max {*}[dict values $ends]]
    set earliest [tcl::mathfunc::min {*}[dict values $ends]]
    if {$round == 1} {
        set ::leaf_target [expr {$latest - $::clock_leaf_window}]
        set ::leaf_ceiling [expr {$latest - $::clock_balance_step / 2}]
    }
    set step $::clock_balance_step
    set added 0
    set raised 0
    dict for {inst end} $ends {
        set gap [expr {$::leaf_target - $end}]
        if {$gap <= $step} continue
        set name [$inst getName]
        # Where no cell ends near the mark, the shortest may pass it, up to
        # the latest leaf
        set cells {}
        foreach {cell delay} $::clock_delay_cells {
            while {$gap > $step && $gap - $delay > -$step / 2} {
                lappend cells $cell
                set gap [expr {$gap - $delay}]
            }
        }
        if {$gap > $step && $::leaf_target - $gap + $delay <= $::leaf_ceiling} {
            lappend cells $cell
        }
        if {[llength $cells]} {
            incr raised
        }
        foreach cell $cells {
            incr ::balance_count
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] \
                -buffer_name ${name}_delay_l$::balance_count -net_name ${name}_delay_l$::balance_count
            set delay_cell [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
            $delay_cell setLocation {*}[$inst getLocation]
            lappend ::balance_cells $delay_cell
            lappend ::balance_nets [[[$delay_cell findITerm A] getNet] getName] \
                [[[$delay_cell findITerm X] getNet] getName]
            incr added
        }
    }
    puts [format "balance: leaf round %d: %d leaves end from %.3f to %.3f ns, mark %.3f ns, %d raised by %d delay cells" \
        $round [dict size $ends] $earliest $latest $::leaf_target $raised $added]
    return $added
}
