Fills prepared by partition
===========================

Run 69 lays out the RTL of commit 9ebf879, in which each partition's fill
is prepared on its own and the arbiter grants one fill a cycle
(specification, sections Budgets and arbitration and Fills). The flow is
that of commit 7ff1673, unchanged since run 68.

Cause
-----

The fill unit prepared one fill at a time and kept it until its grant. A
fill of a partition whose budget was spent was granted only at the next
wrap of the period counter, and never while its ``BUDGET`` was 0, so the
fills of the other partitions waited for that budget. Their walkers stayed
busy, and their next misses joined the waiting sets. The held_fills run,
on the RTL before commit 9ebf879, with partition 3 at ``BUDGET`` 1 in a
period of 2,000 cycles and ports 15 and 5 each alone on partitions 0 and 1
(bound 79 cycles on that RTL)::

    ERROR ... port 15 waited 1951 cycles on walker 0 (second walk, partition 3's fill waiting for the wrap), over the bound of 79
    ERROR ... port 5 waited 1955 cycles on walker 1 (second walk, partition 3's fill waiting for the wrap), over the bound of 79
    ERROR ... port 15 had no answer 1000 cycles after its read on walker 0 (second walk, partition 3's fill held by BUDGET 0), over the bound of 79
    ERROR ... port 5 had no answer 1000 cycles after its read on walker 1 (second walk, partition 3's fill held by BUDGET 0), over the bound of 79
    BENCH FAIL: 4 errors in test held_fills

The run failed the same way with 20 micro-TLB entries.

Change
------

Each partition now keeps its own copy of its fill request, the valid bits
of its set and its chosen way, and every prepared fill is offered. The
store's fill read port reads one set a cycle, in turn, so a fill can wait up
to three more cycles behind the reads of other partitions, and the wait
bound's fill step is now 6 + K cycles. Another partition's write to the same
set is applied to the kept bits. When the first requesters of the leading
partition and of the next one are both fills, the next partition is passed
over and the turn moves to it, so that one fill is written a cycle.

After the change the held_fills run passes on 10 and 20 entries, with the
bound of the new fill step (82 cycles)::

    held_fills: second walk, partition 3's fill waiting for the wrap, port 15 longest wait 31 cycles, bound 82
    held_fills: second walk, partition 3's fill waiting for the wrap, port 5 longest wait 35 cycles, bound 82
    held_fills: second walk, partition 3's fill held by BUDGET 0, port 15 longest wait 31 cycles, bound 82
    held_fills: second walk, partition 3's fill held by BUDGET 0, port 5 longest wait 35 cycles, bound 82
    held_fills: 63 walks past the wrap, partition 3's fill held by BUDGET 0, port 15 longest wait 25 cycles, bound 82
    held_fills: 63 walks past the wrap, partition 3's fill held by BUDGET 0, port 5 longest wait 29 cycles, bound 82
    held_fills: port 7 read the held fill's page from the main TLB after 1741 cycles

Every wait is also within the 79 cycles of the old fill step. The other
eleven runs of the bench, the 20-entry runs and the tight-bound test of the
contention run pass as before.

Run 69
------

Run 69 is the full flow from synthesis. Synthesis makes 97,649 cells,
1,626 more than for run 68, of which 425 are in the fill unit, whose
copies and kept bits take 262 more registers (489 against 227). Placement and its repair add more than in run 68,
and the clock tree 10,217 cells against 8,088.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run 68
     - Run 69
     - Limit
   * - Cells synthesized, placed, routed
     - 96,023; 121,228; 131,709
     - 97,649; 125,719; 138,537
     -
   * - Area as placed (um2)
     - 4,724,961
     - 4,771,396
     -
   * - Global-route overflow, router DRC markers
     - none, 0
     - none, 0
     - none, 0
   * - Flow's setup and hold (ns)
     - +0.100, +0.121
     - +0.174, +0.120
     - 0, 0
   * - Arbiter loop at placement against the reserve (ns)
     - +0.277
     - +0.278
     - 0
   * - Arbiter loop at ss, sign-off's wires (ns)
     - 2.837
     - 2.682
     - 2.5
   * - Clock insertion and skew at ss, sign-off's wires (ns)
     - 4.085, 0.554
     - 4.473, 0.610
     - 4.0, 0.6
   * - Clock at tt and ff (ns)
     - 2.298, 0.342; 1.487, 0.223
     - 2.498, 0.380; 1.631, 0.262
     - 4.0, 0.6

The arbiter loop's worst path now ends at a fill grant
(``miss_grant[3]`` to ``fill_grant[3]``), and it keeps the reserve.

The clock tree is later. After the tree's first balance round in the clock
tree stage, its branches ended from 2.956 to 4.059 ns, against 2.948 to
3.833 ns in run 68, and every later stage balances towards the latest
branch: the global-route balance aimed at 4.019 ns (3.595 ns in run 68)
and the closing stage at 4.174 ns (3.790 ns). The latest register at ss is
walker 2's request register behind its clock gate::

    clock_check: ss_100C_1v60: 10800 gated leaves from 3.863 to 4.473 ns
    clock_check: ss_100C_1v60: 14655 free leaves from 4.085 to 4.428 ns
    clock_check: ss_100C_1v60: latest 4.473 ns at u_walk_unit.g_walker[2].u_walker.request_q[10]$_DFF_P_/CLK
    clock_check: ss_100C_1v60: earliest 3.863 ns at u_walk_unit.u_fault_queues.write_data_q[1]$_DFF_P_/CLK
    clock_check: ss_100C_1v60: insertion 4.473 ns, limit 4.000 ns: FAIL
    clock_check: ss_100C_1v60: skew 0.610 ns, limit 0.600 ns: FAIL

The gate's output reaches that register 1.16 ns later, through a buffer of
0.73 ns and a leaf buffer of 0.36 ns, while the gate itself is clocked at
3.313 ns. Run 69 therefore misses the clock figures of run 68 at ss, and
the skew is over its limit as well.

The walkers' request registers, which feed the fill unit's new copies,
were placed over a much larger area than in run 68, and the clock tree
stage gives each cluster of their leaf buffers a buffer of its own beside
the gate:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Walkers' request registers (42 each)
     - Run 68
     - Run 69
   * - Spread in x and y, walker 0 (um)
     - 871 x 490
     - 1,577 x 886
   * - Spread in x and y, walker 2 (um)
     - 885 x 490
     - 998 x 900
   * - Buffers behind each request gate (walkers 0 to 3)
     - 6, 6, 6, 6
     - 14, 11, 11, 8

A tree that keeps the gated branches of widely placed registers short was
not tried on run 69.

An ECO of the new fill unit and arbiter on run 68's routed netlist, which
would have kept its tree, was tried with the patch tool and taken back.
With the base's synthesis the fill unit's names and structure differ
throughout, so the tool found 10,757 changed inputs and 271 new registers
and was stopped after 25 minutes before it made a patch.

ECO revisions on run 69
-----------------------

Both revisions are laid out by ``make eco-layout-NAME`` on run 69's final
database. The overflow patch applies to the new RTL as it was, and the
reclaim patch is rebased: its busy registers take each partition's
prepared fill from the new fill unit, a fill whose set is being read or
has been read, up to its write. Each routed netlist is equivalent to its
revision's RTL, shifts all 48 chains, and has every new register on a
clock leaf.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slot reclaim
     - Queue overflow
   * - Patch
     - 81 new gates, 8 new registers
     - 116 new gates, 4 new registers
   * - Flow's setup and hold (ns)
     - +0.081, +0.120
     - +0.173, +0.087
   * - Recorded setup and hold, cells added and moved
     - not recorded
     - +0.166, +0.087 ns; 153
   * - Clock at ss, insertion and skew (ns)
     - 4.473, 0.610
     - 4.472, 0.609
   * - Arbiter loop at ss (ns)
     - 0.309 (reserve 0)
     - 2.684 (reserve 2.5)

In the reclaim revision's ECO stage the flow still holds the arbiter loop
to the base's reserve, and its worst path there ended at ``allow_one[3]``
0.015 ns short of it before the antenna stage. On sign-off's wires the
revision's worst loop path runs from ``fill_grant[2]`` to ``demand[2]``,
through the prepared fill's next state, with 0.309 ns (0.373 ns on run
68).

Sign-off
--------

``signoff run signoff/mmu.toml --record --only
bench,size,power,slack,routing,placement,goals,exceptions,constrained -j 10``
passed its nine classes on run 69 and recorded setup +0.166 ns, hold
+0.087 ns, 285.6 mW and 97,637 synthesized cells (run 68: +0.186 ns,
+0.108 ns, 281.2 mW, 96,011). The cell area grew by 2.9%, more than the
record's 2%, so the record was renewed before a release run. The same
subset with ``frozen`` passed on the overflow revision (setup +0.166 ns,
hold +0.087 ns, 153 cells added and moved). On the reclaim revision it was
stopped by a memory guard, set to keep the base's whole run alive, when the
machine's memory reached 43.8 GB, after its bench, placement, frozen, power
and slack classes had passed. Its figures were not written, and its clock
and loop figures above come from the extraction that it had made.

A first whole run of the base with the release bars was started before the
record was renewed and was stopped 22 minutes in, after its bench, equiv
and placement classes had passed, since its record check would have failed
on the cell area.

``signoff run signoff/mmu.toml --release -j 10`` then ran on run 69, beside
the revisions' recording runs and builds of the bench. Some lines of its
output, in the order printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     5 of 5 items passed, 549 s
    FAIL  electrical   17 of 19 items passed, 1521 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_lookup_core.u_pipe_a._1209_/A 0.7818 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst u_lookup_core.u_pipe_a._1209_/A 0.7818 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 1550 s
    PASS  mutants      2 of 2 items passed, 1700 s
    PASS  lvs          11 of 11 items passed, 3908 s
    PASS  routing      6 of 6 items passed, 5494 s
    ERROR drc          2 of 3 items passed, 7078 s
            error run: klayout had not finished after 90 minutes (patience = 3 triples every time-out); see /var/cache/mmu-build/signoff/full/drc/main.log
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL mmu (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults

The pin over the slew limit is the input of an ``xor2_2`` in pipe A, 690 um
from the ``inv_12`` that drives it, and the flow's repair, which aims 15%
under the limit on its own extraction, did not take it. The DRC deck had
reached line 639 of its 912 when it was stopped. Neither was mended or
run again on run 69.

The mutation check of that run drew a mutant at bit 13 of partition 2's
``LOST_SLOTS`` counter input, which survived because partition 2 lost no
slot in the budgets run (28 of 30 caught over all modules). After commit
db2c1d8, which stalls until every partition has lost a slot,
``signoff run signoff/mmu.toml --only bench,mutants`` caught it, with 29 of
30 over all modules and 19 of 20 in control logic.
