# Repair settings of a functional ECO revision on the routed base
#
# The base's routed repair aims 0.20 ns above the setup limit and 0.12 ns
# above the hold limit, with a 15% slew margin and extra rounds (flow
# settings, section Routed repair). On the revision's layout that repair
# takes again every path that the new extraction reads a little under those
# margins: on layout run 56 it added 190 buffers to the overflow revision,
# 92 of them for hold on scan inputs that the patch never touched. A
# revision therefore aims lower, with a margin for what the flow's timing
# reads better than sign-off's: in setup 12 ps on layout run 58, 62 ps on
# run 56 and 77 ps on run 53; in hold 30 ps on run 58 and up to 115 ps on
# port inputs on run 50, which the patches do not reach.

# Setup and hold slack to aim for (ns)
set ::eco_patch_setup_margin 0.10
set ::eco_patch_hold_margin 0.08

# Slew and capacitance margins of repair_design (%)
set ::eco_patch_slew_margin 10
set ::eco_patch_cap_margin 10

# Rounds of repair
set ::eco_patch_rounds 4
