# Floorplan of the mmu level

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
open_stage netlist
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Measure the scan netlist
# Flops are counted at the size of their scan twins, which replace them
# right after the rows are made.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan: cells %.0f um2, %d macros %.0f um2" $cell_area [llength $macros] $macro_area]

# Place the frozen outline
# The die was sized at RTL freeze from the netlist of that time at 54%
# utilization, and stays fixed so that later netlists land in the same
# floorplan. The core is a whole number of sites and rows inside it.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
lassign $die_size die_width die_height
set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site unithd
foreach layer {li1 met1 met2 met3 met4 met5} {
    make_tracks $layer
}

# Swap in the scan flops
scan_swap

# Sort the macros by kind
set tlb_macros {}
set north_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    switch [[$inst getMaster] getName] {
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend tlb_macros $inst }
        sky130_sram_1kbyte_1rw1r_32x256_8 { lappend north_macros $inst }
        default { error "floorplan: unexpected macro [$inst getName]" }
    }
}
if {[llength $tlb_macros] != 8 || [llength $north_macros] != 4} {
    error "floorplan: expected 8 TLB and 4 north macros"
}
set tlb_width [um [[[lindex $tlb_macros 0] getMaster] getWidth]]
set tlb_height [um [[[lindex $tlb_macros 0] getMaster] getHeight]]
set north_width [um [[[lindex $north_macros 0] getMaster] getWidth]]
set north_height [um [[[lindex $north_macros 0] getMaster] getHeight]]

# Share the height between the bands
set free_height [expr {$core_height - 2 * $tlb_height - $north_height}]
set share_total [tcl::mathop::+ {*}[dict values $band_shares]]
foreach {band share} $band_shares {
    set band_height($band) [expr {$free_height * $share / $share_total}]
}
puts [format "floorplan: bands south %.0f, spine %.0f, middle %.0f, north %.0f um" \
    $band_height(south_channel) $band_height(spine) $band_height(middle_channel) $band_height(north_band)]

# Put a row's top edge on the routing-friendly grid
proc row_bottom {bottom height} {
    set top [expr {$bottom + $height}]
    set steps [expr {round(($top - $::macro_grid_offset) / $::macro_grid_step)}]
    set top [expr {$steps * $::macro_grid_step + $::macro_grid_offset}]
    return [expr {$top - $height}]
}

set row1_y [row_bottom [expr {$core_y0 + $band_height(south_channel)}] $tlb_height]
set row2_y [row_bottom [expr {$row1_y + $tlb_height + $band_height(spine)}] $tlb_height]
set north_y [row_bottom [expr {$row2_y + $tlb_height + $band_height(middle_channel)}] $north_height]
set spine_y0 [expr {$row1_y + $tlb_height + $macro_halo}]
set spine_y1 [expr {$row2_y - $macro_halo}]

# Spread four TLB macros over each row's whole width
# The outer channels carry the west and east pins of the end macros, the
# inner ones the wires that go round the rows.
foreach row {1 2} shares $tlb_gap_shares edge_gap $tlb_edge_gaps {
    set inner_width [expr {$core_width - 4 * $tlb_width - 2 * $edge_gap}]
    set x [expr {$core_x0 + $edge_gap}]
    set total [tcl::mathop::+ {*}$shares]
    set gaps($row) {}
    for {set column 0} {$column < 4} {incr column} {
        set tlb_x($row,$column) [snap $x $site_width]
        set gap [expr {$inner_width * [lindex $shares $column] / double($total)}]
        lappend gaps($row) [format %.0f $gap]
        set x [expr {$x + $tlb_width + $gap}]
    }
}
set north_span [expr {4 * $north_width + 2 * $north_gap + $north_centre_gap}]
set north_x0 [expr {$core_x0 + ($core_width - $north_span) / 2}]
puts [format "floorplan: channels between TLB macros %s um in row 1 and %s um in row 2, %s um at the ends; north row %.0f um wide" \
    [lrange $gaps(1) 0 2] [lrange $gaps(2) 0 2] $tlb_edge_gaps $north_span]

# Face port 0 of both TLB rows to the spine
# Port 0 carries the fill's writes and pipe B's reads, port 1 only pipe A's
# reads, so port 1 is the one whose wires go round the rows.
set placements {}
set next_macro 0
foreach row {1 2} row_y [list $row1_y $row2_y] orient $tlb_row_orients {
    for {set column 0} {$column < 4} {incr column} {
        lappend placements [lindex $tlb_macros $next_macro] $tlb_x($row,$column) $row_y $orient
        incr next_macro
    }
}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$north_x0 + $column * ($north_width + $north_gap)}]
    if {$column >= 2} {
        set x [expr {$x + $north_centre_gap - $north_gap}]
    }
    set x [snap $x $site_width]
    lappend placements [lindex $north_macros $column] $x $north_y $north_row_orient
}
foreach {macro x y orient} $placements {
    $macro setOrient $orient
    $macro setLocation [dbu $x] [dbu $y]
    $macro setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$macro getName] $x $y $orient]
}

# Block the channels between macros for placement
# The placer fills them with logic whose wires then crowd the channels.
# Repair and the legalizer may still put buffers there.
foreach row {1 2} y [list $row1_y $row2_y] {
    set edges [list $core_x0]
    for {set column 0} {$column < 4} {incr column} {
        lappend edges $tlb_x($row,$column) [expr {$tlb_x($row,$column) + $tlb_width}]
    }
    lappend edges $core_x1
    foreach {left right} $edges {
        if {$right - $left < 1.0} continue
        foreach mouth_y [list $y [expr {$y + $tlb_height - $mouth_depth}]] {
            set mouth [odb::dbBlockage_create $block [dbu $left] [dbu $mouth_y] [dbu $right] [dbu [expr {$mouth_y + $mouth_depth}]]]
            $mouth setSoft
        }
    }
}

# Give each port a slot of the west or east edge
# The ports stack down the spine's ends, from the north, so that the buses
# that reach every port stay in the spine.
set lower_y0 [expr {$spine_y0 + $port_slot_margin}]
set lower_y1 [expr {$spine_y1 - $port_slot_margin}]
set height [expr {($lower_y1 - $lower_y0) / 8}]
set width $port_band_width
for {set port 0} {$port < 16} {incr port} {
    set top [expr {$lower_y1 - ($port % 8) * $height}]
    set bottom [expr {$top - $height}]
    set port_slot($port) [list $bottom $top]
    if {$port < 8} {
        set left $core_x0
        set right [expr {$core_x0 + $width}]
    } else {
        set left [expr {$core_x1 - $width}]
        set right $core_x1
    }
    set region [odb::dbRegion_create $block port_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set group [odb::dbGroup_create $region port_$port]
    set pattern [format $port_pattern $port]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "floorplan: region port_%d holds %d cells in %.0f x %.0f um" $port $members $width $height]
}

# Make the spine region between TLB rows 1 and 2
# It holds the arbiter, both pipes, the valid and owner store, the fill unit,
# the sequencer, the wait sets and the lookup core's own logic, so that the
# store's reads and the pipes' exchanges stay inside it.
set middle_x0 [expr {$core_x0 + $port_band_width}]
set middle_x1 [expr {$core_x1 - $port_band_width}]
set region [odb::dbRegion_create $block spine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $middle_x0] [dbu $spine_y0] [dbu $middle_x1] [dbu $spine_y1]
set group [odb::dbGroup_create $region spine]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set member [expr {[string first . [string range $name [string length $spine_own_cells.] end]] < 0
        && [string match $spine_own_cells.* $name]}]
    foreach pattern $spine_patterns {
        if {[string match $pattern $name]} {
            set member 1
        }
    }
    if {$member && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
    }
}
puts "floorplan: region spine holds $members cells"

# Place the pins of a list of ports evenly along one edge
proc place_pin_run {names edge layer first last} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {($last - $first) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$first + ($index + 0.5) * $pitch}]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $::die_width $along] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# List a port group's pins in field order, bits from 0 up
proc port_group_pins {port} {
    set names {}
    foreach field $::port_fields {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq "p${port}_$field"} {
                lappend bits [list -1 $name]
            } elseif {[regexp "^p${port}_$field\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            error "floorplan: no port p${port}_$field"
        }
        foreach item [lsort -integer -index 0 $bits] {
            lappend names [lindex $item 1]
        }
    }
    return $names
}

# Place the port pins, each port in its own section of its edge
# Within a section the pins run from north to south in field order.
for {set port 0} {$port < 16} {incr port} {
    lassign $port_slot($port) bottom top
    set names [lreverse [port_group_pins $port]]
    place_pin_run $names [expr {$port < 8 ? "west" : "east"}] $side_pin_layer $bottom $top
}

# List the north pins, group by group
proc north_group_pins {group} {
    set names {}
    set kind [lindex $group 0]
    if {$kind eq "scan"} {
        lassign $group kind first last
        for {set chain $first} {$chain <= $last} {incr chain} {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
        return $names
    }
    foreach pattern [lrange $group 1 end] {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $::north_placed} {
                regexp {\[([0-9]+)\]$} $name -> bit
                if {![info exists bit]} {
                    set bit -1
                }
                lappend matched [list [regsub {\[[0-9]+\]$} $name ""] $bit $name]
                unset bit
            }
        }
        set matched [lsort -integer -index 1 $matched]
        foreach item [lsort -dictionary -index 0 $matched] {
            lappend names [lindex $item 2]
            lappend ::north_placed [lindex $item 2]
        }
    }
    return $names
}

# Place the north pins with the clock at the middle of the edge
# Groups before the clock's share the west half, those after it the east half.
set north_placed {}
set west_names {}
set east_names {}
set clock_names {}
set seen_clock 0
foreach group $north_groups {
    set names [north_group_pins $group]
    if {"clk" in $names} {
        set clock_names $names
        set seen_clock 1
    } elseif {$seen_clock} {
        lappend east_names {*}$names
    } else {
        lappend west_names {*}$names
    }
}
set centre [expr {$die_width / 2}]
set clock_span [expr {20.0 * [llength $clock_names]}]
place_pin_run $west_names north $north_pin_layer $north_x0 [expr {$centre - $clock_span / 2}]
place_pin_run $clock_names north $north_pin_layer [expr {$centre - $clock_span / 2}] [expr {$centre + $clock_span / 2}]
place_pin_run $east_names north $north_pin_layer [expr {$centre + $clock_span / 2}] [expr {$north_x0 + $north_span}]
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "floorplan: pin [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced} {
    error "floorplan: $unplaced pins without a place"
}

# Keep signals on met1 to met4
set_routing_layers -signal $signal_layers -clock $clock_layers

# Insert taps, with rows cut back from the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Find the registers that capture a macro's read data
# They lie behind the dout net, at most a few gates on (the fault queues
# choose between a write and the macro in front of their head registers).
proc capture_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            lappend found $inst
            continue
        }
        if {$depth == 0} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[capture_registers [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# Note the rows and what the taps take of them
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Give a register the free place nearest the x it asks for, in the first row
# of the list that has one within reach, or nothing
proc capture_slot {inst want_x rows reach} {
    set width [[$inst getMaster] getWidth]
    set site [dbu $::site_width]
    foreach y $rows {
        set near {}
        if {[dict exists $::taken $y]} {
            foreach item [dict get $::taken $y] {
                if {[lindex $item 1] > $want_x - $reach - $width && [lindex $item 0] < $want_x + $reach + $width} {
                    lappend near $item
                }
            }
        }
        foreach span [dict get $::row_spans $y] {
            lassign $span row_x0 row_x1
            for {set step 0} {$step <= $reach / $site} {incr step} {
                foreach sign {1 -1} {
                    set x [expr {$row_x0 + round(double($want_x + $sign * $step * $site - $row_x0) / $site) * $site}]
                    if {$x < $row_x0 || $x + $width > $row_x1} continue
                    set free 1
                    foreach item $near {
                        if {$x < [lindex $item 1] && [lindex $item 0] < $x + $width} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        dict lappend ::taken $y [list $x [expr {$x + $width}]]
                        return [list $x $y]
                    }
                }
            }
        }
    }
    return ""
}

# Put the read capture registers in the rows in front of each macro's dout pins
# Read data leaves the macros after the falling edge, and the dout pins may
# drive 27.6 fF. The registers are placed there and held (FIRM), so that
# placement and repair build the rest around them.
set captured 0
set capture_seen {}
set capture_reach [dbu 60.0]
foreach macro $macros {
    set box [$macro getBBox]
    set halo [dbu $macro_halo]
    set wanted {}
    foreach iterm [$macro getITerms] {
        if {![string match {dout*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set south [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
        foreach inst [capture_registers [$iterm getNet] 2] {
            if {[dict exists $capture_seen $inst]} continue
            dict set capture_seen $inst 1
            lappend wanted [list $pin_x $south $inst]
        }
    }
    foreach item [lsort -integer -index 0 $wanted] {
        lassign $item pin_x south inst
        set width [[$inst getMaster] getWidth]
        set rows {}
        foreach y [dict keys $row_spans] {
            set row_top [expr {$y + [dbu $row_height]}]
            if {($south && $row_top <= [$box yMin] - $halo) || (!$south && $y >= [$box yMax] + $halo)} {
                lappend rows [list [expr {$south ? [$box yMin] - $row_top : $y - [$box yMax]}] $y]
            }
        }
        set rows [lmap pair [lsort -integer -index 0 $rows] { lindex $pair 1 }]
        set slot [capture_slot $inst [expr {$pin_x - $width / 2}] $rows $capture_reach]
        if {$slot eq ""} {
            error "floorplan: no room for [$inst getName] at [$macro getName]"
        }
        # Set the orientation first, since the database turns a placed cell
        # about its origin: the other way round, every register in a flipped
        # row came out a row lower, inside the halo, and the legalizer then
        # moved it off its pin (up to 170 um on layout run 50)
        $inst setOrient [dict get $row_orients [lindex $slot 1]]
        $inst setLocation {*}$slot
        $inst setPlacementStatus FIRM
        incr captured
    }
    puts [format "floorplan: %d read capture registers at %s" [llength $wanted] [$macro getName]]
}
puts "floorplan: $captured read capture registers placed at their macros"

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Report and save
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "floorplan: scan netlist cells %.0f um2, utilization %.2f%% of the core" \
    $placed_area [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
save_stage 2_floorplan
