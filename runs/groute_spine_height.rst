The spine takes height from the channels
========================================

After run 9 the spine overflowed by about 10% across its whole area, which
is 11% of the die. Two fixes were tried, each from a cause.

Run 10 extended the spine region up into the open centre of row 2, to give
the spine's crowded centre 280,000 um2 more. It made things worse. The
pipes followed their port 0 reads up into the opening, and their wires
then crowded the west face of the eastern row 2 macro (its ``clk0``,
``csb0`` and ``web0`` pins) and crossed row 3 over its centre macro, with
6,700 overflowing gcells over macros. The extension was taken out.

Run 11 instead makes the spine 560 um tall and the channels smaller: the
south channel 50 um, the middle channel 80 um, the upper channel 100 um and
the north band 100 um. All four held under 5% of the cell area, and each
still carries the macro pins that face it. Runs 10 and 11 share a netlist
(94,741 synthesized cells, new RTL of the lookup core), and so does run 12,
which repeats run 9's floorplan on it to tell the floorplan from the RTL.

::

    run 12: 13% of the die ..., up to 514% near (1269.6, 1504.2) um.
            With 34006 tracks over 115% and 7890 gcell edges short of free tracks
    run 11:  8% of the die ..., up to 386% near (1255.8, 1545.6) um.
            With 9967 tracks over 115% and 1876 gcell edges short of free tracks

=================================  ============  ============  ============
Figure                             Run 12        Run 10        Run 11
=================================  ============  ============  ============
Spine height                       480 um        480 um        560 um
Spine in the row 2 opening         no            yes           no
Overflowing share of the die       13%           8%            8%
Worst gcell                        514%          726%          386%
Tracks over 115%                   34,006        32,038        9,967
Gcell edges short of tracks        7,890         13,862        1,876
WNS at global route (ns)           -6.303        -3.705        -4.856
=================================  ============  ============  ============

The taller spine is kept. What remains is vertical, in the centre column
from the top of the spine through the row 2 opening and the channel west of
row 3's centre macro: the walk unit, which the placer puts in the opening,
exchanges its AXI, walk cache and fault queue wires with the north edge
through row 3.
