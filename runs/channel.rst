Row 2's centre channel, tie cells and long clock wires
======================================================

Runs 65 and 66, and a sign-off timing run on run 64. Run 64 is the first
layout of the present RTL (``port_band.rst``). Its routed repair took 47
rounds and still left pins over the slew limit, and its closing stage's
slew upsizing did not converge.

Run 64's sign-off timing
------------------------

``signoff run signoff/mmu.toml --only timing -j 8`` on run 64's layout
passed the slack, clocks, sdc, constrained, exceptions, corners and
parasitics checks and failed electrical::

    FAIL  electrical   11 of 19 items passed, 691 s
            fail slew/func/ss_100C_1v60: 101 pins over; worst _2646_/A 4.585 ns (at most 0.75), _2645_/A 4.585 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew173966/X 517.3 fF (at most 495.3), load_slew181784/X 512.2 fF (at most 495.3)
            fail slew/func/tt_025C_1v80: 67 pins over; worst _2646_/A 3.429 ns (at most 0.75), _2645_/A 3.429 ns (at most 0.75)
            fail slew/func/ff_n40C_1v95: 49 pins over; worst _2646_/A 2.542 ns (at most 0.75), _2645_/A 2.542 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 697 s

The shift mode, in which ``scan_en`` is now timed as a port, is among the
45 slack items: its worst setup at ss is +17.458 ns and its worst hold at ff
+0.111 ns. The paths from ``scan_en`` in its setup report at ss have about
20 ns of slack.

Cause
-----

The flow's extraction of run 64's final layout puts 36 nets behind
the pins over the limit. Two causes account for them.

- One tie cell. Repair had merged the constant loads onto one ``conb_1``
  (``_2595_``): 13 output port buffers (``axi_araddr[2:0]``, ``axi_arlen``
  and others) and 20 register and gate inputs of the fault queues, the
  walk return, the fill unit and pipe B, over 5 mm of wire across 1,670 x
  1,123 um, at 4.37 ns.
- Detours. 20 of the 36 nets run more than three times the half perimeter
  of their pins' box. They carry walker requests to the fill unit, walk
  start data to the walkers and the register file's budgets and way masks
  to the arbiter, between the north band and the spine. For example the net
  from ``u_reg_file.way_mask[9]`` to the fill unit spans 2 x 675 um and
  runs 3,412 um, at 3.12 ns.

Run 64's global route shows why. Counted on met2 and met4 across the middle
of TLB row 2 (y = 1,620 um), 544 nets cross in the 174 um centre channel,
156 in the 70 um west channel and 96 in the east one. Its congestion report
lists 4,129 gcell edges over their capacity, most of them in the centre
channel and at its mouth on the spine (x 1,400 to 1,700 um, y 1,400 to
1,800 um). The routed repair's new buffers and reroutes then sent nets
round through the side channels.

Changes
-------

Commit dff626d:

- TLB row 2 has 25 um channels at the core edges, where no pin lies, in
  place of 40 um, and shares its inner width 2:7:2. Its channels are 62,
  218 and 62 um (before: 70, 174 and 70 um). Row 1 is unchanged.
- Placement gives each constant load its own tie cell, 2 um from it, with
  a separation that keeps later repair from merging them. On run 64's placed
  database this made one tie cell per load and left the spares' 52 tie cells
  alone.

Commit 86d9970, after run 65's sign-off:

- The closing stage times the routed clock nets first and gives each whose
  loads see more than 0.60 ns a clkbuf_16 halfway from its driver to the
  middle of its loads, placed with every other cell held, then routes its
  wires again before the balance rounds.

Run 65
------

``make gds ROUTE_CONGESTED=1 THREADS=8`` from commit dff626d, reusing
synthesis. Its global route overflows nowhere. At mid-row 2 the centre
channel now carries 608 nets, the west channel 120 and the east 43, and the
congestion report lists 2,756 gcell edges over their capacity (run 64:
4,129). The routed repair kept two rounds and left no pin at or over its
limits, where run 64's took 47 rounds and left 122::

    [INFO RCX-0910] Routed: setup slack -0.083, total -0.503, hold slack 0.113, pins at or over limits 235.
    [INFO RCX-0911] Round 1 kept: setup slack 0.136, total 0.000, hold slack 0.126, pins at or over limits 36.
    [INFO RCX-0911] Round 2 kept: setup slack 0.226, total 0.000, hold slack 0.126, pins at or over limits 0.

The whole run from the floorplan to GDS took 38 minutes on 8 threads (run
64: about two hours). Its final stage, in the flow's own timing::

    6_final: 134173 cells
    worst slack max 0.116
    worst slack min 0.098

Its whole sign-off run with the release bars (``signoff run
signoff/mmu.toml --release -j 8``) failed one class, electrical, on one
clock net::

    FAIL  electrical   17 of 19 items passed, 1718 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst u_reg_file.g_partition[2].u_budget.u_gate.u_gate/CLK 0.7536 ns (at most 0.75), u_reg_file.g_partition[0].u_base_low.u_gate.u_gate/CLK 0.7534 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 4 pins over; worst u_reg_file.g_partition[2].u_budget.u_gate.u_gate/CLK 0.7536 ns (at most 0.75), u_reg_file.g_partition[0].u_base_low.u_gate.u_gate/CLK 0.7534 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 1726 s
    PASS  lvs          11 of 11 items passed, 3511 s

Every other class that ended passed. Once electrical had failed, the run
was stopped during its DRC, so its drc, routing, goals and record checks did
not end, and its figures were not recorded.

The four pins are clock gates of the register file on
``clock_tree_1_11_net``. Its clkbuf_16 stands beside the west half's tree
node in the spine, at (797, 1,284) um, and drives 1.9 mm of wire to the
gates at about (1,520, 2,150) um in the north band. The closing stage's
extraction read 0.671 ns there, about 11% under sign-off's, and no repair
touches clock nets.

Run 66
------

Run 65's layout again from its antenna stage, with the closing stage of
commit 86d9970. The stage put three repeaters::

    close: repeater clock_repeat_0 on clock_tree_1_11_net, 4 loads at 0.674 ns
    close: repeater clock_repeat_1 on clock_tree_1_12_net, 4 loads at 0.673 ns
    close: repeater clock_repeat_2 on clock_tree_3_10_net, 3 loads at 0.628 ns
    close: 3 repeaters on the clock tree's long wires

The balance rounds then left the 386 branches ending from 3.622 to 4.042 ns
at ss in the stage's extraction (run 65: 3.617 to 3.971 ns), and the
stage's routed repair left no pin at or over its limits. The stages from
the closing stage to GDS took 20 minutes. Its final stage, in the flow's own timing::

    6_final: 134274 cells
    worst slack max 0.146
    worst slack min 0.120

Its first whole sign-off run with the release bars was killed by the
machine's memory limit as its DRC ended, while two subset runs of the ECO
revisions ran beside it (see below); every class that had ended had passed.
The run was repeated alone, ``signoff run signoff/mmu.toml --release -j 8``,
after ``signoff run signoff/mmu.toml --record --only
bench,size,power,slack,routing,placement,goals,exceptions,constrained -j 3``
had recorded the new figures in ``signoff.csv`` (setup +0.225 ns, hold
+0.104 ns, 280.9 mW, 96,393 synthesized cells). Some lines of its output,
in the order printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 1642 s
    PASS  slack        45 of 45 items passed, 1651 s
    PASS  mutants      2 of 2 items passed, 1715 s
    PASS  lvs          11 of 11 items passed, 3360 s
    PASS  drc          3 of 3 items passed, 6174 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks on run 66, outside the sign-off command:

- ``make flow-checks``: pass at ``6_final`` (setup +0.146 ns, hold +0.120
  ns in the flow's extraction).
- ``make equiv``: the routed netlist is EQUIVALENT to the RTL.
- ``make scan-shift SCAN_NETLIST=build/flow/6_final.v``: all 48 chains of
  the routed netlist shift (``SCAN SHIFT PASS: 48 chains``), and the
  broken-chain test fails chain 20 alone, as it must.
- ``make four-state``: pass, and its test with a flop left without reset
  fails, as it must.
- ``make check-floorplan``: pass (halos, macro orientation, 1,945 pin sides,
  port sections, pin and routing layers, 48 of 48 chains and 25,241 of
  25,241 scan flops).
- ``make arbiter-check`` on sign-off's extracted wires: loop slack 2.788 ns
  at ss against the reserve of 2.5 ns.
- ``make clock-check`` on sign-off's extracted wires fails at ss, as listed
  in ``signoff/pending``::

    clock_check: ss_100C_1v60: 10800 gated leaves from 3.271 to 4.145 ns
    clock_check: ss_100C_1v60: 14373 free leaves from 3.680 to 4.110 ns
    clock_check: ss_100C_1v60: 24 macro leaves from 3.784 to 3.968 ns
    clock_check: ss_100C_1v60: insertion 4.145 ns, limit 4.000 ns: FAIL
    clock_check: ss_100C_1v60: skew 0.873 ns, limit 0.600 ns: FAIL
    clock_check: tt_025C_1v80: insertion 2.305 ns, limit 4.000 ns: pass
    clock_check: tt_025C_1v80: skew 0.488 ns, limit 0.600 ns: pass
    clock_check: ff_n40C_1v95: insertion 1.497 ns, limit 4.000 ns: pass
    clock_check: ff_n40C_1v95: skew 0.323 ns, limit 0.600 ns: pass

  Against run 58 (4.319 and 0.740 ns at ss) the latest register is earlier
  and the earliest, a gated register of the fault queues at 3.271 ns, is
  earlier still. The tree was not reworked in these runs.

ECO revisions on run 66
-----------------------

Both revisions were laid out with ``make eco-layout-NAME
ROUTE_CONGESTED=1 THREADS=4`` on run 66's final database, with the ECO
stage, patches and settings unchanged since release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Slot reclaim
     - Queue overflow
   * - Patch (``eco_patch``)
     - 68 new gates, 8 new registers, 9 cells with new inputs
     - 119 new gates, 4 new registers, 5 cells with new inputs
   * - Routed repair, rounds kept
     - 4; setup +0.019 ns, hold +0.120 ns, no pin at or over the limits
     - 3; setup +0.146 ns, hold +0.120 ns, no pin at or over the limits
   * - Final stage, flow's timing
     - setup +0.087 ns, hold +0.120 ns, 134,492 cells
     - setup +0.145 ns, hold +0.120 ns, 134,429 cells
   * - Sign-off checks that ended
     - size, bench, placement, frozen (5 of 5), power, slack (45 of 45):
       all pass
     - size, placement: pass
   * - Routed netlist against the revision's RTL (``make eco-equiv-NAME``)
     - EQUIVALENT
     - EQUIVALENT
   * - Scan shift, routed netlist (``make eco-scan-NAME``)
     - 48 chains pass
     - 48 chains pass
   * - New registers on clock leaves (``make eco-check-NAME``)
     - 8 of 8; the test on tightened leaves and on the base fails, as it must
     - 4 of 4; the test on tightened leaves and on the base fails, as it must
   * - Arbiter loop at ss, sign-off's wires
     - 0.251 ns, held to one cycle (reserve 0)
     - 2.789 ns, reserve 2.5 ns
   * - Clock insertion and skew at ss, sign-off's wires
     - 4.157 and 0.874 ns (tt 2.312 and 0.489, ff 1.501 and 0.323)
     - 4.165 and 0.890 ns (tt 2.308 and 0.489, ff 1.498 and 0.324)

Neither revision had a whole sign-off run on run 66. Their subsets ran as
``signoff run signoff/mmu.toml -D revision=NAME --record --only
bench,size,power,slack,routing,placement,frozen,goals,exceptions,constrained
-j 3`` beside the base's whole run. The machine's memory limit killed the
overflow revision's run and the base's first whole run while the base's DRC
ended (``Out of memory: Killed process``, a 10.9 GB python3). The reclaim
revision's run was then stopped in its routing check, so that the base's
whole run could be repeated alone. Neither wrote its figures into
``signoff.csv``, so the revisions' recorded figures are still those of their
layouts on run 58.
