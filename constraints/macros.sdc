# SRAM macros

set sram_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Derate the macros by 10%
# Their Liberty has the typical corner only, and the wider derate stands in
# for the slow and fast corners that it lacks.
foreach name $sram_cells {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$name]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$name]
}

# Limit every slew to 0.75 ns
# The address and mask pins of the macros ask for 0.04 ns in their Liberty,
# which no cell of the library can drive, and the flow reads a copy of the
# view without it. This bound holds them instead, since their setup and hold
# tables are flat in slew. It is half the library's own limit elsewhere.
set_max_transition 0.75 [current_design]
