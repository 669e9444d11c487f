# Layout and wires for the checks of a routed or placed layout

# Read the layout and this corner's views
read_lef $env(FLOW_TECH_LEF)
read_lef $env(FLOW_CELL_LEF)
foreach lef $env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_liberty $env(FLOW_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach lib $env(FLOW_SRAM_LIBS) {
    read_liberty $lib
}
read_def $env(FLOW_CHECK_DEF)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
source $env(FLOW_RC)

# Read the routed wires from the sign-off run's extraction of this corner
# where a folder of them is given, else estimate them from the placement
if {[info exists env(FLOW_CHECK_SPEF_DIR)] && $env(FLOW_CHECK_SPEF_DIR) ne ""} {
    set spef $env(FLOW_CHECK_SPEF_DIR)/$corner.spef
    if {![file exists $spef]} {
        error "$check: no extracted wires for $corner in $env(FLOW_CHECK_SPEF_DIR)"
    }
    read_spef $spef
    puts "$check: $corner: wires read from $spef"
} else {
    estimate_parasitics -placement
    puts "$check: $corner: wires estimated from the placement"
}
