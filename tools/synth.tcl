# Synthesis of the mmu level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# Read the libraries, slow corner first for the time unit and the SRAMs last
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEFS)
set_dont_use -quiet $env(SYNTH_DONT_USE)

# Keep every register of the text until the outline is frozen, so that the
# RTL check of sign-off can pair them, and never store a complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group every cell under its module, for placement regions by instance name
set_keep_hierarchy -all -across

# Keep the borders of the modules that an ECO pairs nets in, so that their
# nets keep the names of the text
if {[info exists env(SYNTH_KEEP_MODULES)] && $env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$env(SYNTH_KEEP_MODULES)
}

# Override top parameters for a trial, such as MICRO_TLB_ENTRIES=12
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach setting $env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)
read_sdc $env(SYNTH_RESERVE)
if {[info exists env(SYNTH_EXTRA_SDC)]} {
    foreach constraints $env(SYNTH_EXTRA_SDC) {
        read_sdc $constraints
    }
}

# Build for the clock at high effort
# The reserve file holds the arbiter loop 2.5 ns inside the clock. The
# balanced goal stops at the clock, where the speed goal went on to about
# 6.9 ns and paid for it with a sixth more cells.
file delete -force $env(SYNTH_STAGES)
synthesize -effort high -stages $env(SYNTH_STAGES)

report_results
report_cell_usage
report_checks -path_count 5 -format end
write_netlist -flat -paths $out

# Show the arbiter loop under its reserve
set arbiter_loop [get_cells u_lookup_core/u_arbiter/*]
report_checks -from $arbiter_loop -to $arbiter_loop -path_count 3
