# Timing reserve of the flow

# Keep 2.5 ns in hand on the arbiter's one-cycle loop
# The slot reclaim change adds an any-request reduction and a select in
# series with the first grant, and it must land without touching the loop's
# logic. Synthesis and repair read this file, sign-off never does, so the
# reserve is built into the layout and not into the constraints.
set arbiter_loop {}
foreach cell [all_registers -cells] {
  if {[string match {u_lookup_core[./]u_arbiter[./]*} [get_full_name $cell]]} {
    lappend arbiter_loop $cell
  }
}
if {[llength $arbiter_loop] == 0} {
  error "reserve: no registers of u_lookup_core.u_arbiter"
}
set_path_margin -setup 2.5 -from $arbiter_loop -to $arbiter_loop
