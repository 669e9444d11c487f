Spare cells
===========

Run 55. Commit 8ad0718 from synthesis to GDS on 4 threads, in about 15 minutes
after synthesis. Commit c93f0b1, the flow without spares, was built again
from synthesis beside it on the same machine, and it gave run 49's figures
again to the last digit, so the two columns below differ by the spares
alone.

Change
------

The specification promised spare cells near the arbiter and near the fault
queues, but no flow step placed any. ``flow/spares.tcl`` now runs in the
placement stage right after the scan chains are stitched. It finds the
cells of each unit by name, starts from the unit's cell nearest the
centroid and lays out the spares of the settings' spare group in four
columns there, each with a ``conb_1`` of its own, inputs tied low, flops on
``clk``, and the gates and tie cells under dont_touch::

    spares: arbiter centroid of 1974 cells at (2270.1, 1266.4) um, spares from (2270.0, 1265.0) um beside u_lookup_core.u_arbiter._2056_
    spares: 24 cells and as many tie cells in region arbiter
    spares: faults centroid of 994 cells at (1217.8, 2372.1) um, spares from (1223.0, 2375.0) um beside u_walk_unit.u_fault_queues._0709_
    spares: 28 cells and as many tie cells in region faults
    spares: 36 gates and 52 tie cells kept from repair

After legalization the arbiter's spares lie within 30 um of their start
and those of the fault queues within 42 um, since the start there is at the
edge of an SRAM's halo. All 104 cells reach the final netlist at those
places. The 16 flops hang on five leaves of the clock tree, and every gate
and tie cell keeps its dont_touch. A trial session that put a spare flop
under dont_touch and moved its clock pin, as the tree step does, stopped
with ODB-0370, so the flops stay free.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Without spares
     - With spares
   * - Arbiter loop slack at placement (ns, reserve of 2.5 met)
     - +2.978
     - +3.223
   * - Latest tree branch in the balance (ns, placement parasitics)
     - 3.995
     - 3.933
   * - Clock sinks on ``clk``
     - 14,541
     - 14,557
   * - Setup after the antenna stage (ns)
     - +0.007
     - +0.033
   * - Hold after the antenna stage (ns)
     - +0.080
     - +0.111
   * - Cells after the antenna stage
     - 120,926
     - 120,529
   * - Area (um2)
     - 4,653,295
     - 4,645,368
   * - Global-route overflow, router violations
     - 0%, 0
     - 0%, 0

The spares change the netlist that repair starts from, and their 16 flops
move the cuts of the clock tree's quarters, so repair and the tree end a
little differently. The differences in slack, cells and area are of that
kind, and none of them is a miss.

Checks on run 55:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - ``make check-floorplan`` on the placement
     - 0 failed, 48 chains, longest 638 flops, 25,401 of 25,401 scan flops
       in chains
   * - ``signoff run signoff/mmu.toml --early build/flow/3_place.def``
     - PARTIAL, with exceptions, constrained, sdc and placement passed
       (lock had nothing to compare in this checkout)
   * - ``make equiv`` on the placed and on the final netlist
     - EQUIVALENT (exit 0) both times
   * - Sign-off's equiv, rtl, structure, crossings and placement checks on
       the final layout (``--only``)
     - all five passed
   * - ``make scan-shift`` on the placed netlist
     - SCAN SHIFT PASS, 48 chains

The equivalence run counts the spare flops among the candidate's free
registers (25,611 against 25,595 without spares) and passes with them
unpaired. Sign-off's equiv and rtl logs do not name any spare.

Room near the spares
--------------------

Scan chains of ``clk`` with flops within 100 um of each group, on the
placement:

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 25 25

   * - Group
     - Chain
     - Flops
     - Nearest flop (um)
     - Flops within 100 um
   * - Arbiter
     - 42
     - 637
     - 22
     - 23
   * - Arbiter
     - 41
     - 637
     - 40
     - 9
   * - Arbiter
     - 43
     - 637
     - 51
     - 23
   * - Fault queues
     - 46
     - 638
     - 5
     - 81
   * - Fault queues
     - 45
     - 637
     - 49
     - 1

Every one has room for more than 360 flops under the limit of 1,000. Chain
47, the ``reg_clk`` chain, is not one that a ``clk`` flop may join.

After the clock tree stage, the tree's leaves hold 14 registers (median)
and 16 at most. The leaves
nearest the arbiter's spares hold 14, 14, 14 and 7 registers (8 of them
spares), and those nearest the fault queues' spares 2, 7, 4 and 7 (6 of
them spares), so there is room for new flops on leaves beside both groups.

Not run
-------

A whole sign-off run, and with it slack, electrical and clocks on the
extracted layout, antenna, DRC, LVS, IR drop and the gate-level bench, was
not run on run 55. Neither were the clock check nor the four-state
simulation.

The chain tracer of the scan shift check, tried on the final netlists as
well, stops at hold cells (``clkdlybuf4s50_1`` right after a chain's input
buffer, for one) and finds 13 broken chains with spares and 12 without. The
check is made on the placed netlist, as above, and the final netlists'
chains were not simulated.
