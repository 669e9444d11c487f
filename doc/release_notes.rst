=============
Release notes
=============

Since release 1.1
=================

No release has been made since release 1.1. The present RTL is laid out as
layout run 77 (RTL of commit 90f3a20, flow of commit 87d71df). Both ECO
revisions are laid out on run 77's final database by the ECO stage, with
their settings unchanged:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Revision
     - Layout
     - Sign-off with the release bars
   * - Base
     - Layout run 77
     - SIGNOFF FAIL, the record class alone (routed wire length 2.2% under
       run 69's record, which is not renewed)
   * - Slot reclaim
     - Run 77's final database with the reclaim patch
       (``eco/reclaim.patch``), ``make eco-layout-reclaim``
     - not run
   * - Queue overflow
     - Run 77's final database with the overflow patch
       (``eco/overflow.patch``), ``make eco-layout-overflow``
     - not run

Changes since release 1.1:

- RTL: each micro-TLB entry compares an invalidation's page apart from the
  lookup key, so that every port answers its micro-TLB hits at A+1 while
  INVAL passes (commit f238bac); the AXI master's slot assertion judges an
  AR by the slot table with which its load was decided (commit 0864150);
  and the waiting sets order the partitions that are owed a walk start, so
  that a partition is passed over at most three times by other
  partitions' walk starts before its walker starts (commits 8fb07d3 and
  d80543c); and each partition's fill is prepared on its own, with the
  arbiter granting one fill a cycle, so that no partition's budget holds
  the fills of another (commit 9ebf879); and when the arbiter's leading
  grant is a fill, its second grant goes to a partition whose first
  requester is a port, so that fills of other partitions no longer pass a
  partition's lookups over (commit 90f3a20). The synthesized netlist grew
  from 88,490 to 97,637 cells with the fill change.
- Documents: the wait bound counts the RETRYs that other partitions' walk
  starts give, and its fill step is 6 + K cycles (specification, section
  Wait bound). A partition is granted within two cycles with grants, and
  a fill that waits behind fills of other partitions within four (section
  Budgets and arbitration). The rise of
  ``reg_ack`` is bounded by 6 ``reg_clk`` plus 9 ``clk`` cycles, which
  holds when a synchronizer passes a change an edge late (interface
  specification, section Register port).
- Constraints: ``scan_en`` is timed in shift, for setup and hold, with its
  budget of 0 ns minimum and 10 ns maximum.
- Layout: the port regions are 640 um wide, TLB row 2's centre channel is
  218 um wide, and every constant load has a tie cell of its own. The
  clock tree's balance swaps delay cells for shorter ones, and the closing
  stage takes its target from the branches before its repeaters and raises
  early leaf buffers (``runs/port_band.rst``, ``runs/channel.rst``,
  ``runs/clock_leaves.rst``). The tree drives the clock gates within
  800 um of the die centre from the root and stands copies of last-level
  buffers by their leaves where those lie nearer their driver. The closing
  stage raises early leaves to within 0.30 ns of the latest, gives the
  leaf of each register that still misses setup after the routed repair
  one delay cell where its outputs, its hold and the latest leaf allow,
  and swaps the driver of every load within 0.03 ns of the slew limit, on
  wires extracted as sign-off extracts them, to the next size of its cell
  (``runs/clock_root.rst``). Run 72's list of drivers to swap is kept
  outside the flow (``eco/driver_swaps_run72.tcl``).
- Checks: ``make signoff`` and CI shift the routed netlist's scan chains,
  and CI routes the layout to its final stage in every run. The sign-off
  configuration triples its tools' time-outs (``patience = 3``), since the
  DRC deck's main run took 78 of its 90 minutes on run 72. The contention
  run goes on to the retries test, and the core reset run to the
  held_fills test, which both also run with 20 micro-TLB entries. The
  budgets run goes on to the fill_turns test, which also runs with 20
  micro-TLB entries, and the lane model checks the arbiter's lane
  assignment against the table Fairness in CI (``make model-lanes``). The
  reclaim patch is rebased onto the new fill unit and arbiter. The stage
  checks may list a miss of the flow's own slack under a row of the
  project's own (``flow_setup``).

Open before a release:

- Neither revision has had a whole sign-off run with the release bars on
  run 77, and no hand-off views are built on run 77 or its revisions.
- The reclaim revision on run 77 misses its arbiter loop by 2.287 ns at
  ss, through the fill unit and the patch's gates to its ``demand``
  registers, and its cells added and moved come to 568 against 400. The
  overflow revision's come to 352.
- The flow's own timing of run 77's final stage reads -0.055 ns of setup
  at ss on the wait sets' registers, where sign-off's slack classes pass
  with +0.036 ns (``signoff/pending``, row flow_setup). The arbiter's loop
  keeps 2.502 ns at ss, 2 ps over its reserve of 2.5 ns.
- Continuous integration checks the clock on the tree stage's estimated
  wires, where the skew reads 0.676 ns at ss against 0.6 ns
  (``signoff/pending``, row clock_check); on run 77's routed tree both
  clock targets are met at ss.
- The limit of three RETRYs from other partitions' walk starts before a
  partition's walker starts is argued in the specification (section Wait
  bound) and was not proved by a formal check. The retries test reaches
  one such RETRY, and the pipeline model leaves the owed order out
  (document Protocol models, Differences from the RTL).
- The budget run's page sets assume 10 micro-TLB entries. With 20 entries
  its count for partition 0 fails, so the 20-entry runs (``make
  bench-entries``) are the invalidation, register, retries and held_fills
  runs alone.
- The cross-partition bounds (two cycles with grants, four for a fill
  behind other partitions' fills) are checked by an assertion in every
  bench run and by the lane model (``make model-lanes``), which searches
  the lane assignment alone, not the RTL. No formal check proves them on
  the RTL.

Release 1.1
===========

Release 1.1 adds the slot reclaim revision to the two revisions of release
1.0:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Revision
     - Layout
     - Sign-off with the release bars
   * - Base
     - Layout run 58, as in release 1.0
     - SIGNOFF PASS (release 1.0's run)
   * - Queue overflow
     - As in release 1.0
     - SIGNOFF PASS (release 1.0's run)
   * - Slot reclaim
     - The base's layout with the reclaim patch (``eco/reclaim.patch``)
       laid out by ``make eco-layout-reclaim``, fifth ECO layout
     - SIGNOFF PASS (31 classes)

The reclaim rule changed from the one first written: a spent partition with
its reclaim bit set now takes part in the arbitration only in a cycle in
which no partition in budget is busy, with one grant at most (interface
specification, section Revision reclaim). The earlier rule, which also
filled the lane that a single grant in budget left empty, could not meet
setup on the frozen base layout (``runs/eco_reclaim.rst``).

Since release 1.0 the ECO build redoes the antenna check when the ECO
stage's DEF changes, a revision can ask for the routed repair's extra
rounds, and the reclaim revision's arbiter check holds the loop to one
cycle. The base's flow and its layout are unchanged, and the base and the
overflow revision were not run through sign-off again. The overflow revision was not
laid out again after the change to the ECO stage's repair hook, whose extra
rounds only the reclaim revision asks for. The reclaim revision's sign-off
run is recorded in ``runs/release.rst``.

A clean checkout of commit aecb3e2 beside the locked limits, with
``build/`` linked to an empty folder and an empty HOME, was rebuilt with
``make gds ROUTE_CONGESTED=1 THREADS=8`` (the base's layout, 43 minutes on
8 threads) and ``make signoff-reclaim SIGNOFF_FLAGS="--release -j 8"
THREADS=8``. The reclaim revision's sign-off run ended SIGNOFF PASS (31
classes, lock compared) with the figures of the recorded run to the last
digit: setup +0.166 ns and hold +0.091 ns, 161 cells added, 17 moved, 17
removed, 84 resized and 2,430 nets rerouted. The project's checks that the
target adds gave equivalence of the routed netlist with the revision's RTL,
48 scan chains shifting, 8 of 8 new registers on clock leaves and the
arbiter loop at 0.191 ns; the clock check failed at ss, at 4.339 ns and
0.735 ns, as listed below. The base's own sign-off run was not repeated on
that checkout, and its layout was not compared with run 58's files, which
this machine does not hold.

The commit after aecb3e2 changes the sets test and the documents only. With
that test the sign-off command's function checks (``--only
lock,design,bench,mutants,coverage``) catch 29 of 30 mutants and 19 of 20 in
control logic on the base, reclaim and overflow revisions, with lines and
branches at 100% (specification, section ECO layout). The layout-dependent
checks of the release runs do not read the bench; the whole release runs
were not repeated with the new test.

Open items of release 1.1
-------------------------

- The core clock's insertion delay and skew at ss miss the customer's
  targets of 4.0 ns and 0.6 ns on every revision, as in release 1.0 (4.339
  ns and 0.735 ns on the reclaim revision), so release 1.1 is not signed
  off, although each revision passed a whole sign-off run with the release
  bars (SIGNOFF PASS).
- In its release run the reclaim revision's bench caught 18 of 20 mutants
  of the control draw, against the base's 19 of 20 (an owner flop of the
  valid and owner store left unwritten by a fill). The sets test that
  catches it came after that run, and only the function checks were run
  with it.
- In the sets whose pages the sets test makes fault after a clear (sets 472
  to 511), a partition's way stays empty from then on, so the owner flops
  there do not take every value at a telling clear.
- The reclaim rule reclaims whole idle cycles only, so a lane that a single
  grant in budget leaves empty stays empty.

Release 1.0
===========

Release 1.0 delivers the ``mmu`` level on sky130hd at 104 MHz in two
revisions, each of which passed a whole run of the sign-off command with the
release bars (SIGNOFF PASS). The release is not signed off, because the
clock check misses the customer's insertion delay and skew targets at ss
(see Open items):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Revision
     - Layout
     - Sign-off with the release bars
   * - Base
     - Layout run 58 (flow of commit 4f5513a, RTL of commit 85899ac)
     - SIGNOFF PASS
   * - Queue overflow
     - The base's layout with the overflow patch (``eco/overflow.patch``)
       laid out by ``make eco-layout-overflow``
     - SIGNOFF PASS

The slot reclaim revision is not part of release 1.0. Its RTL patch
(``eco/reclaim.patch``) and testbench run are complete, but its layout
had not passed sign-off (see Open items).

Release 1.0 is the commit that declares it in these notes and in the
README. A clean checkout of commit 1c32aa0, whose RTL, constraints, flow,
settings and base sign-off configuration are those of release 1.0, was
rebuilt with ``make signoff SIGNOFF_FLAGS=--release`` (with an empty HOME):
the flow gave layout run 58's final DEF byte for byte, and the whole
sign-off run with the release bars ended SIGNOFF PASS (30 classes, lock compared). The commits
after it change only the ECO stage's scripts, records and documents, and
the overflow revision rebuilt with release 1.0's scripts gives the
signed-off overflow layout byte for byte. The later changes to the ECO
scripts for the reclaim revision leave the overflow patch unchanged byte
for byte, and the overflow layout rebuilt with them gives the same final DEF, byte for byte, as release 1.0's scripts from the same base layout
(``runs/eco_overflow.rst``). ``make signoff-overflow
SIGNOFF_FLAGS=--release`` runs the overflow revision's sign-off after the
base's.
The sign-off runs are recorded in ``runs/release.rst``.

Deliverables
------------

For each released revision, ``make views REVISION=NAME`` builds the
hand-off views from its routed database: GDS, LEF abstract, netlists, SPEF
for each RC corner, SDC for each mode and a Liberty timing model for each
corner. The integration notes describe them, with the insertion delay and
skew, the met5 strap pitch and offset, the IR drop and power figures and
the reset rules. The block is delivered without metal fill.

The ECO revisions are delivered with their RTL patches, the patch builder
``scripts/eco_patch.py`` and the ECO layout stage ``flow/eco_layout.tcl``.

Open items
----------

- The core clock's insertion delay and skew at ss (4.319 ns and 0.740 ns on
  the base) miss the customer's targets of 4.0 ns and 0.6 ns, as listed in
  ``signoff/pending``. tt and ff are within both limits.
- The slot reclaim revision's layout (``runs/eco_reclaim.rst``). Its
  fourth layout is proved equal to the revision's RTL and its chains shift,
  but setup misses by 4.87 ns at ss and it adds and moves
  459 cells against the goal of 400. Release 1.1 closes this item.
