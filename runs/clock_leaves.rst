Clock tree on the routed wires, and the RETRY order
===================================================

Runs 67 and 68 lay out the RTL with the owed order of the waiting sets
(specification, section Waiting sets, fills and bypass). Run 67 came from
the first version of that order, commit 8fb07d3, and its closing stage was
tried four times. Run 68 comes from the RTL of commit d80543c, which keeps
an owed partition's place when it is passed over again.

Cause
-----

On run 66 the clock check read 4.145 ns of insertion delay and 0.873 ns of
skew at ss on sign-off's extracted wires. The flow's own extraction put
the branches, each timed by its latest register, within 3.622 to
4.042 ns, so most of the skew lay inside branches and in the late
branches. Two things stood out in its tree:

- The latest registers, of the register file, sat behind a repeater that
  the closing stage had put on their gate driver's 1.9 mm wire (0.52 ns)
  and behind a delay cell of 0.71 ns that the global-route balance had put
  in front of that driver. No rule took the cell out, since that would
  have left the branch early by more than a step.
- The earliest registers, of the fault queues' read side (3.271 ns) and
  walker 3's request (3.375 ns), sat in branches whose latest registers
  were on time.

Changes
-------

Commit 307b294 lets the branch balance swap a delay cell that it cannot
take out for a shorter one, and adds leaf rounds to the closing stage:
every leaf buffer that ends more than 0.45 ns before the latest leaf gets
delay cells at its input.

Run 67 (flow of commit 307b294) reached its closing stage with the
branches 3.498 to 3.876 ns apart. There six nets of the tree were over
the repeater threshold of 0.60 ns, and the repeaters took their branches
up to 4.078 ns. The closing stage was tried four times on run 67's
antenna stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Closing stage
     - Branches (ns)
     - Leaves from (ns)
     - Delay cells added
   * - Commit 307b294: first round's target from the repeated branches
     - 3.952 to 4.208
     - 3.636
     - 389
   * - A buffer on the root's net for each repeated branch, in place of
       its tree node (taken back)
     - 4.005 to 4.328
     - 3.749
     - 424
   * - Target read before the repeaters, delay cells priced by their
       mean delay in the tree
     - 3.689 to 4.079
     - 3.460
     - 349
   * - The same, repeater threshold 0.65 ns (four repeaters)
     - 3.669 to 4.023
     - 3.459
     - 352

These are the flow's figures at ss. In the last two trials the latest
branch kept a delay cell that no rule could take out or swap. The third
trial went on to the final stage (setup +0.235 ns, hold +0.121 ns), whose
figures stand in the table of runs. No GDS of run 67 was merged, and none
of its trials was read by sign-off.
Commit 2a4bfa7 keeps the last three changes and lets a late branch on
routed wires lose a delay cell that leaves it up to half the leaf window
early, and lets a leaf that no cell brings near the mark take the shortest
cell if it stays under the latest leaf. Commit 7ff1673 mends the loop, which
stopped before the leaf rounds when the last branch round changed nothing.

Run 68
------

Run 68 is the full flow from synthesis, with the RTL of commit d80543c and
the flow of commit 7ff1673, whose stages before the closing stage are those
of commit 2a4bfa7. Its global-route balance took 372 delay cells
out and swapped 127 for shorter ones, and left the branches 3.522 to
3.848 ns apart. No net of the tree was over 0.65 ns after routing, so the
closing stage put in no repeater. Its branch round added 171 delay cells up
to the target of 3.790 ns, and its first leaf round raised 4 leaves with 4
cells::

    close: target 3.790 ns, delay cells priced at ...clkdlybuf4s25_2 0.560 ...clkdlybuf4s15_2 0.444 ...clkbuf_2 0.216
    close: 0 repeaters on the clock tree's long wires
    balance: round 2: 384 branches end from 3.529 to 3.926 ns, target 3.790 ns, 0 delay cells taken out, 0 swapped, 171 added
    balance: round 3: 384 branches end from 3.634 to 3.926 ns, target 3.790 ns, 0 delay cells taken out, 0 swapped, 0 added
    balance: leaf round 1: 2209 leaves end from 3.216 to 3.926 ns, mark 3.476 ns, 4 raised by 4 delay cells
    balance: leaf round 2: 2209 leaves end from 3.399 to 3.926 ns, mark 3.476 ns, 0 raised by 0 delay cells

Run 68's first closing stage, with the flow of commit 2a4bfa7, stopped
after its branch rounds. The stage was run again with commit 7ff1673, and
the lines above are of that second run.

Run 68 reaches GDS with no router DRC marker and no global-route overflow,
with setup +0.100 ns and hold +0.121 ns in the flow's timing, 131,709
cells and 4,724,961 um2.

``make clock-check`` on sign-off's extracted wires (from the run below)::

    clock_check: ss_100C_1v60: 10800 gated leaves from 3.531 to 4.085 ns
    clock_check: ss_100C_1v60: 14393 free leaves from 3.712 to 4.049 ns
    clock_check: ss_100C_1v60: 24 macro leaves from 3.765 to 4.036 ns
    clock_check: ss_100C_1v60: insertion 4.085 ns, limit 4.000 ns: FAIL
    clock_check: ss_100C_1v60: skew 0.554 ns, limit 0.600 ns: pass

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Core clock at ss, sign-off's wires
     - Run 66
     - Run 68
     - Limit
   * - Insertion delay (ns)
     - 4.145
     - 4.085
     - 4.0
   * - Skew (ns)
     - 0.873
     - 0.554
     - 0.6
   * - Earliest register (ns)
     - 3.271
     - 3.531
     -
   * - tt insertion and skew (ns)
     - 2.305, 0.488
     - 2.298, 0.342
     - 4.0, 0.6
   * - ff insertion and skew (ns)
     - 1.497, 0.323
     - 1.487, 0.223
     - 4.0, 0.6

The clock nets that run 67 had repeated at 0.648 and 0.647 ns stayed
unrepeated in run 68, since none was over 0.65 ns there, and sign-off's
electrical check found no pin over the slew limit.

``signoff run signoff/mmu.toml --record --only
bench,size,power,slack,routing,placement,goals,exceptions,constrained -j 4``
passed its nine classes and recorded setup +0.186 ns, hold +0.108 ns,
281.2 mW and 96,011 synthesized cells. The project's own checks on run 68
pass: flow-checks, equivalence with the RTL, the scan shift of the routed
netlist (48 chains, and chain 20 alone fails in the broken-chain test),
four-state and its test, the floorplan check, the arbiter loop on
sign-off's wires (2.837 ns against the 2.5 ns reserve) and the hand-off
views with their checks.

``signoff run signoff/mmu.toml --release -j 12`` then ran alone. Its first
attempt, started while the recording run, the hand-off views and a build
of the 20-entry bench ran beside it, was killed by the machine's memory
limit 29 minutes in, and the DRC that it had started ran on without it.
Some lines of the repeat's output, in the order printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1092 s
    PASS  electrical   19 of 19 items passed, 1170 s
    PASS  slack        45 of 45 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1391 s
    PASS  lvs          11 of 11 items passed, 2959 s
    PASS  drc          3 of 3 items passed, 5476 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revisions on run 68
-----------------------

Both revisions are laid out by ``make eco-layout-NAME`` on run 68's final
database, with their patches and settings unchanged. Each routed netlist
is equivalent to its revision's RTL, shifts all 48 chains, and has every
new register on a clock leaf.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slot reclaim
     - Queue overflow
   * - Patch
     - 74 new gates, 8 new registers
     - 124 new gates, 4 new registers
   * - Flow's setup and hold (ns)
     - +0.093, +0.121
     - +0.098, +0.121
   * - Clock at ss, insertion and skew (ns)
     - 4.094, 0.553
     - 4.090, 0.557
   * - Same on run 66, and before the relayout (ns)
     - 4.157, 0.874; 4.339, 0.735
     - 4.165, 0.890; 4.298, 0.710
   * - Arbiter loop at ss (ns)
     - 0.373 (reserve 0)
     - 2.837 (reserve 2.5)

``signoff run signoff/mmu.toml -D revision=NAME --record --only
bench,size,power,slack,routing,placement,frozen,goals,exceptions,constrained
-j 4`` passed its ten classes on each revision and recorded, on the
reclaim revision, setup +0.172 ns, hold +0.107 ns and 324 cells added and
moved against the goal of 400, and on the overflow revision setup
+0.184 ns, hold +0.108 ns and 164 cells. The overflow revision's first run
of the subset was stopped when the machine's memory ran short, and the
figures above are those of its repeat.

Each revision then had a whole run, ``signoff run signoff/mmu.toml -D
revision=NAME --release``, on 8 threads for the overflow revision and on
12 for the reclaim revision. The reclaim revision's first whole run, beside
the overflow revision's recording run, was killed by the machine's memory
limit 62 minutes in, after its classes up to ir had passed, and was
repeated after the overflow revision's whole run, alone. Some lines of the
output, in the order printed::

    mmu-overflow
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1797 s
    PASS  ir           2 of 2 items passed, 2129 s
    PASS  lvs          11 of 11 items passed, 3604 s
    PASS  drc          3 of 3 items passed, 6490 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mmu-overflow: 31 passed; not applicable: rebuilt, levels, faults

    mmu-reclaim
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 883 s
    PASS  slack        45 of 45 items passed, 1353 s
    PASS  ir           2 of 2 items passed, 2077 s
    PASS  lvs          11 of 11 items passed, 3548 s
    PASS  drc          3 of 3 items passed, 6126 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mmu-reclaim: 31 passed; not applicable: rebuilt, levels, faults

Each whole run met the recorded figures above, killed 29 of 30 mutants and
19 of 20 control mutants (the survivors are those of the base), and read
1.31% of IR drop. The overflow revision's clock check, repeated on the
wires of its whole run, read 4.090 and 0.557 ns at ss again, and 2.299
and 0.341 ns at tt.
