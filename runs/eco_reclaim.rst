Slot reclaim ECO
================

This record is of the slot reclaim revision's layouts on layout run 58,
the base of releases 1.0 and 1.1. Its layouts on run 66 and on run 68,
the present base, are recorded in ``channel.rst`` and
``clock_leaves.rst``.

The slot reclaim revision is laid out by ``make eco-layout-reclaim
THREADS=8`` on the final database of layout run 58, the base. Its fifth
layout, recorded here, takes the reclaim rule of the interface
specification (section Revision reclaim) in its present form: a spent
partition with its reclaim bit set takes part in the lane assignment as if
in budget, with one grant at most, in a cycle in which no partition in
budget is busy. The layout meets setup and hold at every corner at
sign-off, adds and moves 178 cells against the goal of 400, and its routed
netlist is proved equal to the revision's RTL. The whole sign-off run with
the release bars ends SIGNOFF PASS (``release.rst``). On 8 threads, beside
other jobs, the layout took about half an hour from the patch to GDS.

.. image:: ../doc/images/eco_reclaim.png
   :width: 480
   :alt: Routed layout of the reclaim revision

Patch
-----

The revision's arbiter feeds the reclaiming partitions to the base's lane
assignment through one input: ``lane_one`` stands for the budget flag
``allow_one``, and is the flag, or the reclaim bit in an idle cycle. Whether
a partition in budget is busy is kept in a new register per partition,
``demand``, loaded from the next state of the miss registers and from the
fill unit's ``fill_offer_next``, the next state of its prepared fill. Every
term of ``lane_one`` is then a register. The cuts (``eco/reclaim.cuts``)
are the outputs of the four ``allow_one`` registers::

    eco_patch: 1 changed inputs, 8 new registers
    eco_patch: the cuts hold: no changed input lies among the 3257 nets behind them
    eco_patch: 11 loads of cut nets move
    eco_patch: attempt 1: 931 of 931 matched nets proved
    eco_patch: 72 new gates, 8 new registers, 0 gates with new inputs, 12 register and output inputs moved

The changed input is the register read data, which takes the reclaim bit.
The new registers are the four reclaim bits and the four ``demand``
registers, which take the eight spare flops by the arbiter. ``make
eco-patch-equiv-reclaim`` gave EQUIVALENT before layout.

Layout
------

The ECO stage took about 20 minutes on 8 threads, most of it in the first
incremental detailed route, which worked through 30 optimization passes
around the patch before it ended clean. The patch's nets were buffered on
placement estimates first (69 cells), and the routed repair then closed
setup in its second round::

    [INFO RCX-0910] Routed: setup slack -0.482, total -37.790, hold slack 0.119, pins at or over limits 8.
    [INFO RCX-0911] Round 2 kept: setup slack 0.116, total 0.000, hold slack 0.119, pins at or over limits 8.
    [INFO RCX-0911] Round 5 kept: setup slack 0.115, total 0.000, hold slack 0.119, pins at or over limits 3.
    [INFO RCX-0911] Round 6 kept: setup slack 0.115, total 0.000, hold slack 0.119, pins at or over limits 0.

Round 6 is one of the routed repair's extra rounds, which the reclaim
revision asks for (``eco_more_rounds_reclaim`` in ``eco/eco.mk``). The build
before it stopped after round 5, and sign-off then found three pins of one
patch net over the slew limit at ss (0.831 ns at ``eco_reclaim_40/B``,
against 0.75 ns): the inverter ``eco_reclaim_39`` drives a wire of about
470 um from the sequencer's side to the walkers' side of the fill unit's
next-state logic. The extra round buffered it and added one cell.

The first build of this layout read setup -0.246 ns after its antenna stage,
on the reset tree's recovery paths, behind three buffers that the antenna
stage's repair had added in series on one branch. That stage had read the
antenna check of the fourth layout: the ECO build hands its own
``5_3_eco.def`` to the base's antenna stage as old, and the check followed
the DEF's date. It buffered the two pins of that report, rerouted them, and
its repair then had -2.323 ns to mend. The check now follows the DEF's
content. Redone from the new DEF, it found no pin over a ratio, the antenna
stage changed nothing, and the final views read setup +0.145 ns and hold
+0.119 ns with the flow's extraction, as they do on the layout recorded
here (127,432 cells). Redoing the antenna, fill and GDS steps took 7
minutes. Whether the fourth layout's antenna stage also read
an older report was not examined.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Layout run 58
     - Fourth ECO layout
     - Fifth ECO layout
   * - New gates and registers of the patch
     -
     - 265 and 4
     - 72 and 8
   * - Sign-off setup at ss (ns)
     - +0.198
     - -4.870
     - +0.166
   * - Sign-off hold (ns)
     - +0.090
     - +0.091
     - +0.091
   * - Pins over the slew or capacitance limit at ss
     - 0
     - 2 over the slew limit
     - none
   * - Nets over an antenna rule at sign-off
     - 0
     - 2, on met4
     - none
   * - Grant loop slack at ss (ns, ``make arbiter-check``)
     - +2.747
     - -1.455
     - +0.191 (+2.229 into the lane assignment's registers)
   * - ``cells_added``, ``cells_moved``
     -
     - 382, 77
     - 161, 17
   * - ``cells_removed``, ``cells_resized``, ``nets_rerouted``
     -
     -
     - 17, 84, 2,430
   * - ``eco_cells`` (goal at most 400)
     -
     - 459
     - 178
   * - Routed netlist against the revision's RTL
     - equivalent
     - EQUIVALENT
     - EQUIVALENT
   * - Scan shift
     - pass
     - pass, 48 chains
     - pass, 48 chains
   * - New registers on clock leaves and chains
     -
     - 4 of 4
     - 8 of 8
   * - Clock insertion and skew at ss (ns)
     - 4.319, 0.740
     - 4.343, 0.731
     - 4.339, 0.735

The sign-off figures of the fifth layout come from the recording run
(``--record --only slack,placement,power,frozen,goals``) and the release
run, which gave the same. The loop check's worst path now ends at a ``demand``
register, whose input gathers the next state of the miss registers through
three slow OR gates (``or4_1``, ``or3_1``, ``or3_1``, 1.0 ns each at ss)
after the base's request logic: 0.191 ns at ss, from ``miss_grant[8]`` to
``demand[2]``. Into the lane assignment's own registers the loop keeps 2.229
ns, from ``demand[0]`` to ``upper[40]``, against the base's 2.747 ns. The
reclaim revision's check holds the loop to one cycle (``eco/eco.mk``),
since the base's 2.5 ns reserve was kept for this change; with the reserve
it fails, as it must.

The clock check at ss reads 4.339 ns and 0.735 ns on this layout's wires,
over the limits of 4.0 and 0.6 ns, as the base's tree does (listed in
``signoff/pending``); tt reads 2.461 and 0.469 ns, ff 1.596 and 0.310 ns,
within them.

Forms that did not close
------------------------

The fourth layout fed the arbiter's lane assignment through three stand-ins,
for ``allow_one``, ``allow_two`` and the turn pointer, which followed the
earlier rule: a spent partition also took the lane that a single grant in
budget left empty, and a lone reclaiming partition took two grants. Its
stand-ins depended on every partition's eligible requesters and on the
invalidation hold, which arrive late, and the base's synthesis had put the
budget flags and the turn, registers that switch early, at the far end of
6 ns of lane logic. Sign-off setup missed by 4.870 ns at ss, from the
invalidation sequencer's state through 12 gates of the patch into the turn's
stand-in and on to ``u_pipe_a.request_2[12]``, on 214 endpoints; the loop
read -1.455 ns, the ECO added and moved 459 cells (382 and 77), two pins were
over the slew limit and two nets over an antenna rule on met4. Its
whole sign-off run ended SIGNOFF FAIL with 26 classes passing, DRC, LVS,
equivalence, mutants, coverage and IR drop among them. Its patch (265 gates)
had been proved equal to the revision's RTL before layout and after it, and
the scan chains shifted. The second layout of that rule, cut at the lane
flags lead, follow and double, set partition 3's fill position ``upper[67]``
wrongly and missed setup by 15.8 ns.

Two trials of the present rule went no further than the patch or the ECO
stage:

* Cut at the lane flags lead and follow, with the reclaimed flags ORed into
  them and the idle test taken from every partition's eligible requesters.
  The patch builder stopped: 140 inputs behind the cuts changed function,
  among them all 16 ``miss_grant`` bits, 60 pointer bits, 19 budget bits and
  41 bits of pipe B's request register, so the base's logic behind the flags
  does not compute the same from the new flags, and rebuilding it would
  have cost well over the goal.
* Cut at ``allow_one`` with the fill term taken straight from the fill
  unit's registers (prepared, fresh and the prepared partition) and a
  register of any request only (77 gates and 8 registers). The ECO stage
  read setup -2.495 ns after routing, from ``u_fill.prepared_partition[0]``,
  whose wire reaches the arbiter 2.3 ns after the clock, through the patch
  into ``u_pipe_b.request_2[36]``. The present form loads the fill term into
  the ``demand`` register one cycle ahead, from ``fill_offer_next``, which
  equals the prepared fill's state in the next cycle.

Checks
------

Run on the fifth layout as recorded: ``make eco-patch-equiv-reclaim``
(EQUIVALENT, before layout), ``make eco-equiv-reclaim`` (EQUIVALENT, exit
0), ``make eco-scan-reclaim`` (SCAN SHIFT PASS, 48 chains), ``make
eco-check-reclaim`` (8 of 8 new registers on a leaf of ``clk`` and in a
chain) and ``make test-eco-check-reclaim``, ``make test-eco-cuts-reclaim``
(the swapped cuts are refused, 201 inputs behind them change), ``make
arbiter-check`` and ``make clock-check`` on the release run's wires, and
``make views check-views test-check-abstract test-check-timing-model
REVISION=reclaim``. All thirteen runs of ``make eco-bench-reclaim`` pass.
The reclaim run was seen to fail on a copy of the revision's RTL whose idle
test is always true, with the assertions taken out: a port in budget
answered a main-TLB hit in 9 cycles, over its limit of 8.

The release run, ``signoff run signoff/mmu.toml -D revision=reclaim
--release -j 8``, took 58 minutes; its lines are in ``release.rst``. Two
of them::

    PASS  slack        45 of 45 items passed, 1092 s
    SIGNOFF PASS mmu-reclaim: 31 passed; not applicable: rebuilt, levels, faults

Open
----

* The clock check at ss reads 4.339 ns and 0.735 ns, as the base's tree
  does (listed).
* In the release run the control draw of the mutation check caught 18 of
  20, against the base's 19 of 20: an owner flop of the valid and owner
  store left unwritten by a fill survived. The sets test now places and
  moves the partitions between ways, and the sign-off command's function
  checks (``--only lock,design,bench,mutants,coverage``) with it catch the
  mutant, 29 of 30 and 19 of 20, with lines and branches at 100%
  (specification, section ECO layout). The whole release run was not
  repeated with the new test. The trial refill whose lookups walked for
  sets 472 and above expected hits for pages that the bench makes fault,
  which are not filled again.
* The rule reclaims whole idle cycles only: a lane that a single grant in
  budget leaves empty is not reclaimed.
* The spare flops by the arbiter are all taken; a later fix there needs new
  flops.
