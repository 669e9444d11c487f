# Arbiter loop slack against its reserve

source [file join [file dirname [info script]] settings.tcl]
set corner $env(FLOW_CLOCK_CORNER)
if {[info exists env(FLOW_ARBITER_RESERVE)] && $env(FLOW_ARBITER_RESERVE) ne ""} {
    set reserve $env(FLOW_ARBITER_RESERVE)
} else {
    set reserve $arbiter_reserve
}

# Read the layout, this corner's views and its wires
set check arbiter_check
source [file join [file dirname [info script]] check_layout.tcl]

# Time the loop from the arbiter's registers back to them
set loop {}
foreach cell [all_registers -cells] {
    if {[string match {u_lookup_core[./]u_arbiter[./]*} [get_full_name $cell]]} {
        lappend loop $cell
    }
}
if {[llength $loop] == 0} {
    error "arbiter_check: no registers of u_lookup_core.u_arbiter"
}
set paths [find_timing_paths -path_delay max -from $loop -to $loop -sort_by_slack]
if {[llength $paths] == 0} {
    error "arbiter_check: no timed path within the arbiter"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
puts [format "arbiter_check: %s: %d registers, worst loop path %s to %s" $corner [llength $loop] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
report_checks -path_delay max -from $loop -to $loop -format full_clock_expanded -digits 3
set verdict [expr {$slack >= $reserve ? "pass" : "FAIL"}]
puts [format "arbiter_check: %s: loop slack %.3f ns, reserve %.3f ns: %s" $corner $slack $reserve $verdict]
if {$verdict eq "FAIL"} {
    error "arbiter_check: the loop keeps less than its reserve"
}
