Slot reclaim ECO
================

The slot reclaim revision was laid out by ``make eco-layout-reclaim
THREADS=4`` on the final database of layout run 58, the base, with the
patch cut at the arbiter's lane flags (``eco/reclaim.cuts``). The stage
reached GDS with a clean route, but the revision is not signed off. The
patch is still larger than the goal, setup misses by 8.4 ns at ss, and
equivalence did not conclude.

Patch
-----

The revision's synthesis keeps the arbiter whole and its lane flags as nets
(``eco/reclaim.sdc``). Across the arbiter's border the flags lost their
names, and with the border kept the arbiter's registers end in
``$_DFF_PN1_`` instead of ``$_DFF_PP1_``, so the patch pairs them by name
without that ending. The patch cuts both netlists at the flags lead,
follow and double of each partition, at the single charge of partitions 0,
2 and 3, and at two selects of partition 3's pointer that the base uses in
place of its double flag. The grant select and both pipes' request
multiplexers then match the base layout and stay::

    eco_patch: 17 cuts, 4 revision nets given anew
    eco_patch: cut u_lookup_core.u_arbiter.take_double[1]: 5 layout nets (5 complements, 29 loads), 1 revision nets
    eco_patch: 27 changed inputs, 4 new registers
    eco_patch: 101 loads of cut nets move
    eco_patch: attempt 1: 515 new gates, 16 gates reused, 0 register inputs wrong in the check

The changed inputs fell from 212 to 27 and the new gates from 2,571 to 515.
The 515 gates split roughly as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Logic
     - Gates
   * - Lane flags of the revision, the second search and the turn update
     - about 280
   * - Pointer (15 bits) and budget (8 bits) of partition 3
     - 119
   * - Register read data bit 1
     - 55
   * - Not attributed to one input by the script's debug listing
     - about 60

The base layout selects partition 3's pointer and budget through copies of
its double flag and single charge that repair made from other signals.
They equal the flags only where the base's other flags make the difference
irrelevant, so they are not cut, and the revision's logic for those 23
inputs is copied. The layout has no net for ``has_one[0]``, ``found_lead``
or the partition numbers of the search, so the turn update builds them too.

The four ``reclaim`` bits took the spare flops ``spare_faults_dfrtp_3``,
``_7``, ``_6`` and ``_2`` beside the fault queues, about 1,100 um from the
arbiter, because the loads of the bits include the register read path.
346 cells drove nothing after the patch and were removed.

Route and repair
----------------

The route closed (0 violations after the final check, 0 wiring faults). The
patch's logic was too slow on its wires, and the routed repair could not
close it::

    [INFO RCX-0910] Routed: setup slack -9.294, total -1426.133, hold slack 0.120, pins at or over limits 467.
    [INFO RSZ-0040] Inserted 1296 buffers.
    [INFO RSZ-0051] Resized 4975 instances: 1722 up, 0 up match, 3253 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path starts at ``u_reg_file.reclaim[0]`` (4.27 ns on its own
wire) and runs through 16 gates of the patch to ``upper[57]``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Layout run 58
     - Reclaim ECO
   * - Setup at ss, flow's extraction (ns)
     - +0.210
     - -8.510
   * - Hold, flow's extraction (ns)
     - +0.120
     - +0.120
   * - Arbiter loop slack at ss, sign-off wires (ns, reserve 2.5)
     - +2.747
     - -4.055
   * - Cells
     - 127,279
     - 127,548
   * - Router DRC markers after the final check
     - 0
     - 0

The loop was measured by ``make arbiter-check`` on the revision's layout
with the wires of the sign-off run below. Its worst path runs from
``allow_one[0]`` to ``upper[54]``.

Sign-off, by ``signoff run signoff/mmu.toml -D revision=reclaim --only
frozen,goals,slack,electrical``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure or check
     - Value
   * - ``cells_added``
     - 597
   * - ``cells_moved``
     - 90
   * - ``cells_removed``
     - 354
   * - ``cells_resized``
     - 713
   * - ``nets_rerouted``
     - 8,411
   * - ``eco_cells``, added and moved (goal at most 400)
     - 687, failed by 287
   * - frozen
     - pass, 5 of 5
   * - slack
     - fail: setup -8.440 ns at ss (``reclaim[0]`` to ``upper[54]``, 217
       endpoints), recovery -0.205 ns at ss on the reset tree, which the
       repair buffered; hold +0.091 ns
   * - electrical
     - fail: 250 pins over the slew limit at ss, worst ``eco_reclaim_54/B``
       at 5.458 ns, and 12 over the capacitance limit, worst
       ``reclaim[0]/Q`` at 420.6 fF
   * - goals
     - fail: ``eco_cells`` 687; the other goals' figures come from checks
       that the run left out

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - ``make eco-equiv-reclaim``
     - INCONCLUSIVE (exit 2), no relation found between the registers,
       with 215 points of ``allow_one`` and ``allow_two`` undecided
   * - The same with the revision's synthesis stages as hints
       (``NETLIST=build/eco/reclaim/flow/synth/mmu.v``)
     - INCONCLUSIVE (exit 2), with three failing points at
       ``upper[16]``, ``upper[50]`` and ``upper[67]`` (the fill's ring
       position of partitions 0, 2 and 3) and no trace at the ports
   * - ``make eco-check-reclaim``
     - 4 of 4 pass, on ``clock_tree_1_3_3_0_1`` with 14 registers
   * - ``make test-eco-cuts-reclaim``
     - the patch refuses a cut file with partition 1's charge given with
       swapped pins (27 register inputs wrong), as it must
   * - ``python3 scripts/eco_patch.py`` for overflow (``--whole``)
     - writes the same patch as before the cuts, byte for byte

The failing points at the fill positions are open. The patch passed its own
check on random words, but the base synthesis may rely on a relation
between the flags and the fill's ring position that the reclaim grants do
not keep. Until that is proved or disproved the patch must be taken as
wrong.

``make eco-scan-reclaim`` passes (SCAN SHIFT PASS, 48 chains, chain 46 with
642 flops). Not run: every sign-off check but frozen, goals, slack and
electrical.

What would close it
-------------------

The reclaim bits must take the arbiter's spare flops, near the loop, which
needs a choice of spare by the critical loads rather than by all loads.
Partition 3's pointer and budget need cuts at the base's own selects, or a
base synthesis that keeps the flags. The failing fill positions must be
explained before any further layout.
