Clock tree, reset tree and SRAM outputs
=======================================

Run 49's whole sign-off was open on three classes: slew (152 pins over
0.75 ns at ss), one SRAM output over its capacitance limit, and the
project's clock check, which read 4.855 ns of insertion delay and 0.861 ns
of skew at ss on sign-off's extracted wires against 4.0 and 0.6 ns. Runs 51
to 56 took each class at its cause. Every figure below is read on the
routed layout with the sign-off command's extraction of that run, by
``signoff run signoff/mmu.toml --only slack,electrical`` and by
``make clock-check`` with ``CLOCK_SPEF_DIR``.

Clock tree
----------

The tree's stages at ss took about 0.45 ns where a buffer drove one trunk
to a group of buffers and up to 0.94 ns where it drove a star of wires.
Three kinds of stars stood out in run 50's tree::

    clock_tree_1_3_3_0  clkbuf_16  12 loads  1,205 um   0.939 ns   (last level, leaves spread)
    clock_tree_1_3      clkbuf_16   7 loads  1,820 um   0.878 ns   (gate drivers among their gates)
    clock_gated_4       clkbuf_16  15 loads  1,293 um   0.712 ns   (gate far from its registers)

The fault queues' write gate, for example, stood 1 mm from its registers,
since the placer puts a gate by its enable logic. Delay cells then padded
every branch up to the slowest: 628 of them, 324 ns in all.

The changes, in the order they were tried:

#. Run 51: each clock gate is moved to the middle of its registers; the
   gates' drivers stand beside the level's buffers and each drives one
   wire to its gates, one level higher than before, so that gated and free
   registers are the same number of stages from the pin; the last level's
   buffers and the buffers behind each gate are copied for every cluster of
   leaves within 300 um; and the router estimates wires from the
   extraction rules (its own estimate had priced the trunks at 0.167 fF/um
   against about 0.26 fF/um in sign-off's extraction).
#. Run 52 (not read at sign-off, its antenna stage stopped) and run 53:
   the branches are balanced again on the global routes. Run 51's routed
   branches ended up to 0.7 ns later than the placement estimate where
   their trunks crossed a macro row, since met3 and met4 go round the
   macros, against 0 to 0.2 ns for the rest. Late branches lose delay
   cells, the largest first.
#. Run 54: the tree cut along a macro row any group of registers that lay
   on both sides of one. On run 53 the latest branch had its buffer north
   of TLB row 2 and its leaves south of it, so both its trunks went round
   the row. The parts came out so unequal that the global route read
   -2.98 ns, and the run was stopped there and the change taken back.
#. Run 56: run 53's tree, with the reset tree's repeaters every 300 um, the
   routed repair's setup margin at 0.15 ns and its slew margin at 30%. This
   is the flow as committed, and the run that had the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run, ss_100C_1v60
     - Insertion (ns)
     - Skew (ns)
     - Gated leaves (ns)
     - Free leaves (ns)
   * - 49
     - 4.855
     - 0.861
     - 3.994 to 4.677
     - 4.012 to 4.855
   * - 51
     - 4.520
     - 0.907
     - 3.613 to 4.520
     - 3.646 to 4.398
   * - 53
     - 4.260
     - 0.820
     - 3.440 to 4.096
     - 3.518 to 4.260
   * - 56
     - 4.577
     - 0.995
     - 3.581 to 4.236
     - 3.798 to 4.395
   * - 57 and 58, balance on the routed wires
     - 4.319
     - 0.740
     - 3.579 to 4.125
     - 3.796 to 4.319

Run 56 came out worse than run 53 on the same tree code. Its latest pin is
an SRAM clock pin (4.577 ns), and tt skew (0.613 ns) is over its limit too.
Each round of the balance on global routes routes the whole design again,
and the branches whose trunks go round a macro row move by up to 0.3 ns
from one route to the next, so the balance chases routes that the next
round changes. The first round of run 56 read the branches from 3.563 to
4.488 ns on the global routes and the third from 3.460 to 4.074 ns. What
limits the tree is the trunks around the macro rows: their delay is only
known once routed, and no later step of the flow balances the tree again.
A balance on the detailed routes, as an ECO stage of its own, is the next
step; it was not tried here.

Sign-off's clock check of its own (clock slew and the clocks class)
passed in full on run 56, and its tt figures are::

    clock_check: tt_025C_1v80: insertion 2.591 ns, limit 4.000 ns: pass
    clock_check: tt_025C_1v80: skew 0.613 ns, limit 0.600 ns: FAIL
    clock_check: ff_n40C_1v95: insertion 1.674 ns, limit 4.000 ns: pass
    clock_check: ff_n40C_1v95: skew 0.396 ns, limit 0.600 ns: pass

Reset tree
----------

The reset tree's leaf buffers stood at their parent's node and drove stars
across their part, up to 26 loads and 0.44 pF, and the wire from the
test-mode reset multiplexer to the tree's root ran 1,257 um with no buffer.
The leaves now stand in the middle of their pins, within 200 um, with
copies of the last level's buffer for each cluster of leaves, and every
tree wire longer than a span gets repeaters.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Pins over 0.75 ns, ss
     - tt
     - ff
   * - 49
     - 152 (worst 1.512 ns)
     - 8
     - 4
   * - 51, repeaters every 450 um
     - 29 (worst 1.299 ns)
     - 3
     - 0
   * - 53
     - 35 (worst 1.141 ns)
     - 1
     - 0
   * - 56, repeaters every 300 um, slew repaired to 30% under its limit
     - 11 (worst 0.928 ns)
     - 0
     - 0
   * - 57, reset nets free in the routed repair, its extra rounds
     - 0
     - 0
     - 0

SRAM output capacitance
-----------------------

``u_ram`` way 3 half 1 ``dout1[19]`` drove 29.0 fF against 27.56 fF on run
49. Its capture register (``data_a[243]``) was placed 20 um from the pin by
the floorplan script, and the placer then moved it 170 um away. The
floorplan script set each register's place before its orientation, and the
database turns a placed cell about its origin, so every register in a
flipped row came out one row lower, inside the macro's halo, where no row
exists. The legalizer moved them all back out, most by a site or two, and
this one, upsized by repair, to the next free place. With the orientation
set first, no SRAM output is over its limit on runs 51, 53 and 56.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Arbiter loop, ss (ns)
   * - 49
     - +0.029
     - +0.054
     - not measured
   * - 51
     - +0.049
     - +0.109
     - 2.586
   * - 53
     - +0.001
     - +0.115
     - 2.568
   * - 56, setup margin of the routed repair 0.15 ns
     - +0.096
     - +0.092
     - 2.622
   * - 57, setup margin of the routed repair 0.20 ns
     - +0.198
     - +0.090
     - 2.747

Run 52's antenna stage stopped in the routed repair (RSZ-3017), which
wanted a hold buffer in front of a buffer of the scan_en tree that the tree
stage had held. The tree stage now frees that tree after its own repair.

Sign-off of run 56
------------------

One whole ``signoff run signoff/mmu.toml --record`` on run 56 took 47
minutes. Excerpt of its summary::

    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   17 of 20 items passed
            fail slew/func/ss_100C_1v60: 11 pins over; worst reset_tree_1_2_4_repeat_2/A 0.9281 ns (at most 0.75)
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1003.83, 1166.68) in mmu
    figures: setup_slack_ns=0.09592 hold_slack_ns=0.091771 power_mw=281.12
    SIGNOFF FAIL mmu (not signed off): 26 passed; failed: drc, electrical

The met3 hole is new with this layout: the router's own check does not
judge hole area, and run 49's layout had none. It stands in the pending
list.

Closing stage on the routed layout (run 57)
-------------------------------------------

Run 56 left three causes that only the routed layout shows:

- The latest clock branch (``clock_tree_3_1_2_4``) kept a delay cell of
  0.38 ns that the balance on global routes had asked for, and an antenna
  buffer in front of the clock pin of ``u_ram`` way 3 half 0 put that SRAM
  0.5 ns after the other eleven (4.577 ns at ss).
- Six of the 11 pins over the slew limit were reset-tree repeaters whose
  wires went round a macro row (0.45 mm between repeaters became up to
  1.3 mm of wire), and the reset tree is held from repair. The other five
  sat on buffer chains that the routed repair's rounds undid for routing.
- The router closed a ring of one net's met3 round a hole of 0.096 um2
  (``u_lookup_core.u_arbiter._0475_``, a patch beside a via), and its own
  check does not measure hole area.

The flow of commit a9a4fbb answers each at its cause:

#. The routed repair frees the reset tree's nets (its buffers stay held,
   since a trial with them free shrank repeaters to buf_2 and cut the
   reset's recovery slack at sign-off to +0.072 ns), repairs slew to 15%
   under its limit, and takes the pins that a round leaves a few at a time
   in extra rounds. On run 56's routed layout that left 3 pins over the
   limit in the flow's extraction, against 43.
#. A closing stage after the antenna repair times the clock branches on
   the extracted wires, through antenna buffers, takes delay cells out of
   late branches wherever that brings them closer to the target, adds them
   to early ones beside their buffer with every other cell held, and routes
   the changed nets again. Two rounds took the branches' latest registers
   from 3.731 to 4.389 ns to 3.760 to 4.062 ns in the flow's extraction.
   The stage then swaps the driver of any net still over the slew limit
   two buffer sizes up, and found none on run 57.
#. The GDS step fills a hole in met1 to met4 that is under the kit's
   minimum area and holds no other metal. On run 56's layout it filled the
   one hole that sign-off had marked, at (1003.83, 1166.68); run 57 had
   none.
#. The routed repair keeps 0.20 ns of setup instead of 0.15 ns.

Run 57's whole sign-off passed every class but one: the closing stage's
own routed repair had routed one met4 run anew over its antenna ratio
(net159729 into ``load_slew159730/A``, 3,299 against 3,130). OpenROAD's
check on sign-off's views found it on the closing stage's layout and
nothing on the antenna stage's. Run 58 (commit 4f5513a) runs the check and
the antenna stage a second time after the closing stage. Excerpt of run
57's summary::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net159729 on met4 at load_slew159730/A (ratio 3299.32, at most 3130.28)
    figures: setup_slack_ns=0.19842 hold_slack_ns=0.090334 power_mw=281.11
    SIGNOFF FAIL mmu (not signed off): 28 passed; failed: antenna

The project's clock check on run 57's routed tree with sign-off's wires::

    clock_check: ss_100C_1v60: insertion 4.319 ns, limit 4.000 ns: FAIL
    clock_check: ss_100C_1v60: skew 0.740 ns, limit 0.600 ns: FAIL
    clock_check: tt_025C_1v80: insertion 2.449 ns, limit 4.000 ns: pass
    clock_check: tt_025C_1v80: skew 0.471 ns, limit 0.600 ns: pass
    clock_check: ff_n40C_1v95: insertion 1.589 ns, limit 4.000 ns: pass
    clock_check: ff_n40C_1v95: skew 0.311 ns, limit 0.600 ns: pass

This is the fifth recorded attempt at the clock limits, and the first with
tt and ff within them. At ss the latest register (``u_store`` set 128) is
now at the end of a branch with no delay cell left: its own buffers, two
clkbuf_16 stages that each drive a trunk round a macro row, set the
insertion delay. The earliest register (3.579 ns) sits behind the fault
queues' read gate, whose branch ends at the target but whose registers
spread over 0.5 ns. The balance evens out the latest register of each
branch, not the spread inside one.

Sign-off of run 58
------------------

Run 58 is the flow of commit 4f5513a: run 57's layout up to the closing
stage, which came out the same, then the antenna check and stage again, which
put one buffer at ``load_slew159730/A``. Its whole ``signoff run
signoff/mmu.toml --record`` from this repository, with the locked limits
compared, took 48 minutes. Excerpt of its summary::

    PASS  lock         2 of 2 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.19834 hold_slack_ns=0.090334 power_mw=281.11
    SIGNOFF PASS mmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's clock check on run 58's wires gave the same figures as run
57 (4.319 and 0.740 ns at ss, 2.449 and 0.471 ns at tt, 1.589 and 0.311 ns
at ff), and the arbiter loop kept 2.747 ns at ss against its 2.5 ns
reserve. The clock limits at ss stay open in ``signoff/pending`` after
five recorded attempts.

Not checked
-----------

- Runs 51 and 53 were read by the sign-off command's slack and electrical
  checks and by the project's clock and arbiter checks alone, and run 52
  stopped in its antenna stage. Run 54 was stopped at global route.
- Run 56's sign-off ran in a copy of the repository with no locked limits
  beside it, so its lock item was not applicable. Its files were those of
  the commit that records it.
- The closing stage's clock figures in the flow come from the router's
  extraction, which read the latest branch about 0.25 ns earlier than
  sign-off's wires did on run 57. The record takes sign-off's.
