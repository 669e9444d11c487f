The spine is placed at its own density
======================================

In run 8 the spine region held about 500,000 um2 of cells in 1,090,000 um2,
46% on average, but global placement packed its centre to the target
density of 62% and left both ends of the spine empty. The spine's centre
then overflowed in both directions, by 10 to 30%.

Run 9 lowers the placement density from 0.62 to 0.50 (``place_density``),
just above the spine's average, so that the spine spreads over its whole
width. The port bands hold 39% and are not bound by it. Both runs place the
same netlist (97,000 synthesized cells).

=================================  ============  ============
Figure                             Run 8         Run 9
=================================  ============  ============
Spine cell density, centre         62 to 70%     50 to 55%
Spine cell density, ends           0 to 27%      20 to 50%
Overflowing share of the die       11%           11%
Worst gcell                        170%          169%
Tracks over 115%                   31,792        11,684
Gcell edges short of tracks        5             7
WNS at global route (ns)           -3.122        -2.375
=================================  ============  ============

The overflow is now spread thinly over the whole spine: most overflowing
gcells ask for 10% more than their capacity. The spine needs more room for
wires, which `groute_spine_height.rst <groute_spine_height.rst>`_ takes up.
