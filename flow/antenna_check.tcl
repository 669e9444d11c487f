# Antenna check of the repaired layout on sign-off's views
#
# The router's own check reads the kit's cell LEF, in which the antenna
# diode has a gate area as well as its diffusion; it so passed 178 nets of
# layout run 42 that sign-off found over the ratio. This script runs
# OpenROAD's check on the repaired layout with the layout platform's views,
# which sign-off reads, and the antenna stage buffers the pins that it lists.

read_lef $env(FLOW_TECH_LEF)
read_lef $env(FLOW_CELL_LEF)
foreach lef $env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_def $env(FLOW_CHECK_DEF)
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    error "antenna_check: the layout has no routed net"
}
check_antennas -report_file $env(FLOW_ANTENNA_REPORT)
