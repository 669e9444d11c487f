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

# Load both corners, so that repair sees slow setup and fast hold
define_corners slow fast
foreach lib $env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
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
    if {$stage in {4_cts 5_1_groute 5_2_route 6_final}} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FLOW_SDC)
    source $::env(FLOW_RC)
    set_dont_use $::env(FLOW_DONT_USE)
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
