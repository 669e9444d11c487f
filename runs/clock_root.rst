Clock tree at the centre, and the lookup beside the fills
=========================================================

Runs 73 to 77 lay out the RTL of commit 90f3a20, whose arbiter gives the
second grant beside a leading fill to a partition whose first requester is
a port (specification, section Budgets and arbitration). Run 73 is the full
flow from synthesis, run 74 is run 73's placement with a new tree stage,
and runs 75 to 77 are run 74 again from its closing stage. Every clock
and arbiter figure below is read at ss on the final layout, with the
wires extracted by OpenROAD from the DEF with the kit's cut resistances, as
sign-off extracts them (``flow/extract.tcl``, then ``flow/clock_check.tcl``
and ``flow/arbiter_check.tcl``). Setup, hold and the branch ends are the
flow's own.

The lookup beside the fills
---------------------------

With the fills of partitions 3, 0 and 1 due together at a budget wrap and
the turn at partition 3, the released arbiter granted partition 3's fill
alone in the first decision cycle after the wrap and partition 0's alone
in the next, so a main-TLB hit of partition 2 accepted two cycles before
that wrap answered at A+10 (the fill_turns test)::

    fill_turns: port 15 accepted at D-5 to D+1, answered at A+8, 8, 8, 10, 9, 8, 8
    BENCH FAIL: 1 errors in test fill_turns

The lane model (``make model-lanes``) finds the same miss in the released
rule and none in the present one::

    lanes: released: a partition whose first candidate stays a port: 2 passed cycles, bound 1: FAIL
    lanes: present: a partition whose first candidate stays a port: 1 passed cycles, bound 1: pass
    lanes: present: a partition whose first candidate stays its fill: 3 passed cycles, bound 3: pass

The mend adds logic to the arbiter's loop. Its slack at ss fell from
2.682 ns on run 72 to 2.566 ns on run 73 and 2.509 to 2.511 ns on runs 74
and 75, against the reserve of 2.5 ns.

Clock tree
----------

On run 72 the request gates of walkers 0 and 2, each in the middle of
registers spread over 800 um or more about the die centre, were driven
over 1.3 mm from the west quarter's node. Their branches ended at 4.059
and 3.836 ns in the tree stage's first round, where every other branch
ended by 3.505 ns, and every later balance followed them.

Run 73 drives the six gates within 800 um of the centre from a driver of
their own at the centre, on the root's net (commit 2638b3b). The latest
branch of the first round fell to 3.624 ns, but one copy of a last-level
buffer in the east quarter drove 460 um back north to its cluster, and on
the routed wires its branch ended at 3.812 ns, 0.39 ns after any other. The
closing stage added 342 delay cells to follow it.

Run 74 stands a copy whose leaves lie nearer its driver than its node in
the middle of its leaves (commit df5c4f0), which moved 18 copies. That
copy's branch then ended at 3.357 ns on the routed wires, but its four
siblings, whose driver's net now reached it, ended at 3.709 to 3.739 ns.

Run 75 narrows the closing stage's leaf window from 0.45 to 0.30 ns
(commit 0eb3c6a): with 0.45 ns the leaves of runs 73 and 74 ended over
0.56 ns in the flow's extraction, and the registers over 0.647 and
0.601 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Run 72
     - Run 73
     - Run 74
     - Run 75
   * - Tree stage, first round's branches (ns)
     - 2.956 to 4.059
     - 2.571 to 3.624
     - 2.571 to 3.612
     - as run 74
   * - Global-route balance target (ns)
     - 4.019
     - 3.508
     - 3.282
     - as run 74
   * - Closing stage target, branches at its end (ns)
     - 4.174; 4.027 to 4.327
     - 3.812; 3.616 to 3.911
     - 3.739; 3.519 to 3.838
     - 3.739; 3.520 to 3.838
   * - Clock insertion at ss (ns), limit 4.0
     - 4.473
     - 4.056
     - 3.941
     - 3.941
   * - Clock skew at ss (ns), limit 0.6
     - 0.612
     - 0.647
     - 0.601
     - 0.469
   * - Arbiter loop at ss (ns), reserve 2.5
     - 2.682
     - 2.566
     - 2.509
     - 2.511
   * - Flow's setup and hold at the end (ns)
     - +0.174, +0.120
     - -0.092, +0.121
     - -0.120, +0.109
     - -0.102, +0.092

Setup
-----

From run 73 on the wait sets' pointer and reservation registers miss setup
from the arbiter's fill grants, on paths of 8.2 ns through the fill write
and the release. The data paths are as long as on run 72, but their capture
clocks come earlier than their launch clocks: on run 75 the capture clock
of ``pointer_upper[53]`` reached its register at 3.120 ns and the launch
clock of ``fill_grant[2]`` at 3.519 ns, each with the derates of 5% below
the root, which is all the two paths share. On run 72 the capture clock
of ``pointer_upper[58]`` came at 3.779 ns, and that path had +0.214 ns.
The routed repair fell short on them (run 75: -0.220 ns before it,
-0.101 ns after), and a second routed repair on run 75's closing database
gained nothing in worst slack.

After the routed repair, the closing stage of run 76 gives each leaf buffer
that clocks a register still missing setup one delay cell, where the
leaf's registers keep that much setup slack at their outputs, and takes
the cell out again where a register on the leaf is left with too little
hold slack (commit 87d71df). Run 76 did so without a bound on the leaf's
end: it raised 16 leaves in two rounds, and one leaf of the fill unit went
past every other. Its sign-off slack classes (``signoff run
signoff/mmu.toml --only slack``) passed::

    figures: period_ns=9.615 setup_slack_ns=0.055609 hold_slack_ns=0.081762

but the clock check read 4.138 ns of insertion and 0.666 ns of skew at
ss, the latest register being ``u_lookup_core.u_fill.before_data[50]``.
Run 77 raises a leaf only where it still ends by the latest leaf. It raised
seven leaves of the wait sets and kept run 75's clock figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 75
     - Run 76
     - Run 77
   * - Leaves raised for setup, taken out for hold
     - none
     - 16, 4
     - 7, 0
   * - Flow's setup, TNS and hold at the end (ns)
     - -0.102, -1.476, +0.092
     - -0.033, -0.053, +0.092
     - -0.055, -0.350, +0.092
   * - Clock insertion and skew at ss (ns)
     - 3.941, 0.469
     - 4.138, 0.666
     - 3.941, 0.469
   * - Cells
     - 137,328
     - 137,340
     - 137,335

The flow's own timing holds the arbiter's loop to its reserve, which the
sign-off classes do not, and reads its own extraction, so on run 76 its
worst setup of -0.033 ns came out +0.056 ns at sign-off.

Slew
----

The closing stage extracts the routed wires as sign-off does and swaps the
driver of every load within 0.03 ns of its slew limit there to the next
size of its own cell (commit bfe9958). On run 69's closing database it
found the one load that run 69's sign-off run had failed, at 0.78 ns, and
swapped ``rebuffer235061`` to an ``inv_16``. On runs 73 to 77 it swapped
one driver each: ``load_slew323775`` (``buf_4`` to ``buf_6``) on run 73
and ``rebuffer270760`` (``inv_6`` to ``inv_8``, the driver of an SRAM data
input at 0.74 ns) on the others, and left no load over 0.72 ns.

Run 77
------

Run 77 is the layout of the present RTL. Its synthesis and placement are
run 73's, and its stages from the tree to the antenna stage are run 74's,
which ran on 6 threads, where every other stage ran on 8, make's default.
A rebuild from the committed files on 8 threads, as continuous integration
makes it, may therefore not repeat run 77 cell for cell. Its own checks,
on its final layout::

    clock_check: ss_100C_1v60: insertion 3.941 ns, limit 4.000 ns: pass
    clock_check: ss_100C_1v60: skew 0.469 ns, limit 0.600 ns: pass
    clock_check: tt_025C_1v80: insertion 2.228 ns, limit 4.000 ns: pass
    clock_check: tt_025C_1v80: skew 0.317 ns, limit 0.600 ns: pass
    clock_check: ff_n40C_1v95: insertion 1.439 ns, limit 4.000 ns: pass
    clock_check: ff_n40C_1v95: skew 0.198 ns, limit 0.600 ns: pass
    arbiter_check: ss_100C_1v60: loop slack 2.502 ns, reserve 2.500 ns: pass
    flow_checks: setup_slack_ns -0.055 (pending: flow_setup)
    flow_checks: hold_slack_ns +0.092
    check_floorplan: 0 failed
    SCAN SHIFT PASS: 48 chains
    FOUR STATE PASS

The routed netlist is equivalent to the RTL (``make equiv``). The clock
check reads the wires of the whole sign-off run below. On the tree stage's
estimated wires, which continuous integration checks, it reads 3.906 ns
and 0.676 ns at ss, so the clock_check row of ``signoff/pending`` stays
with those figures.

Its whole sign-off run, ``signoff run signoff/mmu.toml --release -j 6``,
took 97 minutes, and its DRC deck's main run 74 of them. Some lines of its
output, in the order printed::

    PASS  bench        16 of 16 items passed, 747 s
    PASS  coverage     5 of 5 items passed, 1477 s
    PASS  electrical   19 of 19 items passed, 1531 s
    PASS  slack        45 of 45 items passed, 1539 s
    PASS  power        4 of 4 items passed, 1613 s
    PASS  antenna      1 of 1 items passed, 1966 s
    PASS  lvs          11 of 11 items passed, 3214 s
    PASS  mutants      2 of 2 items passed, 3258 s
    PASS  clocks       16 of 16 items passed, 3843 s
    PASS  drc          3 of 3 items passed, 5812 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 1.0598e+07, recorded as 1.0836e+07 (within 2.17e+05)
    SIGNOFF FAIL mmu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.036 ns, hold +0.082 ns, 283.6 mW, 97,327
synthesized cells. The mutants caught 28 of 30 and 19 of 20 in control
logic. The new survivor is in the lane assignment, and no test catches it
yet (specification, section Verification plan). A recording run of run 77
(``signoff run signoff/mmu.toml --record --only
bench,size,power,slack,routing,placement,goals,exceptions,constrained``)
was stopped unfinished after its bench, size, placement, slack and power
classes had passed, so the record still holds run 69's figures.

Revisions on run 77
-------------------

Each ECO revision was laid out by ``make eco-layout-NAME`` on run 77's
final database, and checked by ``make eco-check-NAME``, ``eco-equiv-NAME``
and ``eco-scan-NAME``, with the clock and arbiter checks on its wires as
OpenROAD extracts them with the kit's cut resistances. The sign-off
command's frozen and goals classes counted the cells added and moved
(``signoff run signoff/mmu.toml -D revision=NAME --only frozen,goals``);
the goals that other classes measure were not judged in that run. Neither
revision had a whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Queue overflow
     - Slot reclaim
   * - Patch
     - 116 new gates, 4 new registers
     - 76 new gates, 8 new registers
   * - New registers on clock leaves
     - 4 of 4
     - 8 of 8
   * - Routed netlist against its RTL, scan shift
     - equivalent, 48 chains
     - equivalent, 48 chains
   * - Flow's setup and hold at the end (ns)
     - 0.000, +0.091
     - -2.494, +0.090
   * - Arbiter loop at ss (ns)
     - 2.663, reserve 2.5
     - -2.287, held to one cycle: not met
   * - Clock insertion and skew at ss (ns)
     - 3.945, 0.469
     - 3.949, 0.478
   * - Cells added, moved, and their sum against 400
     - 149, 203, 352
     - 163, 405, 568: over

The reclaim revision misses its loop by 2.287 ns at ss, on the path from
``fill_grant[3]`` through the fill unit's next prepared state and the
patch's gates to ``demand[3]``: 3.5 ns of the fill unit's logic, then five
repair buffers on the patch's wires between ``eco_reclaim_57`` and
``eco_reclaim_59``. In its ECO stage, which holds the base's arbiter
registers to the reserve, the routed repair went from -3.411 to -2.411 ns
of worst setup. On run 69 this revision's loop kept 0.309 ns.
