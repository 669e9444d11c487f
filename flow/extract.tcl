# Wires of a routed layout at one corner

# Read the layout from its DEF
read_lef $env(FLOW_TECH_LEF)
read_lef $env(FLOW_CELL_LEF)
foreach lef $env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_def $env(VIEW_DEF)

# Give the cuts the kit's resistances, which sign-off takes
# The technology LEF gives via3 0.38 ohm and via4 0.006 ohm, against 3.41
# and 0.38 ohm in the kit's resistance tables.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the corner's rules and write the wires
define_process_corner -ext_model_index 0 $env(VIEW_RC_RULES)
extract_parasitics -ext_model_file $env(VIEW_RC_RULES)
write_spef $env(VIEW_SPEF)
puts "extract: $env(VIEW_CORNER) wires extracted with [file tail $env(VIEW_RC_RULES)]"
