# Spare cells for the ECOs

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set spare_logic {}
set spare_ties {}

foreach {region pattern} $spare_regions {
    # Find the centroid of the region's cells
    set members {}
    set x_sum 0.0
    set y_sum 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        lappend members $inst
    }
    if {![llength $members]} {
        error "spares: no cells match $pattern"
    }
    set centre_x [expr {$x_sum / [llength $members]}]
    set centre_y [expr {$y_sum / [llength $members]}]

    # Start from the member nearest the centroid
    # The centroid itself can fall on a macro or its halo, as it does for
    # the fault queues, whose cells lie around their two SRAMs.
    set nearest ""
    set best Inf
    foreach inst $members {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    lassign [$nearest getLocation] anchor_x anchor_y
    puts [format "spares: %s centroid of %d cells at (%.1f, %.1f) um, spares from (%.1f, %.1f) um beside %s" \
        $region [llength $members] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
        [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}] [$nearest getName]]

    # Make each spare with a tie cell at its left
    # Every input but the clock goes to the tie cell's low output, so that
    # each flop is held in reset and no gate switches. Outputs stay open.
    set slot 0
    set rows [expr {int(ceil([tcl::mathop::+ {*}[dict values [dict get $spare_counts $region]]] / double($spare_columns)))}]
    foreach {cell count} [dict get $spare_counts $region] {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        set kind [regsub {_[0-9]+$} [regsub {^.*__} $cell {}] {}]
        for {set index 0} {$index < $count} {incr index} {
            set name spare_${region}_${kind}_$index
            set x [expr {round($anchor_x + ($slot % $spare_columns - $spare_columns / 2.0) * $spare_column_pitch * $dbu)}]
            set y [expr {round($anchor_y + ($slot / $spare_columns - $rows / 2) * $row_height * $dbu)}]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set low [odb::dbNet_create $block ${name}_low]
            [$tie findITerm LO] connect $low
            set spare [odb::dbInst_create $block $master $name]
            $spare setLocation [expr {$x + [$tie_master getWidth] + round(2 * $site_width * $dbu)}] $y
            $spare setPlacementStatus PLACED
            set sequential 0
            foreach iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                    set sequential 1
                } else {
                    $iterm connect $low
                }
            }
            if {!$sequential} {
                lappend spare_logic $name
            }
            lappend spare_ties ${name}_tie
            incr slot
        }
    }
    puts "spares: $slot cells and as many tie cells in region $region"
}
global_connect

# Keep repair off the gates and tie cells
# The flops stay free, because the clock tree moves every register's clock
# pin onto its leaves and may not touch a cell under dont_touch.
set_dont_touch [get_cells [concat $spare_logic $spare_ties]]
puts "spares: [llength $spare_logic] gates and [llength $spare_ties] tie cells kept from repair"
