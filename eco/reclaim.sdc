# Nets of the reclaim revision kept for the patch

# Keep the inputs of the lane assignment that take the place of the budget
# flags for one grant as nets of their own, for the cuts of the patch
# (eco/reclaim.cuts)
set_dont_touch [get_nets {u_lookup_core/u_arbiter/lane_one[*]}]

# Keep the read data of the base ahead of the reclaim bit, whose function
# the base layout has
set_dont_touch [get_nets {u_reg_file/rdata[1]}]
