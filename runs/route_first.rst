First detailed route
====================

Run 13 is the floorplan of run 11 with the clock tree of
`clock_tree.rst <clock_tree.rst>`_. Its global route still overflowed, but
thinly, with no gcell edge short of free tracks:

::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 178%
        near (1255.8, 1614.6) um. With 2181 tracks over 115% and 0 gcell edges short of free
        tracks (0.2 tracks a crowded gcell), most such dies close.

Since no edge was short, detailed routing was judged worth a first pass and
run with ``ROUTE_CONGESTED=1`` and a time limit of 45 minutes, which it did
not need. The antenna repair after global route added 99 diodes, 61
repeaters and 8 gates (``repair_antennas`` with a ratio margin of 30%, on
the SRAM LEF copies that carry a gate area on every input pin), and left 6
nets flagged on the global routes, which detailed routing cured.

=================================  =====================
Figure                             Run 13
=================================  =====================
Router markers, by iteration       36,413, 1,751, 1,033,
                                   447, 192, 0
Router markers at the end          0
Antenna violations                 0
Wiring faults (``check_wiring``)   0
Detailed route time                7 min 19 s, 8 threads
Signal wire                        11.27 m on met1 to met4
Vias                               1,308,467
Cells, without fill and taps       126,341
Fill cells                         442,202
GDS                                292 MB, 18 s
=================================  =====================

The supply nets passed ``check_power_grid``. Since it routes clean, CI now
runs detailed routing whenever global route leaves no gcell edge short
(``scripts/flow_checks.py --routable``), and refuses it otherwise.

What went unchecked
-------------------

The stages after the tree read the constraints without ``::clock_tree_built``
in run 13, so the timing reported at global route and after routing
(-5.419 and -5.242 ns) is on ideal clocks. That has been mended in
``flow/setup.tcl`` for the next run. The worst paths in those reports start
at ``scan_en``: hold repair after the tree put about 3.5 ns of delay cells
at the root of the ``scan_en`` tree, because the flow's own mode times the
shift paths at the 9.615 ns clock against a tree with 1.2 ns of skew.
``check_antennas`` warned that the global-route guides read from file
differ in 21,047 places from the routes built from them. The layout was not
extracted for sign-off, and neither DRC nor LVS was run on the GDS.
