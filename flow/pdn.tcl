# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay met1 rails, met4 straps and the SoC's met5 straps
# The met5 offset is counted from the core, so it is moved by the core's own
# offset to land at 90 um from the die's south edge.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_die_offset - $core_y0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs' met4 rings from the met5 straps above them
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
