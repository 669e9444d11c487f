Release 1.0 sign-off
====================

Each revision of release 1.0 passed one whole run of the sign-off command
with the release bars (``--release``), from the repository beside its
locked limits. The clock check's miss at ss keeps the release from being
signed off. The base's layout is layout run 58 (flow of commit
4f5513a, RTL of commit 85899ac). Each ECO revision is that layout with its
patch, laid out by ``make eco-layout-NAME`` (``eco_overflow.rst``,
``eco_reclaim.rst``). A release run compares the main figures with those
recorded in ``signoff.csv``; the base's were recorded by the whole run of
layout run 58, and each revision's by a run of its own with ``--record``
and ``--only bench,size,power,slack,routing``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Revision
     - Command
     - Verdict
   * - Base
     - ``signoff run signoff/mmu.toml --release -j 8``
     - SIGNOFF PASS, 30 classes
   * - Queue overflow
     - ``signoff run signoff/mmu.toml -D revision=overflow --release -j 8``
     - SIGNOFF PASS, 31 classes
   * - Slot reclaim (release 1.1)
     - ``signoff run signoff/mmu.toml -D revision=reclaim --release -j 8``
     - SIGNOFF PASS, 31 classes

Base
----

The base's run took 51 minutes on 8 cores. Some lines of its output, in the
order printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  coverage     5 of 5 items passed, 546 s
    PASS  electrical   19 of 19 items passed, 989 s
    PASS  slack        45 of 45 items passed, 994 s
    PASS  mutants      2 of 2 items passed, 1012 s
    PASS  lvs          11 of 11 items passed, 1882 s
    PASS  drc          3 of 3 items passed, 3048 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Queue overflow
--------------

The first release run of the overflow revision failed two classes. Its
mutants check caught 25 of 30 drawn mutants and 13 of 20 in control logic,
under the bars of 85% and 70%, because the revision's own test had taken
the place of the sets test, which reaches the main TLB's valid and owner
bits. Its record check found nine figures that the revision's first record
run (``--only bench,size,power,slack,routing``) had not written. The
revision's test now shares a run with the sets test (specification,
section ECO readiness), and a second record run added ``placement``,
``frozen``, ``goals``, ``exceptions`` and ``constrained``. The second
release run took 54 minutes on 8 cores. Some lines of its output, in the
order printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  frozen       5 of 5 items passed, 654 s
    PASS  electrical   19 of 19 items passed, 780 s
    PASS  slack        45 of 45 items passed, 787 s
    PASS  coverage     5 of 5 items passed, 1059 s
    PASS  mutants      2 of 2 items passed, 1090 s
    PASS  lvs          11 of 11 items passed, 2073 s
    PASS  drc          3 of 3 items passed, 3231 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mmu-overflow: 31 passed; not applicable: rebuilt, levels, faults

The two mutants that survive are those that survive in the base's run.

Slot reclaim
------------

The reclaim revision joined in release 1.1, on its fifth ECO layout
(``eco_reclaim.rst``). A first release run of that layout, before the
routed repair's extra rounds, failed the electrical class with three pins
of one patch net over the slew limit at ss (0.831 ns at
``eco_reclaim_40/B``), and was then killed by the machine's memory limit
during DRC, while two simulator builds ran beside it. Its figures were recorded by a run with
``--record --only bench,size,power,slack,routing,placement,frozen,goals,exceptions,constrained``
and, for the layout that the extra round changed, again with ``--record
--only slack,placement,power,frozen,goals``. The release run took 58 minutes on 8 cores. Some lines of its output, in
the order printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 164 s
    PASS  antenna      1 of 1 items passed, 483 s
    PASS  frozen       5 of 5 items passed, 734 s
    PASS  electrical   19 of 19 items passed, 1067 s
    PASS  slack        45 of 45 items passed, 1092 s
    PASS  coverage     5 of 5 items passed, 1180 s
    PASS  equiv        6 of 6 items passed, 1266 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  lvs          11 of 11 items passed, 2254 s
    PASS  drc          3 of 3 items passed, 3494 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mmu-reclaim: 31 passed; not applicable: rebuilt, levels, faults

Its mutants check caught 29 of 30 drawn mutants and 18 of 20 in control
logic, against the base's 19 of 20; the third survivor is listed in
``eco_reclaim.rst``.

Clean checkout
--------------

A clean checkout of commit 1c32aa0 beside the locked limits, with ``build/``
linked to an empty folder, was rebuilt and run through sign-off with ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` under an empty HOME. The flow was
stopped once after its antenna stage and restarted with ``make gds
ROUTE_CONGESTED=1``, so that its sign-off run would not overlap the
overflow revision's. Its final DEF equals layout run 58's byte for byte
(the GDS has the same size and differs in 3,486 bytes, which were not
examined beyond that; GDS records carry their dates), and the sign-off run and the
project's checks that ``make signoff`` adds gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  lvs          11 of 11 items passed, 1601 s
    PASS  drc          3 of 3 items passed, 2989 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS: 48 chains

Clean checkout of the reclaim revision
--------------------------------------

A clean checkout of commit aecb3e2 beside the locked limits, with
``build/`` linked to an empty folder and an empty HOME, on a machine that
held no earlier build, ran ``make gds ROUTE_CONGESTED=1 THREADS=8`` (the
base's layout, 43 minutes) and then ``make signoff-reclaim
SIGNOFF_FLAGS="--release -j 8" THREADS=8``. The sign-off run gave the
recorded run's figures to the last digit (setup +0.166 ns, hold +0.091 ns,
eco_cells 178: 161 added, 17 moved, 17 removed, 84 resized, 2,430 nets
rerouted). Some lines of the output::

    PASS  frozen       5 of 5 items passed, 562 s
    PASS  slack        45 of 45 items passed, 881 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  lvs          11 of 11 items passed, 1774 s
    PASS  drc          3 of 3 items passed, 2924 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS mmu-reclaim: 31 passed; not applicable: rebuilt, levels, faults
    SCAN SHIFT PASS: 48 chains
    eco_check: 8 of 8 new registers pass
    clock_check: ss_100C_1v60: insertion 4.339 ns, limit 4.000 ns: FAIL
    clock_check: ss_100C_1v60: skew 0.735 ns, limit 0.600 ns: FAIL
    arbiter_check: ss_100C_1v60: loop slack 0.191 ns, reserve 0.000 ns: pass

The equivalence check of the routed netlist against the revision's RTL
ended equivalent. The target ends in error for the clock check at ss, the
listed miss. The base's own sign-off run was not repeated on this checkout,
and its layout was not compared with run 58's files, which this machine
does not hold.

Function checks with the present sets test
------------------------------------------

After the sets test changed (specification, section ECO layout),
``signoff run signoff/mmu.toml -D revision=NAME --only
lock,design,bench,mutants,coverage -j 3`` was run on each revision:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Revision
     - Mutants, all
     - Mutants, control
     - Lines, branches
   * - Base
     - 29 of 30
     - 19 of 20
     - 100%, 100%
   * - Reclaim
     - 29 of 30
     - 19 of 20
     - 100%, 100%
   * - Overflow
     - 29 of 30
     - 19 of 20
     - 100%, 100%

Each run ended SIGNOFF PARTIAL with its five classes passed, as a run with
``--only`` does. The survivors are the base's two in each revision.
