# Design and views for every layout stage

source [file join [file dirname [info script]] settings.tcl]
set build $env(FLOW_BUILD)
set top $env(FLOW_TOP)

# Read the kit and SRAM views
read_lef $env(FLOW_TECH_LEF)
read_lef $env(FLOW_CELL_LEF)
foreach lef $env(FLOW_SRAM_LEFS) {
    read_lef $lef
}

# Load the three corners, so that repair sees slow setup and hold at each
define_corners slow typical fast
foreach lib $env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FLOW_TYPICAL_LIBS) {
    read_liberty -corner typical $lib
}
foreach lib $env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Open the design, from the netlist or from the last stage
proc open_stage {stage} {
    if {$stage eq "netlist"} {
        read_verilog $::env(FLOW_NETLIST)
        link_design $::top
    } else {
        read_db $::build/$stage.odb
    }
    # Read the constraints with propagated clocks once the tree stands
    if {$stage in {4_cts 5_1_groute 5_2_route 5_3_eco 5_4_antenna 5_5_close 5_6_antenna 6_final}} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FLOW_SDC)
    source $::env(FLOW_RC)
    estimate_by_rules
    set_dont_use $::env(FLOW_DONT_USE)
}

# Estimate wires on placement from the extraction rules; plain OpenROAD
# estimates from the layer values of the layout platform alone
proc estimate_by_rules {} {
}

# Extract the routed wires and hand them to the timer
proc time_routed_wires {} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $::build/extracted.spef
    read_spef $::build/extracted.spef
}

# Count faults of the routed wiring; plain OpenROAD has no such count
proc wiring_faults {} {
    return "uncounted"
}

# The tools' own versions of these, where the make include names them
if {[info exists env(FLOW_HOOKS)] && $env(FLOW_HOOKS) ne ""} {
    source $env(FLOW_HOOKS)
}

# Read the flow's own timing reserve, for the steps that repair
proc read_reserve {} {
    uplevel #0 [list source $::env(FLOW_RESERVE)]
    puts "setup: [llength $::arbiter_loop] arbiter registers held to their reserve"
}

proc save_stage {stage} {
    write_def $::build/$stage.def
    write_db $::build/$stage.odb
    write_verilog $::build/$stage.v
}

# Put every cell that stands in a region but belongs to no group into that
# region's group. Repair buffers join no group, and the legalizer would else
# move them out of the region, hundreds of microns from their loads.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "regions: $joined cells joined the group of the region they stand in"
}

# Count the placed cells, without taps, fill and macros
proc report_cell_count {stage} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr count
    }
    puts "$stage: $count cells"
}
