Global route on the new netlist
===============================

Run 29 is the first global route of the netlist of
`place_reserve.rst <place_reserve.rst>`_ with the tree of
`clock_quarters.rst <clock_quarters.rst>`_. It overflowed far more than
runs 16 to 18 had on the earlier RTL (9 to 12%)::

    [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 1176%
        near (1131.6, 1007.4) um. With 87494 tracks over 115% and 41117 gcell edges short of free
        tracks (2.5 tracks a crowded gcell), it is unlikely to close

Where it overflows
------------------

Of the first 20,000 gcells in the congestion report, most lie in the spine
between y = 300 and 1,000 um across its whole width, and the next group in
the channels of row 3 between x = 800 and 1,600 um. The worst gcells sit at
the south-east corner of the western row 2 macro, where the spine meets
the row 2 opening: horizontal wires run along the macro's foot in the
halo, and the router pushed some of them over the macro. The fill unit
(1,883 cells) is placed along that foot, from x = 949 to 2,380 um. Its
write data and addresses go to port 0 of all eight TLB macros, which faces
the south channel in row 1 and the middle channel in rows 2 and 3, so its
wires leave the spine both ways. The walkers are smeared from the opening
up the channel west of row 3's centre macro to the north band.

Causes tried
------------

Each figure is the share of the die that overflows.

=============================================================  ============
Layout                                                         Overflow
=============================================================  ============
Run 29, global route after the tree (committed)                21%
Run 28's floorplan, routed from placement before the tree      17%
Same, without setup repair at placement                        17%
Same, with routability-driven global placement                 17%
Run 29, clock nets allowed on met1 to met4                     20%
Run 30, walk unit fenced between row 3 and the north edge      29%
=============================================================  ============

Setup repair at placement, which rebuilt 4,499 cones and sized 37,667
cells, is not the cause, and neither is the clock tree's restriction to
met3 and met4 (35% of the listed gcells carry clock nets, but freeing the
lower layers for them gained one point). Routability-driven placement
moved the worst gcell to (1228, 1656) um and gained nothing overall.
Fencing the walk unit north of row 3 (run 30) moved all of its exchange
with the lookup core through the row 3 channels, and the overflow rose to
29%. That region was taken out again.

Detailed routing
----------------

The route is too crowded for a clean detailed route. Run 31 repeats run 29
and routes it all the same, with the 20 minutes that CI allows, to give a
first count of router markers, the final views and a GDS.

The detailed route of run 31 took 8 minutes 40 s on 8 threads and did not
converge: the markers fell from 442,020 after the first routing to 166,244,
rose again, and after two starts the router stopped::

    [WARNING DRT-9910] 160851 violations are left after 6 rounds; this layout does not close.
    [WARNING DRT-9976] 2 start(s) in a row left 160851 violations or more, and the router rests.

=================================  =====================
Figure                             Run 31
=================================  =====================
Router markers after fill          160,959
Shorts                             123,653
Metal spacing                      36,500
Cut shorts and cut spacing         645 and 150
Min hole, tie                      9 and 2
Antenna violations (nets, pins)    2,188 and 2,508
Wiring faults (``check_wiring``)   37
Signal wire on met1 to met4        11.87 m
Vias                               1,515,339
Setup slack, extracted, ss (ns)    -1.247 (TNS -66)
Hold slack, extracted, ff (ns)     +0.026
Cells, without fill and taps       116,723
GDS                                327 MB
=================================  =====================

The antenna repair after global route added 73 diodes, 22 repeaters and
13 gates, but on a route this far from closing the antennas were not
repaired again. From the start of placement to the GDS the flow took
about 17 minutes here, with 8 minutes of detailed routing. The GDS was
written, but neither KLayout's DRC nor LVS was run on it.

CI leaves detailed routing out while any gcell edge is short of tracks,
so in CI this layout stops at global route.

The CI flow
-----------

``make ci-flow`` on run 29 failed once on a miss that the pending list did
not hold: ``check-floorplan`` found 34 of 48 scan chains broken, because
repair had put ``bufbuf_8`` cells on the long ``scan_in`` wires and the
check followed plain buffers only. The check now follows every buffer and
delay cell that repair and hold fixing use, and finds all 48 chains whole.
On run 31 it passed (exit 0, 338 s without routing, since the global route
is short of tracks), with the clock check failing as listed under its own
key and the stage checks judging the routed layout against the pending
rows::

    ci-flow: clock-check failed as listed in signoff/pending
    flow_checks: router DRC Short: 123653 (pending: mmu:routing:rules/*)
    flow_checks: setup_slack_ns -1.247 (pending: mmu:slack:setup/func/ss_100C_1v60)
    flow_checks: PASS at stage 6_final

Given a pending list without the ``clock_check`` row (``PENDING=``), the
same run failed (make exits 2)::

    flow_checks: clock_check is not in /tmp/pending_without_clock
    ci-flow: clock-check FAILED

In a fresh checkout CI stops at global route, where the stage checks read
-2.01 ns of setup slack (listed) and +0.089 ns of hold.

What is next
------------

The spine holds the lookup core at about half its area but carries the
wiring of both lookup pipes, the store and the fill unit, and the die is
5% smaller than before at 10 micro-TLB entries. The next floorplan steps
are to face the row 2 macros' port 0 toward the spine, so that the fill
unit's writes stay out of the middle channel, and to give the spine the
height that the smaller ports free in the west and east bands.
