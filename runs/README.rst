Runs
====

Each row is one run of the flow on the full design, in the order they were
made. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with
ideal clocks, scan flops, clock gates, the 5% derates (10% on the SRAMs) and
0.3 ns of setup uncertainty, on wires estimated from the placement. Overflow
is the share of the die where global routing asks for more tracks than
detailed routing can fill. No run has reached detailed routing, so no run has
a DRC count. Area is cells and macros as placed.

====  =====================  ==========  =========  ==========  ===========  ========  ===========  =========  ==============================
Run   Stage reached          WNS (ns)    TNS (ns)   Hold (ns)   Overflow     DRC       Area (um2)   Cells      Record
====  =====================  ==========  =========  ==========  ===========  ========  ===========  =========  ==============================
1     placement              -10.081     -26,404    +0.008      not run      none      5,254,006    209,123    `place_buffers.rst`_
2     placement              -15.630     -19,838    +0.057      not run      none      4,808,061    about      `place_buffers.rst`_
                                                                                                    139,000
3     placement              -15.863     -20,293    +0.114      not run      none      4,546,716    not        `place_regions.rst`_
                                                                                                    counted
4     global route           -6.416      -15,648    +0.105      18%          none      4,546,716    109,178    `place_regions.rst`_
5     global route           -6.699      -14,745    +0.047      31%          none      4,583,017    about      `place_store.rst`_
                                                                                                    113,000
====  =====================  ==========  =========  ==========  ===========  ========  ===========  =========  ==============================

The flow as committed gives run 4. Runs 1 and 2 were made on earlier states
of the RTL (103,900 and 101,199 synthesized cells); runs 3 to 5 on one netlist
of 94,802 cells.

.. _place_buffers.rst: place_buffers.rst
.. _place_regions.rst: place_regions.rst
.. _place_store.rst: place_store.rst
