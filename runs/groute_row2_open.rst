Row 2 keeps its centre column open
==================================

After run 7 the overflow still sat in the two western row 2 macros (3,100
overflowing gcells over them). About 670 nets joined cells below row 2 to
cells above it, mainly the fill unit's exchange with the four walkers (fill
requests and walk starts) and the pipes' reads of the row 2 and row 3 macros
through port 0. The floorplan had given the open centre column to row 3,
so the walk unit sat there, one macro row away from the spine, and every
one of those wires had to pass row 2 through its 82 um channels.

Run 8 gives the open column to row 2 instead (``tlb_row_columns`` in
``flow/settings.tcl``: three, two and three macros from south to north).
The centre of row 2 is then a 680 um wide opening from the spine to the
middle channel, where the walk unit and pipe B's port 0 reads meet the
spine. The clock root, at the die centre, now falls into that opening
rather than onto a macro.

::

    run 7: 14% of the die asks for more than detailed routing can fill, up to 1414% near (1255.8, 979.8) um.
           With 103901 tracks over 115% and 27426 gcell edges short of free tracks
    run 8: 11% of the die asks for more than detailed routing can fill, up to 170% near (1255.8, 1504.2) um.
           With 31792 tracks over 115% and 5 gcell edges short of free tracks

=================================  ============  ============
Figure                             Run 7         Run 8
=================================  ============  ============
Overflowing share of the die       14%           11%
Worst gcell                        1414%         170%
Gcell edges short of tracks        27,426        5
Overflowing gcells over macros     3,260         35
WNS at placement (ns)              -2.164        -1.224
WNS at global route (ns)           -2.733        -3.122
=================================  ============  ============

No wire crosses a macro any more. What overflows now is the spine itself,
by 10 to 30% in both directions, and the placement explains it: the spine
was packed to the placer's target density of 62% between x = 800 and
2400 um, while its two ends were empty. Runs 7 and 8 were synthesized from
different RTL (95,720 and 97,000 cells).
