# Cut points of the reclaim patch on the base layout

# Each line pairs a register's output of the base layout, named as
# REGISTER/Q, with the revision's net that takes its place in every reader
# but the scan chain. The revision feeds the base's lane assignment through
# its inputs (doc/interface.rst, section Revision reclaim, and the
# arbiter's comments): lane_one stands for the budget flag allow_one. The
# patch also cuts every other layout net with the same function, such as
# the buffers that repair put behind these registers, once each is proved
# a copy. The logic behind the cuts, the lane assignment, the grant select,
# the pointers, the turn and the charges, is then the base's and stays.
u_lookup_core.u_arbiter.allow_one[0]$_DFF_PP1_/Q     u_lookup_core.u_arbiter.lane_one[0]
u_lookup_core.u_arbiter.allow_one[1]$_DFF_PP1_/Q     u_lookup_core.u_arbiter.lane_one[1]
u_lookup_core.u_arbiter.allow_one[2]$_DFF_PP1_/Q     u_lookup_core.u_arbiter.lane_one[2]
u_lookup_core.u_arbiter.allow_one[3]$_DFF_PP1_/Q     u_lookup_core.u_arbiter.lane_one[3]
