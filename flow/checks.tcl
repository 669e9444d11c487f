# Checks of the last stage for CI

source [file join [file dirname [info script]] setup.tcl]
set stage $env(FLOW_CHECK_STAGE)
open_stage $stage
set reports $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set figures [open $reports/checks.txt w]
puts $figures "stage $stage"

proc figure {name value} {
    puts $::figures "$name $value"
    puts "checks: $name $value"
}

# Count constraint gaps
check_setup -verbose -unconstrained_endpoints > $reports/checks_unconstrained.rpt
check_setup -verbose -no_clock -loops -generated_clocks > $reports/checks_setup.rpt

# Check the macros: placed, inside the die, on the 5 nm grid, apart
set die [$block getDieArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set fault ""
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
        set fault "not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set fault "outside the die"
    } elseif {$x % 5 || $y % 5} {
        set fault "off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set fault "overlaps [$other getName]"
        }
    }
    if {$fault ne ""} {
        puts "checks: macro [$inst getName] $fault"
        incr illegal
    }
    lappend macros $inst
}
figure macros [llength $macros]
figure illegal_macros $illegal

# Find supply pins without a net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_supplies < 5} {
                puts "checks: [$inst getName] [[$iterm getMTerm] getName] is on no net"
            }
            incr open_supplies
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/checks_grid_$net.rpt} message]} {
        puts "checks: $net grid: $message"
        incr open_supplies
    }
}
figure unconnected_supplies $open_supplies

# Count signal nets without wires, once routed
if {[string match {5_[234]_*} $stage] || [string match 6_* $stage]} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    figure unrouted_nets $unrouted
    detailed_route -check_only -output_drc $reports/checks_drc.rpt
}

# Take the worst slack at each corner
if {[string match {5_[234]_*} $stage] || [string match 6_* $stage]} {
    time_routed_wires
} elseif {[string match 5_1_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
figure setup_slack_ns [format %.3f [worst_slack -max -corner slow]]
figure hold_slack_ns [format %.3f [worst_slack -min -corner fast]]
figure setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]]
close $figures
