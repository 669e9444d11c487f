Queue overflow ECO
==================

This record is of the queue overflow revision's layouts on layout run 58,
the base of releases 1.0 and 1.1. Its layouts on run 66 and on run 68,
the present base, are recorded in ``channel.rst`` and
``clock_leaves.rst``.

The queue overflow revision was laid out by ``make eco-layout-overflow`` on
the final database of layout run 58, the signed-off base, with the ECO's
repair settings (``flow/eco_settings.tcl``). On 8 threads it took about 15
minutes from the patch to GDS: the patch and the ECO stage 7 minutes, the
antenna stage 3, fill and the final views under one, and the GDS 5.

Patch
-----

The revision's netlist differs from the base layout at five register and
output inputs (the four ``irq_q`` flags and ``access_rdata[16]``), and it
has the four ``overflow_q`` flags that the base lacks. The patch copies the
revision's logic for these inputs whole, back to registers, macros and
ports::

    eco_patch: 5 changed inputs, 4 new registers
    eco_patch: 134 new gates, 4 new registers, 0 gates with new inputs, 5 register and output inputs moved

A patch built on layout nets that random words showed equal to the
revision's (36 gates) failed equivalence on layout run 56, at
``reg_rdata[16]`` and at ``irq[0]``, so the overflow patch is copied whole
(``--whole``).

The four flags took the spare flops ``spare_faults_dfrtp_6``, ``_7``,
``_3`` and ``_5`` beside the fault queues, each swapped for its scan twin
in place and linked into the nearest chain of ``clk``::

    eco: u_walk_unit.u_fault_queues.overflow_q\[0\]$_DFF_PP0_ takes spare_faults_dfrtp_6 at (1168.4, 2393.6) um on clock_tree_1_3_3_0_1_net
    eco: 21 cells removed that drove nothing
    eco: wires of 106 nets taken off for routing
    worst slack max -1.886

Setup read -1.886 ns once the patch was routed, on its synthesized gates
and their new wires. The routed repair, aimed at 0.10 ns of setup and
0.08 ns of hold, resized and buffered them to +0.124 ns in four rounds,
with 0 wiring faults. The antenna stage found no pin over a ratio.

Results
-------

The flow's figures are its own timing on its extraction with the max
rules. Sign-off's are from ``signoff run signoff/mmu.toml -D
revision=overflow --only frozen,goals,slack,electrical`` on the
revision, and from the whole run of layout run 58 on the base.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Layout run 58
     - Overflow ECO
   * - Flow setup at ss (ns)
     - +0.210
     - +0.121
   * - Flow hold (ns)
     - +0.120
     - +0.120
   * - Sign-off setup, every mode and corner (ns)
     - +0.198
     - +0.131
   * - Sign-off hold, every mode and corner (ns)
     - +0.090
     - +0.090
   * - Pins over the slew limit at sign-off
     - 0
     - 0
   * - Cells
     - 127,279
     - 127,469
   * - Area (um2)
     - 4,675,235
     - 4,676,661
   * - ``clk`` insertion and skew at ss, sign-off's wires (ns)
     - 4.319, 0.740
     - 4.298, 0.710
   * - ``clk`` insertion and skew at tt (ns)
     - 2.449, 0.471
     - 2.441, 0.458
   * - ``clk`` insertion and skew at ff (ns)
     - 1.589, 0.311
     - 1.576, 0.296

The revision's worst setup path is the recovery of the lookup store's
valid bits from the core reset synchronizer (+0.131 ns), and its worst
data path the budget register into ``allow_one[3]`` (+0.151 ns). Neither
passes through the patch.

Disturbance, from sign-off's ``[frozen]`` figures against the base's final
DEF:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Overflow ECO
   * - ``cells_added``
     - 216
   * - ``cells_removed``
     - 29
   * - ``cells_resized``
     - 69
   * - ``cells_moved``
     - 66
   * - ``nets_rerouted``
     - 1,615
   * - Added and moved (goal at most 400)
     - 282, met

Ports, pins, pin order, outline and met5 are unchanged (frozen, 5 of 5
items). On layout run 56 the same patch with the base's repair margins
(0.20 ns setup, 0.12 ns hold, 15% slew, extra rounds) added and moved 441
cells, 92 of them hold buffers on scan inputs that the patch did not
touch.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - ``signoff run signoff/mmu.toml -D revision=overflow --release``
     - SIGNOFF PASS, 31 classes, after the revision's test came to share a
       run with the sets test (``release.rst``)
   * - The stage again with the final ECO scripts
     - patch and final DEF equal to those signed off, byte for byte
   * - The stage again after the reclaim revision's changes to the ECO
       scripts (spare choice by drive kind, patch check, proof of matches,
       delay cells in the leaf check)
     - patch equal byte for byte; the same four spares, 21 cells removed,
       106 nets rerouted, flow setup +0.121 ns and hold +0.120 ns, 127,469
       cells, and ``make eco-check-overflow`` 4 of 4; final DEF equal byte for byte to the one that release 1.0's scripts (commit 4cece02) rebuilt from the same base layout on the same machine
   * - ``make eco-equiv-overflow``
     - EQUIVALENT (exit 0), with scan_en and test_mode at 0
   * - ``make eco-scan-overflow``
     - SCAN SHIFT PASS, 48 chains; chain 46 holds 642 flops, the four
       new flags among them
   * - ``make eco-check-overflow``
     - 4 of 4 pass: three flags on ``clock_tree_1_3_3_0_1`` and one on
       ``clock_tree_1_3_3_0_0``, 4 to 66 um from their leaf buffer, with
       at most 14 registers on the leaf
   * - ``make arbiter-check`` on sign-off's wires at ss
     - loop slack 2.744 ns against the 2.5 ns reserve, pass (base 2.747 ns)
   * - Project clock check on sign-off's wires
     - ss 4.298 ns and 0.710 ns, over the 4.0 ns and 0.6 ns limits, as
       the base's tree (listed in ``signoff/pending``); tt and ff pass

The revision takes the base's clock tree unchanged, and the closing stage,
which balances the tree's branches, is not part of a revision's stages, so
the revision cannot meet the clock limits at ss that the base misses.
