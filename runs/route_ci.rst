The flow on the restructured lookup core
========================================

Runs 14 to 18 take the committed flow through ``make ci-flow`` on the RTL
as the lookup core was being restructured. Run 14 started from 97,104
synthesized cells, runs 15 to 17 from 98,088 and run 18 from 98,668.

Run 14 left no gcell edge short after global route (7% of the die over,
up to 178%), so detailed routing started, but it stalled: the markers fell
from 50,166 to 419 in 13 iterations and then stayed between 312 and 366
for ten more. It was stopped after 24 minutes. CI now gives detailed
routing 20 minutes (``CI_ROUTE_TIME_LIMIT``) and fails on what is left.

Run 15 overflowed on 12% of the die, with 482 gcell edges short of tracks,
so ``ci-flow`` left detailed routing out and ran its checks on the global
route. It found three faults of the flow, which run 16 mends:

- The 48 ``scan_out`` buffers that chain stitching adds had no supply
  connection (192 pins), because they are made after the floorplan's
  ``global_connect``. ``flow/place.tcl`` now connects them.
- Hold at the fast corner was -0.228 ns on the global routes (-0.383 ns
  over all corners), after the
  hold repair that follows the tree. ``flow/groute.tcl`` now repairs setup
  and hold on the global-route parasitics and routes the changed nets again.
- The CI checks took the latest stage by name, not by date, and so read an
  older run's final netlist.

::

    checks: unconnected_supplies 0
    checks: setup_slack_ns -2.510
    checks: hold_slack_ns 0.019
    flow_checks: setup_slack_ns -2.510 (pending: mmu:slack:setup/func/ss_100C_1v60)
    flow_checks: PASS at stage 5_1_groute

================================  ============  ============  ============
Figure                            Run 14        Run 15        Run 16
================================  ============  ============  ============
Synthesized cells                 97,104        98,088        98,088
Cells at placement                112,546       113,238       113,238
Cells at global route             124,391       125,900       133,243
Clock latency, ss (tree builder)  5.11-6.23 ns  6.35-8.01 ns  6.35-8.01 ns
Overflowing share of the die      7%            12%           12%
Gcell edges short of tracks       0             482           211
WNS at global route (ns)          -2.982        -2.817        -2.016
Hold at global route (ns)         -0.075        -0.383        +0.030
Detailed route                    stopped,      left out      left out
                                  338 markers
================================  ============  ============  ============

The hold repair on the global routes added 4,311 buffers, most of them on
scan paths between registers that the tree clocks up to 2 ns apart (see
`clock_tree.rst <clock_tree.rst>`_), which is also why the cell count is
far above the 90,000 of the plan. With 211 gcell edges short, run 16 does
not route either. Run 17 repeated run 16 through ``make ci-flow`` with the
finished scripts and gave the same layout.

Equivalence and the other CI checks
-----------------------------------

``make equiv`` proved the global-route netlist of run 15 equal to the RTL
in 15 s (the equivalence checker exited 0, with registers matched freely, ``scan_en`` and
``test_mode`` held at 0). In run 17 it failed, after 11 minutes, at the
address of a TLB macro in frame 30: the micro-TLB and port RTL had been
edited after the netlist was synthesized and before the reference was
written, so the two no longer matched. Run 18 was built from a copy of the
RTL that stayed fixed during the run, and its global-route netlist, with
the repair on global routes, was proved equal in a few seconds. A run in CI
starts from one checkout and cannot meet this. ``check-floorplan`` passed every item on run 15,
``test-check-floorplan`` failed the bad case as it must, and the early
sign-off run on the placed DEF ended SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed (2 minutes 15 s). ``clock-check``
failed at every corner (insertion 9.36, 5.41 and 3.72 ns, skew 2.01, 1.20
and 0.82 ns). Without detailed routing, ``make ci-flow`` took 8 minutes
10 seconds in run 15 and 13 minutes in run 17, when the machine was busier
and the clock check alone took 5; with 20 minutes of detailed routing and
the final stage it will take 30 to 35.

Run 18 overflowed on 9% of the die with 3 gcell edges short (WNS -3.576 ns,
worst hold -0.938 ns over all corners at global route, 132,286 cells), so
it did not route either.
