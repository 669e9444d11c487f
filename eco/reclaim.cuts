# Cut points of the reclaim patch on layout run 58

# Each line pairs a net of the base layout with the revision's net that
# takes its place in every reader. The layout nets carry the lane flags of
# the base RTL, lead, follow and double of each partition, or the
# complement where the name starts with ~. The patch also cuts every other
# layout net with the same function, which repair made as copies. The nets
# were found by simulating a synthesis of the base RTL that kept the flags.
u_lookup_core.u_arbiter._1182_       u_lookup_core.u_arbiter.take_lead[0]
u_lookup_core._5629_                 u_lookup_core.u_arbiter.take_lead[1]
u_lookup_core.u_arbiter._1224_       u_lookup_core.u_arbiter.take_lead[2]
u_lookup_core.u_arbiter._1138_       u_lookup_core.u_arbiter.take_lead[3]
u_lookup_core._5544_                 u_lookup_core.u_arbiter.take_follow[0]
u_lookup_core._5635_                 u_lookup_core.u_arbiter.take_follow[1]
u_lookup_core._5534_                 u_lookup_core.u_arbiter.take_follow[2]
u_lookup_core._5538_                 u_lookup_core.u_arbiter.take_follow[3]
u_lookup_core.u_arbiter._1272_       u_lookup_core.u_arbiter.take_double[0]
u_lookup_core._5664_                 u_lookup_core.u_arbiter.take_double[1]
u_lookup_core.u_arbiter._1228_       u_lookup_core.u_arbiter.take_double[2]
u_lookup_core._5568_                 u_lookup_core.u_arbiter.take_double[3]

# The single charge of partitions 0, 2 and 3, which the base layout has as
# a net of its own
net210869                            u_lookup_core.u_arbiter.charge_one[0]
~u_lookup_core.u_arbiter._1324_      u_lookup_core.u_arbiter.charge_one[2]
u_lookup_core.u_arbiter._1306_       u_lookup_core.u_arbiter.charge_one[3]

# Partition 3's pointer is not cut at the two selects that the base reads
# in place of its double flag (~net210658, ~_1369_). They differ from the
# flag in states that random words rarely reach, and with them cut the
# pointer's fill position (upper[67]) took the wrong value.

# The revision selects the single charge between the two searches, where
# the base takes it from the flags. It is given here as the same function
# of the new flags, so that the logic behind it matches the base layout's.
u_lookup_core.u_arbiter.charge_one[0] = sky130_fd_sc_hd__o21ba_1 A1=u_lookup_core.u_arbiter.take_lead[0] A2=u_lookup_core.u_arbiter.take_follow[0] B1_N=u_lookup_core.u_arbiter.take_double[0]
u_lookup_core.u_arbiter.charge_one[1] = sky130_fd_sc_hd__o21ba_1 A1=u_lookup_core.u_arbiter.take_lead[1] A2=u_lookup_core.u_arbiter.take_follow[1] B1_N=u_lookup_core.u_arbiter.take_double[1]
u_lookup_core.u_arbiter.charge_one[2] = sky130_fd_sc_hd__o21ba_1 A1=u_lookup_core.u_arbiter.take_lead[2] A2=u_lookup_core.u_arbiter.take_follow[2] B1_N=u_lookup_core.u_arbiter.take_double[2]
u_lookup_core.u_arbiter.charge_one[3] = sky130_fd_sc_hd__o21ba_1 A1=u_lookup_core.u_arbiter.take_lead[3] A2=u_lookup_core.u_arbiter.take_follow[3] B1_N=u_lookup_core.u_arbiter.take_double[3]
