# Nets of the reclaim revision kept for the patch

# Keep the inputs of the lane assignment that take the place of the budget
# flags and the turn pointer as nets of their own, for the cuts of the
# patch (eco/reclaim.cuts)
set_dont_touch [get_nets {u_lookup_core/u_arbiter/lane_one[*] u_lookup_core/u_arbiter/lane_two[*]
    u_lookup_core/u_arbiter/lane_turn[*]}]

# Keep whether a partition has one or two eligible requesters while no
# invalidation holds the grants, which both the lane flags and the new logic
# read, and the read data of the base ahead of the reclaim bit, whose
# function the base layout has
set_dont_touch [get_nets {u_lookup_core/u_arbiter/ready_one[*] u_lookup_core/u_arbiter/ready_two[*]
    u_reg_file/rdata[1]}]
