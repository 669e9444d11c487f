# Nets of the reclaim revision kept for the patch

# Keep the lane flags that take the place of the base's, and the single
# charge of each partition, as nets of their own, for the cuts of the patch
# (eco/reclaim.cuts)
set_dont_touch [get_nets {u_lookup_core/u_arbiter/take_lead[*] u_lookup_core/u_arbiter/take_follow[*]
    u_lookup_core/u_arbiter/take_double[*] u_lookup_core/u_arbiter/charge_one[*]}]

# Keep the base's flags and search results, and the second search's, so
# that the new logic is built on nets that the base layout already has
set_dont_touch [get_nets {u_lookup_core/u_arbiter/lead[*] u_lookup_core/u_arbiter/follow[*]
    u_lookup_core/u_arbiter/double[*] u_lookup_core/u_arbiter/has_one[*] u_lookup_core/u_arbiter/has_two[*]
    u_lookup_core/u_arbiter/found_lead u_lookup_core/u_arbiter/found_follow
    u_lookup_core/u_arbiter/lead_partition[*] u_lookup_core/u_arbiter/follow_partition[*]
    u_lookup_core/u_arbiter/spare_one[*] u_lookup_core/u_arbiter/spare_two[*]
    u_lookup_core/u_arbiter/spare_lead[*] u_lookup_core/u_arbiter/spare_follow[*]
    u_lookup_core/u_arbiter/found_spare_lead u_lookup_core/u_arbiter/found_spare_follow
    u_lookup_core/u_arbiter/spare_lead_partition[*] u_lookup_core/u_arbiter/spare_follow_partition[*]
    u_lookup_core/u_arbiter/none u_lookup_core/u_arbiter/single
    u_lookup_core/u_arbiter/spare_take_lead[*] u_lookup_core/u_arbiter/spare_take_follow[*]
    u_lookup_core/u_arbiter/spare_take_double[*]}]
