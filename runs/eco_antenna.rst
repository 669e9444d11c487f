Repair on routed wires, antenna buffers and the gated branches
==============================================================

Runs 42 to 50. The flow, settings and RTL are those of the commits that
each run names below, and every figure here comes from the run that it
names.

Cause
-----

The whole sign-off run of run 41 (``route_rows.rst``) failed setup by
0.190 ns and hold by up to 0.138 ns, found 863 pins over the 0.75 ns slew
limit at ss, 186 nets over the antenna ratio, a clock slew of 732 ps at tt
and a port skew of 0.685 ns. The flow repaired timing only on global-route
parasitics, no repair followed the detailed route, and the router's own
antenna check found none of the 186 nets. The clock gates drove their
registers through ``clkbuf_8`` leaves with up to 16 registers each over
routed wires.

Changes
-------

- A stage after detailed routing (5_3_eco) extracts the routed wires and
  repairs slew, capacitance, setup and hold on them, routes what changed
  and repeats, with the margins of the settings' ECO group.
- An antenna stage (5_4_antenna) reads OpenROAD's antenna check of the
  repaired layout, made with the kit's cell LEF that sign-off reads, and
  puts a ``buf_8`` at each gate pin over the ratio. The buffer's larger
  gate takes the long run, and it drives only the short wire to the pin.
  The stage routes the cut nets again and repairs timing once more.
- Each clock gate drives one ``clkbuf_16`` beside it, which drives a
  ``clkbuf_16`` at the middle of each group of at most 16 of its registers
  within 200 um. The gates get drivers of their own three levels above the
  leaves, and free leaves that spread over more than 200 um are split.
- The tree is balanced on the fourth level, each branch timed by its latest
  register clock pin, gated branches included.
- Single-load input buffers are moved to their pins after placement, and
  every scan chain gets an input buffer.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 12 12 24

   * - Run
     - Flow
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Result
   * - 42
     - trial: gates at level 3 with ``clkbuf_8`` leaves, balance on level 3,
       routed repair
     - +0.036
     - +0.074
     - 123,679
     - GDS, sign-off subset
   * - 43
     - as run 42, with repair_design at global route
     - -0.758
     - not kept
     - not kept
     - stopped at global route (overflow)
   * - 44
     - as run 42, with the platform's LEFs for the layout
     - -1.682
     - not kept
     - not kept
     - stopped in detailed route
   * - 45
     - as run 42, balance on level 4
     - +0.035
     - +0.053
     - 120,116
     - GDS, sign-off clocks
   * - 46
     - commit 41bce22
     - +0.039
     - +0.081
     - 122,210
     - GDS, whole sign-off
   * - 47
     - commit 316e927 (antenna stage mended), from the antenna stage on
     - +0.036
     - +0.107
     - 122,212
     - GDS
   * - 48
     - trial: tree balanced at each gate buffer and leaf buffer, gate feeds
       split
     - +0.126
     - +0.148
     - 123,634
     - stopped at global route (congestion)
   * - 49
     - commit 85899ac (register file mended), from synthesis
     - +0.007
     - +0.080
     - 120,926
     - GDS, whole sign-off
   * - 50
     - commit 34fb39f (repeaters on the reset tree's long wires), from
       synthesis, taken back in commit c436269
     - +0.161
     - +0.076
     - 121,451
     - GDS, sign-off stopped at a setup miss

Setup and hold are the flow's own figures at ss and ff on the wires that it
extracted itself: after the final stage for runs 42 and 45, after the
antenna stage for runs 46, 47, 49 and 50, and at the stage where runs 43, 44
and 48 were stopped.

Run 42's detailed route ended with 0 router violations. Its sign-off
subset (slack, electrical, clocks, antenna) passed setup (+0.104 ns) and
hold (+0.053 ns) in every mode and corner. It left 183 pins over the slew
limit at ss, one SRAM output over its capacitance limit (57 fF against
27.56 fF), 178 nets over the antenna ratio (59 of them at SRAM pins), a
port skew of 0.905 ns and a clock slew of 447 ps at tt on 4,328 register
clock pins, all on the gated ``clkbuf_8`` leaves.

Run 43 added repair_design at global route. The incremental route after it
left an overflow of 14,328 tracks and setup at -0.758 ns, so the run was
stopped and the change taken back. Run 44 gave the layout the platform's
LEFs in place of the kit's. Its global route overflowed on 4% of the die
(up to 1,270% near (1656, 1421) um) and its detailed route reached 219,519
violations before it was stopped, so the layout keeps the kit's LEFs. The
platform's LEFs serve the antenna check alone, since the kit's cell LEF
gives the diode a gate area that hides the violations.

Run 45 balanced the tree on the fourth level. Sign-off's clock figures:
port skew 0.505 ns against 0.5 ns, clock slew 441 ps on 4,128 pins. The
antenna stage, tried on its layout, took OpenROAD's check from 191 pins to
none.

Sign-off of run 46
------------------

Run 46 is commit 41bce22 from synthesis to GDS on 10 threads, 19 minutes in
all. Global route: no overflow, no short edges. Detailed route: 0 router
violations. One whole ``signoff run signoff/mmu.toml --record`` took 46
minutes. Excerpt of its summary::

    FAIL  placement    3 of 4 items passed
    FAIL  antenna      1 of 2 items passed
    OPEN  electrical   7 of 19 items passed
    FAIL  slack        45 of 49 items passed
    FAIL  lvs          10 of 11 items passed
    FAIL  clocks       16 of 18 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL mmu (not signed off): 23 passed; failed: placement, antenna,
    lvs, slack, clocks; open: electrical

Slack, antenna and clocks failed only on their pending rows, under which
nothing fails any more: setup (+0.180 ns), hold (+0.038 ns), the antenna
ratios, port skew and clock slew all pass. The rows are removed.

Placement and LVS failed on one fault of the antenna stage::

    fail taps: 69322 cells lie on a well with no tap cell
    fail opens: 1 opens: VDD is in 96 pieces

The stage locked the placed cells around its legalization and then freed
every locked cell. The taps come from the floorplan locked, so they were
freed with the rest, and the routed repair after it moved every one of the
60,154 taps. Commit 316e927 frees only the cells that the stage locked, and
run 47 (the antenna stage and the final stage again) kept every tap where
the floorplan put it.

Electrical is open on 326 pins over the slew limit at ss (88 at tt, 28 at
ff) and one SRAM output over its capacitance limit::

    fail slew/func/ss_100C_1v60: 326 pins over; worst u_lookup_core.u_fill._3040_/B1 2.829 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lookup_core.u_ram.g_way[2].g_half[1].u_sram.u_macro/dout0[8] 34.08 fF (at most 27.56)

The worst nets run about 900 um from the register file, north of the top
TLB row, down through the centre channel of that row to the fill unit and
the arbiter on the spine. Each is driven by a repair buffer at its north
end (``buf_12`` or ``clkbuf_16``) and carries about 0.55 pF of wire, and
no repeater stands in the channel, which is full of cells. The routed
repair sees them as well (2.20 ns on the same pin), but leaves them. Most
of the other pins are loads of cells whose inputs come from these nets.

Clock tree
----------

The project's clock check on run 46's tree, with sign-off's extracted
wires of run 46::

    clock_check: ss_100C_1v60: insertion 4.975 ns, limit 4.000 ns: FAIL
    clock_check: ss_100C_1v60: skew 1.148 ns, limit 0.600 ns: FAIL
    clock_check: tt_025C_1v80: skew 0.639 ns, limit 0.600 ns: FAIL

On placement parasitics the same tree measured 4.574 ns and 0.866 ns at
ss. Every stage of the tree's top drives a long, heavily loaded wire at
0.55 to 0.9 ns each at ss. The latest branches in the tree script's own
balance are those behind the clock gates, which pass a gate driver, the
gate and two buffers, where a free register passes three buffers. The
free branches are padded up to them with delay cells, so the gated path
sets the insertion delay.

Run 48 tried three changes to the tree at the stage after the tree, judged
by the clock check on placement parasitics at ss:

=====================================================  ==============  ==========
Tree                                                   Insertion (ns)  Skew (ns)
=====================================================  ==============  ==========
run 46 as committed                                    4.574           0.866
no buffer at the gate: the gate drives its leaves      5.530           1.471
balanced at each gate buffer and leaf buffer           4.565           0.515
as above, one gate buffer for each 400 um of leaves    4.567           0.522
as above, the gate drivers fed by their own buffers,   4.260           0.504
at most three each, beside the level's buffer
=====================================================  ==============  ==========

The last tree took insertion down by 0.31 ns and skew by 0.36 ns, with
2,600 delay cells in place of 680, but its global route ended with
congestion where run 46 had none, so it was stopped and is not in the
flow. Insertion stays about 0.3 ns over the limit on placement
parasitics, and the routed wires add about 0.4 ns more.

Sign-off of run 49
------------------

Run 49 is commit 85899ac from synthesis to GDS on 8 threads, with the
antenna stage mended and the register file's fix (a held ``INV_CMD`` write
cut by ``reg_rst_n`` is dropped). Global route: no overflow, no short
edges. Detailed route: 0 router violations. The antenna stage put buffers
at 189 pins. One whole ``signoff run signoff/mmu.toml --record`` took
45 minutes. Excerpt of its summary::

    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    FAIL  antenna      1 of 2 items passed
    OPEN  electrical   7 of 19 items passed
    FAIL  slack        45 of 49 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  clocks       16 of 18 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL mmu (not signed off): 25 passed; failed: antenna, slack,
    clocks; open: electrical

Slack, antenna and clocks fail only on their pending rows, under which
nothing fails any more, and the rows are removed: setup +0.029 ns,
hold +0.054 ns, no net over the antenna ratio, and port skew and
clock slew within their limits. Placement and LVS pass with every tap in
place.

Electrical stays open::

    fail slew/func/ss_100C_1v60: 152 pins over; worst reset_tree_1_2_3_3/A 1.512 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 8 pins over; worst reset_tree_1_2_3_3/A 1.066 ns (at most 0.75)
    fail slew/func/ff_n40C_1v95: 4 pins over; worst reset_tree_1_2_3_3/A 0.7848 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lookup_core.u_ram.g_way[3].g_half[1].u_sram.u_macro/dout1[19] 29 fF (at most 27.56)

The long nets from the register file to the spine that set run 46's worst
slews are gone in this placement. Of the 152 pins at ss, 33 are inputs of
clock tree buffers and 10 of reset tree buffers, and most others are loads
of those buffers or of the repair's long-wire buffers. The reset tree's
root (``reset_root``) takes its input from the test-mode reset multiplexer
at the north edge over 1,257 um of wire with no buffer (1.107 ns at ss),
and its buffers (``buf_12``) drive about 0.44 pF each. Some clock tree
buffers of the fourth level drive up to 26 leaf buffers, where the leaves
of a wide part were split, with 0.66 pF of load. The SRAM output drives
27 fF of wire, about 200 um along the macro's edge, to its capture
register.

The project's clock check on run 49's tree with sign-off's extracted
wires::

    clock_check: ss_100C_1v60: insertion 4.855 ns, limit 4.000 ns: FAIL
    clock_check: ss_100C_1v60: skew 0.861 ns, limit 0.600 ns: FAIL
    clock_check: tt_025C_1v80: insertion 2.708 ns, limit 4.000 ns: pass
    clock_check: tt_025C_1v80: skew 0.507 ns, limit 0.600 ns: pass
    clock_check: ff_n40C_1v95: insertion 1.732 ns, limit 4.000 ns: pass
    clock_check: ff_n40C_1v95: skew 0.304 ns, limit 0.600 ns: pass

Each miss stands in ``signoff/pending`` with its figure.

Repeaters on the reset tree (run 50)
------------------------------------

The reset tree's nets are signal nets, which the router lays on any layer,
so its longest wires are slow at ss. Commit 34fb39f put buffers every
450 um along each tree wire that runs further than that from its driver to
the middle of its loads, 25 in all, and run 50 built the flow with it from
synthesis. Its whole sign-off run was stopped after the slack check::

    OPEN  electrical   9 of 19 items passed
    FAIL  slack        44 of 45 items passed
    fail setup/func/ss_100C_1v60: -0.017401 ns (at least 0), u_lookup_core.u_ram.data_a[148]$_DFF_P_/Q to u_lookup_core.u_pipe_a.lane_valid$_DFF_PP0_/D; 1 of 60453 endpoints miss, by 0.0174 ns in all

=====================  ============  ============
Figure                 Run 49        Run 50
=====================  ============  ============
Slew pins at ss        152           94
Worst slew at ss (ns)  1.512         1.175
Slew pins at tt, ff    8, 4          9, 0
Setup at sign-off      +0.029        -0.017
Flow's setup (ns)      +0.007        +0.161
=====================  ============  ============

The worst slews moved from the tree's buffers to register reset pins at
the ends of its leaf wires. The setup miss is on an SRAM capture path of
lane A that the repeaters do not touch, and the flow read it 0.18 ns better
than sign-off did: the placement changed with the repeaters, and the
flow's routed repair keeps too little margin against sign-off's
extraction. Commit c436269 takes the repeaters back out, since run 49
passes setup. LVS, DRC, routing and the clocks checks were not run on run
50.

Not run or not judged
---------------------

- Run 48's tree was not routed, so its effect on routed insertion and skew
  is not known.
- The insertion and skew figures come from the project's own clock check,
  read on the sign-off run's extracted wires. The sign-off command's clocks
  class passed all 16 of its items apart from the two pending rows to be
  removed.
- The sign-off command's DRC notes that it did not check density, and it
  treats the SRAMs as black boxes.
