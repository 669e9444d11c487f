Placement repair doubled the cell count
=======================================

The first placement of the full design (run 1) ended with 209,123 placed
cells for 103,900 synthesized ones. Timing-driven global placement repairs
the netlist twice on its way, and with the clock missed by 10 ns it buffered
almost every net::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 337249.702 um^2 (+63.31%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 153629.845 um^2 (+17.66%)
    [INFO GPL-1013] Total timing-driven delta area: 490879.55 (+92.14%)

Of the placed cells, 90,298 were ``rebuffer`` cells from global placement.
That is far beyond the 90,000 placed cells that the size plan aims at, and
the buffers hide where the logic itself is too deep.

Global placement now keeps the netlist as it is
(``-keep_resize_below_overflow 0`` in ``flow/place.tcl``), and
``repair_design`` after it adds only what the slew, load and fanout limits
need.

=====================  ===========  ===========
Figure                 Run 1        Run 2
=====================  ===========  ===========
Synthesized cells      103,900      101,199
Placed cells           209,123      about 139,000
WNS, ss (ns)           -10.081      -15.630
TNS, ss (ns)           -26,404      -19,838
Slew and load misses   8,883        11,111
=====================  ===========  ===========

The RTL changed between the two runs, so the figures compare only roughly.
Run 2 showed the next fault: after legalization 11,111 pins still broke
their slew or load limit, although ``repair_design`` had ended with none
left. That is the subject of `place_regions.rst <place_regions.rst>`_.
