# MMU constraints

# Pick the mode
# Sign-off names its mode (func or shift) in SIGNOFF_MODE. Without it the
# file gives the flow's own mode: functional clocks, with scan_en and
# test_mode left free so that placement and repair see the shift paths too.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[lsearch -exact {flow func shift} $sdc_mode] < 0} {
  error "constraints: unknown mode $sdc_mode"
}
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc
source $sdc_dir/test_pins.sdc
source $sdc_dir/boundary.sdc
source $sdc_dir/derates.sdc
source $sdc_dir/macros.sdc

# Measure the clock arrival for the port budgets
set signoff_home /opt/signoff
if {[info exists ::env(SIGNOFF_HOME)]} {
  set signoff_home $::env(SIGNOFF_HOME)
}
source $signoff_home/sdc.tcl
set clock_edge(clk) [at_mean_arrival clk]
set clock_edge(reg_clk) [at_mean_arrival reg_clk]

source $sdc_dir/ports_request.sdc
source $sdc_dir/ports_response.sdc
source $sdc_dir/axi.sdc
source $sdc_dir/interrupts.sdc
source $sdc_dir/register.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc
