# Functional ECO on the routed base layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set base $env(FLOW_ECO_BASE)

# Open the base's final database
read_db $base
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
source $env(FLOW_RC)
estimate_by_rules
set_dont_use $env(FLOW_DONT_USE)
read_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_cells -left 1 -right 1
report_cell_count base

# Free the rows and open the incremental route
remove_fillers
global_route -start_incremental

# Record what the patch builds
set new_cells {}
set touched {}
set choices {}
set freed_nets {}

# Connect and disconnect pins, also on nets under dont_touch (the reset
# and scan enable trees), which keep that mark
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}
proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

proc find_net {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name in the layout"
    }
    return $net
}

# Connect a pin to a patch value: old nets (the nearest is taken later), a
# new net, or a constant from a tie cell of the pin's own
proc eco_connect {inst pin value} {
    lassign $value kind data
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        lappend ::freed_nets [$old getName]
        detach $iterm
    }
    switch $kind {
        old {
            set net [find_net [lindex $data 0]]
            if {[llength $data] > 1} {
                lappend ::choices [list $iterm $data]
            }
        }
        new {
            set net [find_net $data]
        }
        const {
            set tie [odb::dbInst_create $::block [$::db findMaster $::spare_tie_cell] "[$inst getName]_${pin}_tie"]
            set net [odb::dbNet_create $::block "[$inst getName]_${pin}_tie_net"]
            [$tie findITerm [expr {$data ? "HI" : "LO"}]] connect $net
            lappend ::new_cells $tie
        }
    }
    attach $iterm $net
    lappend ::touched [$net getName]
}

proc eco_net {net_name} {
    odb::dbNet_create $::block $net_name
}

# A new gate starts at the place of the gate it stands for, where the
# patch names one, else where its nets lead
set starts {}
proc eco_cell {cell_name master out_pin out_net pins near} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $cell_name]
    if {$near ne ""} {
        set old [$::block findInst $near]
        if {$old ne "NULL"} {
            dict set ::starts $cell_name [$old getLocation]
        }
    }
    [$inst findITerm $out_pin] connect [find_net $out_net]
    foreach {pin value} $pins {
        eco_connect $inst $pin $value
    }
    lappend ::new_cells $inst
}

# New registers take spare flops later, once the new gates stand
set registers {}
proc eco_register {register_name master q_net pins} {
    lappend ::registers [list $register_name $master $q_net $pins]
}

proc eco_change {inst_name pin value} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name in the layout"
    }
    eco_connect $inst $pin $value
    dict set ::changed_cells [$inst getName] 1
}
set changed_cells {}

# An output port is driven through its buffer
proc eco_output {port_net value} {
    set driver [[find_net $port_net] getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: output $port_net has no driver"
    }
    eco_connect [$driver getInst] A $value
}

# Apply the patch
source $env(FLOW_ECO_PATCH)
puts "eco: [llength $new_cells] new gates, [llength $registers] new registers, [dict size $changed_cells] cells with new inputs"

# Place a cell at the middle of the cells its nets reach
proc connected_middle {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return ""
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
}

# Put the new gates where their nets lead, a few rounds for chains of new gates
dict for {cell_name place} $starts {
    set inst [$block findInst $cell_name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
puts "eco: [dict size $starts] new gates start at the place of the gate they stand for"
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $starts [$inst getName]]} continue
        set place [connected_middle $inst]
        if {$place ne ""} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
set unplaced [llength [lmap inst $new_cells { if {[$inst getPlacementStatus] ne "NONE"} continue; set inst }]]
if {$unplaced} {
    error "eco: $unplaced new gates reach no placed cell"
}

# Take the nearest of equal nets for each pin
proc distance_to {iterm net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return Inf
    }
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$iterm getInst] getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}
proc choose_nearest {iterm names} {
    set best ""
    set best_distance Inf
    foreach net_name $names {
        set net [find_net $net_name]
        set distance [distance_to $iterm $net]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set current [$iterm getNet]
    if {$best ne "" && $best ne $current} {
        detach $iterm
        attach $iterm $best
        lappend ::touched [$best getName]
    }
}
foreach choice $choices {
    choose_nearest {*}$choice
}

# Give each new register a spare flop of its kind near its logic
# The spare is swapped in place for its scan twin under the register's name,
# keeps its clock leaf, and joins the scan chain of the nearest flop. A
# spare of another drive strength serves, and the register takes the
# spare's strength, so that the swap keeps its footprint.
proc cell_kind {master} {
    regsub {_[0-9]+$} $master {} kind
    return $kind
}
proc spare_flops {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]] && [cell_kind [[$inst getMaster] getName]] eq [cell_kind $master]} {
            lappend found $inst
        }
    }
    return $found
}

# A revision can name the registers whose paths are critical
# (FLOW_ECO_SPARE_TOWARD, a name pattern). A new register then takes its
# spare by the registers of that name that its loads lead to, so that a
# slow load elsewhere (a register read path) does not pull it away from the
# loop. The new gates in between stand where their nets lead, which the
# register's own place still changes, so the registers that they reach give
# the place: by the new gates alone, one reclaim bit took a spare 1,150 um
# from the arbiter.
set spare_toward ""
if {[info exists env(FLOW_ECO_SPARE_TOWARD)]} {
    set spare_toward $env(FLOW_ECO_SPARE_TOWARD)
}
proc reached_registers {start pattern} {
    set queue [list $start]
    set seen [dict create $start 1]
    set found {}
    while {[llength $queue] && [dict size $seen] < 20000} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set next [$load getInst]
                if {[dict exists $seen $next] || ![$load isInputSignal]} continue
                dict set seen $next 1
                if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
                    if {[string match $pattern [$next getName]]} {
                        lappend found $next
                    }
                    continue
                }
                lappend queue $next
            }
        }
    }
    return $found
}

set enable_pins {}
foreach register $registers {
    lassign $register register_name master q_net pins

    # Find where the register's loads are
    set xs {}
    set ys {}
    foreach net_name [list $q_net] {
        foreach iterm [[find_net $net_name] getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {$spare_toward ne ""} {
        set critical_xs {}
        set critical_ys {}
        set toward 0
        set reached [dict create]
        foreach iterm [[find_net $q_net] getITerms] {
            set found [reached_registers [$iterm getInst] $spare_toward]
            if {[llength $found]} {
                incr toward
            }
            foreach target $found {
                dict set reached $target 1
            }
        }
        foreach target [dict keys $reached] {
            lassign [$target getLocation] cx cy
            lappend critical_xs $cx
            lappend critical_ys $cy
        }
        puts "eco: $register_name has $toward of [llength $xs] loads toward $spare_toward, which reach [llength $critical_xs] of its registers"
        if {[llength $critical_xs]} {
            set xs $critical_xs
            set ys $critical_ys
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

    # Take the nearest free spare flop
    set spare ""
    set best Inf
    foreach inst [spare_flops $master] {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best} {
            set best $distance
            set spare $inst
        }
    }
    if {$spare eq ""} {
        error "eco: no spare $master left for $register_name"
    }
    set spare_name [$spare getName]
    set twin [scan_twin [[$spare getMaster] getName]]
    if {$twin eq ""} {
        error "eco: [[$spare getMaster] getName] has no scan twin"
    }
    set clock_net [[$spare findITerm CLK] getNet]
    set location [$spare getLocation]
    set orient [$spare getOrient]

    # Drop the spare with its tie cell, keeping its place and clock leaf
    set tie [$block findInst ${spare_name}_tie]
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend touched [$net getName]
        }
    }
    odb::dbInst_destroy $spare
    if {$tie ne "NULL"} {
        set low [[$tie findITerm LO] getNet]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
        if {$low ne "NULL"} {
            odb::dbNet_destroy $low
        }
    }
    set flop [odb::dbInst_create $block [$db findMaster $twin] $register_name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    attach [$flop findITerm CLK] $clock_net
    [$flop findITerm Q] connect [find_net $q_net]
    foreach {pin value} $pins {
        eco_connect $flop $pin $value
    }
    foreach choice $choices {
        if {[[lindex $choice 0] getInst] eq $flop} {
            choose_nearest {*}$choice
        }
    }
    lappend new_cells $flop
    puts [format "eco: %s takes %s at (%.1f, %.1f) um on %s" [$flop getName] $spare_name \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$clock_net getName]]

    # Link it into the chain of the nearest scan flop of clk, ahead of that flop
    set next ""
    set best Inf
    lassign $location fx fy
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![scan_is_flop $inst] || [[$inst findITerm SCD] getNet] eq "NULL"} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
        if {$distance < $best && [scan_clock_root $inst] eq "clk"} {
            set best $distance
            set next $inst
        }
    }
    if {$next eq ""} {
        error "eco: no scan chain of clk for [$flop getName]"
    }
    set scan_in [[$next findITerm SCD] getNet]
    detach [$next findITerm SCD]
    attach [$next findITerm SCD] [find_net $q_net]
    attach [$flop findITerm SCD] $scan_in
    attach [$flop findITerm SCE] [[$next findITerm SCE] getNet]
    lappend touched [$scan_in getName] [[[$next findITerm SCE] getNet] getName] $q_net
    puts [format "eco: %s joins the chain ahead of %s, %.1f um away" [$flop getName] [$next getName] [expr {$best / double($dbu)}]]
}

# Where the revision names a critical loop, the new registers now stand by
# it, away from where the new gates were put while the registers had no
# place. The new gates are put again where their nets lead, so that a gate
# on a register's output does not stay by the register's other loads: one
# such gate of a reclaim bit stood about 1,000 um from the arbiter and took
# six buffers on its way there.
if {$spare_toward ne ""} {
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $new_cells {
            if {[dict exists $starts [$inst getName]] || [[$inst getMaster] isSequential]} continue
            set place [connected_middle $inst]
            if {$place ne ""} {
                $inst setLocation {*}$place
            }
        }
    }
}

# Remove the logic that no longer drives anything
# Only cells behind the disconnected nets are looked at, so that spares,
# whose outputs are open by design, stay.
set removed 0
set queue [lsort -unique $freed_nets]
while {[llength $queue]} {
    set net_name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [llength [$other getITerms]] > 1} {
            set busy 1
        }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        lappend touched [$other getName]
        if {[$iterm isInputSignal]} {
            lappend queue [$other getName]
        }
    }
    odb::dbInst_destroy $driver
    incr removed
    if {[llength [$net getITerms]] == 0} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        odb::dbNet_destroy $net
    }
}
puts "eco: $removed cells removed that drove nothing"
global_connect

# A check of the patch alone stops here, with the patched netlist, before
# any cell is placed or routed
if {[info exists env(FLOW_ECO_NETLIST)] && $env(FLOW_ECO_NETLIST) ne ""} {
    write_verilog -remove_cells $fill_cells $env(FLOW_ECO_NETLIST)
    puts "eco: patched netlist written to $env(FLOW_ECO_NETLIST), before placement"
    exit
}

# Legalize the new and swapped cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_regions
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Buffer the patch's nets ahead of routing, where the revision asks for it
# (FLOW_ECO_BUFFER_PATCH)
# A new register can stand far from some of its loads, as a reclaim bit by
# the arbiter does from the register read data, and the routed repair left
# such nets unbuffered at slews of 6 ns. The design repair runs here on
# wires estimated from the placement, with only the nets that the patch
# touched open to it: every other net is held by dont_touch for its course,
# so that the base's nets stay as they are. Its buffers are then legalized
# with every other cell locked, and routed with the patch's nets.
set eco_settings_file [file join [file dirname [info script]] eco_settings.tcl]
proc eco_buffer_patch {} {
    global block touched new_cells eco_settings_file
    source $eco_settings_file
    set open_nets [dict create]
    foreach net_name $touched {
        dict set open_nets $net_name 1
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set open_nets [$net getName] 1
            }
        }
    }
    set held {}
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $open_nets [$net getName]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        } elseif {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    estimate_parasitics -placement
    repair_design -slew_margin $::eco_patch_slew_margin -cap_margin $::eco_patch_cap_margin
    foreach net $held {
        $net setDoNotTouch 0
    }
    set buffered {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend buffered $inst
            lappend new_cells $inst
        }
    }
    puts "eco: [llength $buffered] cells added by the repair of the patch's nets before routing, [dict size $open_nets] nets open to it"
    if {[llength $buffered]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffered $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        join_regions
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
    }
}
if {[info exists env(FLOW_ECO_BUFFER_PATCH)] && $env(FLOW_ECO_BUFFER_PATCH) eq "1"} {
    eco_buffer_patch
}

# Route the nets that the patch touched
set rerouted 0
foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "eco: wires of $rerouted nets taken off for routing"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set limit {}
if {$env(FLOW_ROUTE_TIME_LIMIT) ne ""} {
    set limit [list -droute_time_limit $env(FLOW_ROUTE_TIME_LIMIT)]
}
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$limit

# Time the new wires, then repair on them
time_routed_wires
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {![llength [info procs eco_repair]]} {
    error "eco: the tools give no repair on routed wires (eco_repair)"
}
eco_repair

# Report on the repaired layout
puts "eco: [wiring_faults] wiring faults"
time_routed_wires
report_design_area
report_cell_count 5_3_eco
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_drv.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $reports/5_3_eco_hold_fast.rpt
save_stage 5_3_eco
