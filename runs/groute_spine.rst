The pipes were placed across row 2 from the spine
=================================================

In run 6 (and run 4 before it) global routing overflowed on 18% of the
die, up to 2160% of capacity near (1145.4, 910.8) um, the foot of the row 2
macros over the spine. Over 70% of the overflowing edges lie inside the two
western row 2 macros, which block met1 to met4: the router could not get
the vertical wires through the four 82 um channels of row 2 and pushed them
over the macros.

::

    [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill, up to 2160%
        near (1145.4, 910.8) um. With 123274 tracks over 115% and 48003 gcell edges short ...

The placed DEF shows why so many wires cross row 2. The spine region held
the valid and owner store (31,000 cells, 340,000 um2), the arbiter, fill
unit, sequencer and wait sets, and was 55% full. Both lookup pipes and the
lookup core's own logic were free cells, and the placer put them where the
spine had no room: 1,850 of the core's own cells filled the channel between
the two western row 2 macros, and the pipes sat in the middle channel above
row 2. Their exchanges with the spine (about 650 nets between the core's
logic and the arbiter, fill unit, store and wait sets, and the store's set
reads into both pipes) then had to cross row 2.

Run 7 puts both pipes and the lookup core's own cells into the spine region
(``spine_patterns`` and ``spine_own_cells`` in ``flow/settings.tcl``) and
makes the spine tall enough to hold them: its share of the free height goes
from 300 to 480, taken from the south channel and the north band, which held
under 1% of the cell area each.

=================================  ============  ============
Figure                             Run 6         Run 7
=================================  ============  ============
Spine height                       356 um        480 um
Cells in the spine region          35,315        41,024
Overflowing share of the die       18%           14%
Worst gcell                        2160%         1414%
Gcell edges short of tracks        48,003        27,426
WNS at placement (ns)              -22.340       -2.164
WNS at global route (ns)           -10.561       -2.733
=================================  ============  ============

Both runs used the same settings apart from the floorplan, but each was
synthesized from the RTL of its day (94,104 and 95,720 cells). Run 6 used
global-route adjustments of 0.5, 0.4, 0.2 and 0.15 on met1 to met4, and
gave 20% with the flat 0.2 that run 7 and later runs use.

The hot spot moved but stayed at row 2: the remaining crossings are the
pipes' reads of rows 2 and 3 and the fill unit's exchange with the walkers,
which the placer had put in the centre of row 3. That is the subject of
`groute_row2_open.rst <groute_row2_open.rst>`_.
