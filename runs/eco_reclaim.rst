Slot reclaim ECO
================

The slot reclaim revision is laid out by ``make eco-layout-reclaim
THREADS=8`` on the final database of layout run 58, the base. Its fourth
layout, recorded here, is functionally right: the patched netlist was
proved equal to the revision's RTL before layout, and the routed netlist
after it, and the scan chains shift. It is not signed off. Setup misses by
4.870 ns at ss on the paths from the partitions' eligible requesters
through the new logic into the lane assignment, and the ECO adds and moves
459 cells against the goal of 400. On 8 threads the layout took 16
minutes from the patch to GDS.

Patch
-----

The revision's RTL (``eco/reclaim.patch``) now feeds the reclaiming
partitions to the base's lane assignment through its inputs
(specification, section ECO layout): ``lane_one`` and ``lane_two`` stand
for the budget flags ``allow_one`` and ``allow_two``, and ``lane_turn``
for the turn pointer. The arbiter was proved equal to the earlier form of
the patch, which ran a second search beside the first and selected the
lane flags after both, with Yosys's ``equiv_induct`` (891 compared points
on the arbiter, 1,023 on the register file, assertions taken out); a copy
whose ``lane_turn`` was the turn alone failed the same proof at 37 points.
The reclaim bit's read data is ORed into the base's read data in front of
``access_rdata``, so that the base's read multiplexer stays. All thirteen
runs of ``make eco-bench-reclaim`` pass on the new form.

The cuts (``eco/reclaim.cuts``) are now the outputs of the ten registers
``allow_one[0..3]``, ``allow_two[0..3]`` and ``turn[1:0]``: their loads,
and those of the buffers behind them, move to the revision's nets, and a
scan input keeps the register's own output. The patch builder checks that
the cuts hold: no register, macro or output input behind them may change
function, and only then does the base's lane assignment, grant select,
pointers and charges stay as they are. With partitions 0 and 1 swapped
(``tests/cases/reclaim_swapped.cuts``) it stops::

    eco_patch: the cuts do not hold: behind them the layout differs from the revision at 205 inputs, u_lookup_core.u_arbiter.allow_one[0]$_DFF_PP1_/D, ...

The patch has 265 new gates and 4 new registers, moves the loads of 25
cut nets and one scan input, and changes the read data register's input.
Of the new gates, about half build whether each partition has one or two
eligible requesters, for which the base layout has no net of its own (the
budget flag is folded into that logic there), and 50 are inverters in front
of layout nets that carry a revision net's complement.

Proof of matched nets
---------------------

The first patch of this form, applied by ``make eco-patch-equiv-reclaim``
and compared with the revision's RTL before layout, was INCONCLUSIVE (exit
2) with 13 points that differ: ``miss_grant``, ``fill_grant[1]``,
``allow_one`` and ``allow_two``, in states with almost every ``miss_grant``
bit set. Evaluated in the first such state, the first gate of the patch
that differs reads the layout net ``u_lookup_core.u_arbiter._1163_``, which
the patch had taken for the revision's net of partition 1's fill flag
(``_1945_``, the complement of ``fill_ready[1] && !fill_grant[1]``): in
that state the revision's net is 0 and the layout's is 1. The layout net is
another function that agrees with it on every random draw.

The patch builder now proves every layout net that it takes for a
revision net, in both netlists at once with their registers, macros and
ports paired by name, with the SAT solver of Yosys, and builds the patch
again without the nets that fail. On this patch 7 of 850 matches failed,
among them ``_1163_``, and the third build had all 849 of its matches
proved::

    eco_patch: u_lookup_core.u_arbiter._1163_ agrees with u_lookup_core.u_arbiter._1945_ on random words but not in every state
    eco_patch: attempt 3: 849 of 849 matched nets proved

``make eco-patch-equiv-reclaim`` on that patch, before layout, ended
EQUIVALENT (exit 0).

The overflow patch, built with the same script, is the same as before byte
for byte; its matches are only the registers' own buffers.

Layout
------

The new registers take their spares by the arbiter's registers that their
loads reach, no longer by the new gates in between, whose place follows
the registers' own: by the gates, one bit took a spare beside the fault
queues, 1,150 um from the arbiter. All four now stand by the arbiter::

    eco: u_reg_file.reclaim\[1\]$_DFFE_PP0P_ has 1 of 3 loads toward u_lookup_core.u_arbiter.*, which reach 130 of its registers
    eco: u_reg_file.reclaim\[1\]$_DFFE_PP0P_ takes spare_arbiter_dfrtp_1 at (994.5, 1240.3) um on clock_tree_1_2_0_3_3_net

The revision's register kind is ``dfrtp_2``; the spares are ``dfrtp_1``, and
a spare of another drive strength now serves. Once the registers stand,
the new gates are put again where their nets lead. The reclaim revision
then buffers its patch's nets on placement estimates, with every other net
held by dont_touch (``eco_buffer_patch_reclaim``): 54 buffers, where the
routed repair alone had left slews of 6 ns on the reclaim bits' nets to the
register read data.

The first layouts of this form broke one scan chain, whose path ran from
``turn[0]`` through a buffer that the cut moved; that scan input now takes
the register's own output. ``make eco-check-reclaim`` failed three of the
four new registers as outside every chain of ``clk``: they hang on a leaf
behind a delay cell of the branch balance, which the chain tracer did not
follow. The check now follows delay cells; the overflow revision's four
registers still pass.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Layout run 58
     - Second ECO layout (earlier form)
     - Fourth ECO layout
   * - New gates of the patch
     -
     - 515
     - 265
   * - Setup at ss, flow's extraction (ns)
     - +0.210
     - -16.311
     - -5.161
   * - Sign-off setup at ss (ns)
     - +0.198
     - -15.779
     - -4.870
   * - Sign-off hold (ns)
     - +0.090
     - +0.093
     - +0.091
   * - Pins over the slew or capacitance limit at ss
     - 0
     - 283 and 20
     - 2 over the slew limit (worst 0.890 ns), none over capacitance
   * - Nets over an antenna rule at sign-off
     - 0
     - not run
     - 2, on met4
   * - Arbiter loop slack at ss (ns, reserve 2.5)
     - +2.747
     - -4.441
     - -1.455
   * - ``cells_added``, ``cells_moved``
     -
     - 585, 61
     - 382, 77
   * - ``eco_cells`` (goal at most 400)
     -
     - 646
     - 459
   * - Routed netlist against the revision's RTL
     - equivalent
     - differs at ``upper[67]``
     - EQUIVALENT
   * - Scan shift
     - pass
     - not run
     - pass, 48 chains
   * - New registers on clock leaves and chains
     -
     - not run
     - 4 of 4

The third layout, before the scan input and the delay-cell tracer were
mended, read setup -4.222 ns at ss, 501 cells added and moved (401 and 100) and no pin over a limit at sign-off (``--only frozen,goals,slack,electrical``).

Why setup misses
----------------

Sign-off's worst path runs from the invalidation sequencer's state, which
holds the grants, through a partition's eligible requesters and 12 gates
of the new logic into ``lane_turn[1]``, then through the base's lane
assignment into ``u_pipe_a.request_2[12]``. The 214 endpoints that miss
at ss in ``func`` are all the arbiter's registers (``upper``,
``remaining``, ``miss_grant``, ``fill_grant``, the budget flags and the
turn) and the two lookup pipes' request registers and valid bits. The new logic takes
the path from 8.0 ns to 11.3 ns, and the base's gates behind the turn
pointer's buffer take another 6.0 ns to a register required at 12.47 ns
(``func``, ss)::

    0.8955    5.1090 v u_lookup_core.u_sequencer.state[2]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfr
    0.3426    7.8658 ^ u_lookup_core.u_arbiter._2073_/X (sky130_fd_sc_hd__or2_4)
    0.1516    8.0174 v eco_reclaim_23/Y (sky130_fd_sc_hd__nand2_2)
    ...
    0.2815   11.3188 ^ eco_reclaim_140/Y (sky130_fd_sc_hd__nand3_4)
    0.3876   11.7064 ^ load_slew154907/X (sky130_fd_sc_hd__buf_6)
    ...
                      17.3406   data arrival time
                      -4.8700   slack (VIOLATED)

The arbiter's own loop, by ``make arbiter-check`` on the sign-off run's
wires, has -1.455 ns at ss (``fill_grant[2]`` to ``upper[57]``), against
+2.747 ns on the base.

The base's synthesis put the budget flags and the turn pointer, registers
that switch early, at the far end of that logic: the 6 ns that follow them
were slack in the base. The revision's stand-ins depend on every
partition's eligible requesters, which arrive late, so the cut at these
registers puts the new logic in series with the whole lane assignment. The routed repair saw
nothing within reach of its setup target and did not try. No
placement or buffering of the 265 gates closes a 5 ns gap; the patch has
to join the base's logic where the late signals already meet, at the lane
flags, as the earlier form of the RTL does, with the proof of matches and
the check that the cuts hold, or the lane assignment has to be rebuilt,
which exceeds the goal of 400 cells.

The earlier form's cuts at the lane flags were tried again, by hand and
without layout, with the current patch builder on a synthesis of the
earlier RTL: the proof refused 5 layout nets as copies of the flags and
charges, and the builder stopped, since 25 inputs behind the cuts change
function, ``miss_grant[0]`` and partition 3's ``remaining[24..31]`` among
them. Where the base computes a flag's loads from selects of its own, the
cut at the flag does not reach them, and that logic has to be rebuilt.

Earlier layouts
---------------

The first two layouts took the earlier form of the RTL and cut the layout
at the lane flags lead, follow and double of each partition. The patch
took as copies of a flag every layout net that agreed with it on random
words; three of them were not (``net232215``, ``net193420``,
``net192096``), and the second layout, with those refused by a SAT proof
of each cut copy, still set partition 3's fill position ``upper[67]``
wrongly: the pointer logic of partition 3 read two selects that stand for
its double flag in the base and differ from it in rare states, and the
nets that the rebuilt pointer reused had not been proved. That patch had
515 gates, and setup missed by 15.8 ns on the reclaim bits' write path,
whose driver the routed repair left unbuffered over about 1,100 um.

Checks
------

Run on the fourth layout: ``make eco-patch-equiv-reclaim`` (EQUIVALENT),
``make eco-equiv-reclaim`` (EQUIVALENT, exit 0), ``make eco-scan-reclaim``
(SCAN SHIFT PASS, 48 chains), ``make eco-check-reclaim`` (4 of 4) and
``make test-eco-check-reclaim``, ``make test-eco-cuts-reclaim`` (refuses
the swapped cuts), the whole sign-off run ``signoff run signoff/mmu.toml
-D revision=reclaim`` without the release bars (SIGNOFF FAIL: 26 classes pass, DRC, LVS, equivalence, mutants, coverage and IR drop among them; antenna fails on 2 nets on met4 by up to 8% (ratio 3,751 against 3,487 at ``load_slew298687/A``, and 3,360 against 3,308 at ``reclaim[0]/D``), record fails since no figures of the revision are recorded, and slack, electrical and goals stay open under their listed rows), and ``make
arbiter-check`` and ``make clock-check`` on its extracted wires.

The whole run took 46 minutes at ``-j 8``. An excerpt, with the listed
rows of ``signoff/pending`` as they stood then (the second layout's), which
now give the fourth layout's figures::

    FAIL  antenna      0 of 1 items passed, 276 s
    PASS  frozen       5 of 5 items passed, 522 s
    OPEN  electrical   17 of 19 items passed, 660 s
    OPEN  slack        44 of 45 items passed, 668 s
            fail setup/func/ss_100C_1v60: -4.87 ns (at least 0), u_lookup_core.u_sequencer.state[2]$_DFFE_PP0P_/Q to u_lookup_core.u_pipe_a.request_2[12]$_DFF_P_/D; 214 of 60461 endpoints miss, by 715.1 ns in all
    PASS  mutants      2 of 2 items passed, 824 s
    PASS  equiv        6 of 6 items passed, 878 s
    PASS  lvs          11 of 11 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 2730 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail eco_cells: 459 (at most 400)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mmu-reclaim: run once with --record, and commit it
    SIGNOFF FAIL mmu-reclaim (not signed off): 26 passed; failed: antenna, record; open: slack, electrical, goals; not applicable: rebuilt, levels, faults

A later ``--only antenna`` run reads the antenna row as listed (OPEN).

Not run: the release run, the record of the revision's figures, and the
hand-off views, since the layout is not signed off.

Open
----

* Setup at ss, -4.870 ns: the cut at the budget flags cannot meet the
  base's timing (above).
* ``eco_cells`` 459 (382 added, 77 moved) against the goal of 400.
* Two pins over the slew limit at ss (worst ``load_slew302760/A``, 0.890
  ns) and two nets over an antenna rule on met4, both on the buffered
  nets of the reclaim bits; the ECO's antenna stage, which reads the kit's
  cell views, did not see the antenna faults.
* The clock check at ss reads 4.343 ns and 0.731 ns on this layout's
  wires, as the base's tree (listed); tt 2.463 and 0.467 ns, ff 1.596 and
  0.308 ns pass.
