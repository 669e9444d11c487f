The port regions widen for the invalidation compare
===================================================

Runs 59 to 64. The micro-TLB now compares the page of an invalidation apart
from the lookup key, so that a hit completes at A+1 in the cycle in which
INVAL reaches the port. That adds about 7,900 cells to the synthesized
netlist (88,502 to 96,405), about 500 a port, and a port is then about 2,750
cells before placement. The same commits time ``scan_en`` in shift and in
the flow's own mode, for setup and hold.

Cause
-----

Run 59 laid the new netlist out in the port regions of 520 x 104 um. The
placer packed the ports to 77% of their regions, the global route overflowed
on 6% of the die, and the routed repair could not legalize its cells::

    [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 6779 sites short.
    [WARNING RCX-0913] Round 1 failed: DPL-0038
    [INFO RCX-0912] Round 1 undone: DPL-0038.

The routed layout stayed 0.354 ns short of setup, and the closing stage
stopped on an output port in its slew report (``p13_rsp_pa[21]``), whose
name it looked up among pins only; the stage now takes ports too.

Runs 60 and 61 took the two changes apart through global route, in the same
520 um regions. The new RTL with the earlier constraints overflowed on 6% of
the die (worst gcell 134%), as run 59 did. The earlier RTL with the new
constraints overflowed nowhere. The overflow comes from the cells of the
compare, not from the ``scan_en`` constraints, which placement and global
route do not see before the clock tree.

Fix
---

``port_band_width`` (``flow/settings.tcl``) widens the port regions to
640 um, taken from the ends of the spine, which hold cells at about a
quarter of their area. With the buffers of placement the ports then fill
about 69% of their regions.
Run 62 tried 600 um first, and run 63 ran 640 um through the routed repair
on 7 threads beside it. Run 64, the base's layout, is run 63's settings on
8 threads, and its DEFs equal run 63's byte for byte through detailed
routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 59, 520 um
     - Run 62, 600 um
     - Runs 63 and 64, 640 um
   * - Port region utilization at global placement
     - 77%
     - 67%
     - 63%
   * - Global-route overflow, worst gcell
     - 6%, 134%
     - 3%, 162%
     - none
   * - Gcell edges short of tracks
     - 0
     - 649
     - 0
   * - Setup at global route (ns)
     - -0.026
     - -0.492
     - -0.142
   * - Router DRC after detailed route
     - 0
     - 0
     - 0
   * - Setup after detailed route (ns)
     - -0.355
     - -0.208
     - -0.106
   * - Setup and hold after the routed repair (ns)
     - -0.354, +0.049 (rounds undone)
     - +0.019, +0.120
     - +0.220, +0.121

Run 62 was stopped in its antenna stage, once run 63 had shown the wider
regions' global route.

Closing stage
-------------

Run 64's closing stage stopped twice in its slew upsizing, after the
balance and the routed repair had held setup at +0.114 ns and hold at
+0.121 ns. The first time it tried to swap the master of a reset tree
buffer under dont_touch::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance reset_tree_1_2_7

Such drivers are now left alone. The second time, the detailed route after
the first round's 20 upsized drivers had 11 violations after 130 passes and
16 after 296, 18 minutes in, and was stopped. The upsizing rounds are off
in ``flow/close.tcl`` until that is understood, and the stage was run again
from the antenna stage's database.

The slew report that the rounds read shows the pins that they could not
mend anyway. One tie cell, ``_2595_``, drives the constant AXI outputs
(``axi_araddr[2:0]``, ``axi_arlen`` and others, through 13 ``buf_1``) and
constant bits of the fault queues' and the walk return's registers over
long wires::

    _2646_/A                                0.75    4.33   -3.58 (VIOLATED)
    u_walk_unit.u_fault_queues.write_data_q[11]$_DFF_P_/D    0.75    4.25   -3.50 (VIOLATED)

The flow does not split a tie cell's fanout, so these stay over the limit
of 0.75 ns at ss. The routed repair reports 110 pins at or over its limits
with its margins.

Result
------

Run 64 reaches GDS from commit 47b2109 with ``make gds ROUTE_CONGESTED=1
THREADS=8``, its closing stage run again from the antenna stage's database
after the two stops above. The flow's own timing at its final stage::

    6_final: 135448 cells
    wns max 0.000
    worst slack max 0.183
    worst slack min 0.121

Its global route overflows nowhere, and no detailed route left a router DRC
marker. The clock's 377 branches end from 3.750 to 4.081 ns at ss on the
closing stage's extracted wires.

``make scan-shift SCAN_NETLIST=build/flow/6_final.v`` shifts all 48 chains
of the routed netlist (``SCAN SHIFT PASS: 48 chains``), and the broken-chain
test fails chain 20 alone, as it must. The floorplan check first found
only 32 of 48 chains whole on the placement, because repair had put
inverter pairs on scan-data nets and the check followed buffers only. It
now follows the inverters and buffers that the scan shift tracer knows,
and finds 48 of 48 chains and all 25,241 scan flops.

Not run
-------

Runs 60 and 61 stopped at global route, and run 63 after the routed repair.
Run 62's remaining stages were not made. No sign-off run was made on run
64, and neither ECO revision was laid out on it.
