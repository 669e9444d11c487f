# Layout picture

read_lef $env(FLOW_TECH_LEF)
read_lef $env(FLOW_CELL_LEF)
foreach lef $env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_def $env(FLOW_PICTURE_DEF)

# Drop the power grid and the taps from this session, since at this scale they hide the cells
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}

# Save about 1200 pixels across. Cells are not drawn at coarser scales, so
# the picture is scaled down afterwards.
set die [$block getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width_um / 1200.0}] $env(FLOW_PICTURE)
