Queue overflow ECO
==================

The queue overflow revision was laid out by ``make eco-layout-overflow`` on
the final database of layout run 56, the base. The stage ran on 2 threads
and took about 11 minutes from the patch to GDS, after a synthesis of
about one minute.

Patch
-----

The revision's netlist differs from the base layout at five register and
output inputs (the four ``irq_q`` flags and ``access_rdata[16]``), and it
has the four ``overflow_q`` flags that the base lacks. The patch copies the
revision's logic for these inputs whole, back to registers, macros and
ports::

    eco_patch: 5 changed inputs, 4 new registers
    eco_patch: 134 new gates, 4 new registers, 0 gates with new inputs, 5 register and output inputs moved

A first patch of 36 gates, built on layout nets that random words showed
equal to the revision's, passed the script's own check on two further
draws but failed equivalence twice: at ``reg_rdata[16]`` with the
revision's synthesis stages as hints, and at ``irq[0]`` with the base's
(no trace parted the designs in the second run). The overflow patch is
therefore copied whole (``--whole``), and that layout is the one below.

The four flags took the spare flops ``spare_faults_dfrtp_6``, ``_7``,
``_3`` and ``_5`` beside the fault queues, each swapped for its scan twin
in place. After the patch 21 cells drove nothing and were removed, and
the routed repair added 175 buffers in the ECO stage and 15 in the
antenna stage, 92 of them for hold.

Results
-------

Timing is the flow's own, on its extraction with the max rules: setup at
ss_100C_1v60, hold at every corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Layout run 56
     - Overflow ECO
   * - Setup (ns)
     - +0.158
     - +0.159
   * - Hold (ns)
     - +0.124
     - +0.124
   * - Arbiter loop slack at ss, placement wires (ns)
     - +3.102
     - +3.102
   * - Cells
     - 126,929
     - 127,249
   * - Area (um2)
     - 4,672,382
     - 4,674,272
   * - Router DRC markers after the final check
     - 0
     - 0

Setup read -2.188 ns right after the patch was routed, before the routed
repair, and +0.160 ns after it::

    eco: 134 new gates, 4 new registers, 5 cells with new inputs
    eco: 21 cells removed that drove nothing
    worst slack max -2.188
    eco: 0 wiring faults
    5_3_eco: 127248 cells
    worst slack max 0.160

Sign-off, by ``signoff run signoff/mmu.toml -D revision=overflow --only
frozen,goals,slack,electrical,antenna,drc,lvs`` and ``--only equiv``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Layout run 56
     - Overflow ECO
   * - Setup, every mode and corner (ns)
     - +0.096
     - +0.110
   * - Hold, every mode and corner (ns)
     - +0.092
     - +0.092
   * - ``cells_added``
     - 
     - 342
   * - ``cells_removed``
     - 
     - 29
   * - ``cells_resized``
     - 
     - 107
   * - ``cells_moved``
     - 
     - 99
   * - ``nets_rerouted``
     - 
     - 2,351
   * - Added and moved (goal at most 400)
     - 
     - 441, failed

The goal is missed by 41 cells. The patch itself brings 134 gates and
takes four spare flops, and the legalization moves no cell but the new
ones. The rest is the routed repair's and the antenna stage's: 190
buffers, 92 of them for hold on scan inputs that the new extraction read
just under the 0.12 ns margin, and the neighbours that they move. The
miss stands in ``signoff/pending``. A repair held to the patch's nets, or
a lower hold margin for the ECO stage, would be the next trial.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sign-off check
     - Result
   * - frozen
     - pass: ports, pins, pin order, outline and met5 unchanged
   * - slack
     - pass, 45 of 45
   * - electrical
     - open: 10 pins over the slew limit at ss in func and shift, worst
       ``reset_tree_1_2_4_repeat_2/A`` at 0.927 ns, the base's listed miss
       (11 pins on run 56)
   * - antenna, lvs, equiv
     - pass
   * - drc
     - open: the base's met3 hole at (1003.83, 1166.68) um, listed
   * - goals
     - fail: ``eco_cells`` 441; the other goals' figures come from checks
       that the run left out

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - ``make eco-equiv-overflow``
     - EQUIVALENT (exit 0), with scan_en and test_mode at 0
   * - ``make eco-scan-overflow``
     - SCAN SHIFT PASS, 48 chains; chain 46 holds 642 flops, the four
       new flags among them
   * - ``make test-scan-shift`` on the same netlist
     - chain 20, broken, fails alone, as it must
   * - ``make eco-check-overflow``
     - 4 of 4 pass: three flags on ``clock_tree_1_3_3_0_1`` and one on
       ``clock_tree_1_3_3_0_0``, 4 to 66 um from their leaf buffer, with
       at most 14 registers on the leaf
   * - ``make test-eco-check-overflow``
     - fails on leaves held to one register and on the base layout, as it
       must
   * - Sign-off design and bench (``--only design,bench``)
     - pass, 12 runs with the overflow run in place of the sets run

Not run: the whole sign-off, and with it the gate-level bench, mutants,
coverage, IR drop, clocks and the project's clock check, on the
revision's layout. The spare gates were not used: the patch places new
gates near their logic, and only the spare flops were taken.
