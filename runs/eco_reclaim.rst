Slot reclaim ECO
================

The slot reclaim revision is laid out by ``make eco-layout-reclaim
THREADS=4`` on the final database of layout run 58, the base, with the
patch cut at the arbiter's lane flags (``eco/reclaim.cuts``). The second
layout reached GDS with a clean route, but the revision is not signed off.
The patch is still functionally wrong at partition 3's pointer, setup
misses at ss, and the patch is larger than the goal.

Patch
-----

The revision's synthesis keeps the arbiter whole and its lane flags as nets
(``eco/reclaim.sdc``). The patch cuts both netlists at the flags lead,
follow and double of each partition and at the single charge of
partitions 0, 2 and 3, and moves the loads of every layout net that carries
the same function to the revision's flags. It has 515 new gates for 27
changed register inputs and 4 new registers. Both layouts below were also
cut at two selects of partition 3's pointer, which are dropped since. The
grant select and both pipes' request multiplexers match the base layout
and stay.

Failing points at the fill positions
------------------------------------

The three failing points of equivalence, ``upper[16]``, ``upper[50]`` and
``upper[67]``, were real differences of the patched layout. The patch had
taken as copies of a flag every layout net that agreed with it on two
draws of random words, but repair had made nets that agree with a flag on
every draw and differ from it in states that the draws hardly reach. The
states that equivalence reported have almost every ``miss_grant`` bit set
and a fill ready in the leading partition. Evaluated in those states, the
base layout and the revision's netlist both clear the fill position, and
the patched layout sets it:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Point (partition)
     - Base layout
     - Revision netlist
     - Patched layout, first
   * - ``upper[16]`` (0)
     - 0
     - 0
     - 1
   * - ``upper[50]`` (2)
     - 0
     - 0
     - 1
   * - ``upper[67]`` (3)
     - 0
     - 0
     - 1

For ``upper[16]`` the trace ends at ``net232215`` (``a22oi_1``), which the
patch took as the complement of partition 0's single charge. In that state
it is 1 with the charge also 1.

The patch now proves each such copy equal to its cut with the SAT solver of
Yosys, with registers, macros and ports free, before it moves the copy's
loads. The proof refused three layout nets, one for each failing point::

    eco_patch: net232215 agrees with the cut net210869 on random words but is no copy
    eco_patch: net193420 agrees with the cut u_lookup_core.u_arbiter._1324_ on random words but is no copy
    eco_patch: net192096 agrees with the cut net210658 on random words but is no copy

After that, the second layout clears ``upper[16]`` and ``upper[50]`` in
their states but still sets ``upper[67]``. The two selects of partition 3's
pointer that the cut file had paired with the double flag (``~net210658``,
``~_1369_``) are not copies of it either, and they were dropped from the
cuts after the second layout. A simulation of the patch without them
(not laid out) still sets ``upper[67]`` in that state, in each of 16,384
random completions of it. The new logic of that pointer reads layout nets
that the patch reuses because they equal revision nets on random words,
among them ``u_lookup_core.u_arbiter._1109_``, which equivalence also names
(below). The same proof is needed for reused nets as for cut copies.
Partition 3's pointer is therefore still wrong, and the patch must not be
used.

Spare flops of the reclaim bits
-------------------------------

The four ``reclaim`` bits took spare flops beside the fault queues, about
1,100 um from the arbiter, because the register read path counted among
their loads. A revision can now name the registers of its critical loop
(``eco_spare_toward_reclaim`` in ``eco/eco.mk``), and a new register then
takes the spare nearest to those of its loads that lead to them. The
reclaim bits now take ``spare_arbiter_dfrtp_6``, ``_3``, ``_2`` and ``_7``,
beside the arbiter::

    eco: u_reg_file.reclaim\[0\]$_DFFE_PP0P_ has 1 of 3 loads toward u_lookup_core.u_arbiter.*
    eco: u_reg_file.reclaim\[0\]$_DFFE_PP0P_ takes spare_arbiter_dfrtp_6 at (1038.7, 1237.6) um on clock_tree_1_3_0_1_0_net

The overflow revision sets no such name. Its patch was written again with
the new script and is the same as before, byte for byte. Its layout was not
run again, but without the name its spares are chosen by the same code as
before.

The worst path has moved from the loop to the bits' write path. The gate
in front of each bit's data input stays by the register file, and the
repair left its 1,100 um wire unbuffered::

    [WARNING RCX-0952] 77 pin(s) are past their library's limit of slew or load (102 when the repair began), the worst by 1509 %: eco_reclaim_513/Y.
      17.146   24.276 ^ eco_reclaim_513/Y (sky130_fd_sc_hd__o21ai_0)
             -16.311   slack (VIOLATED)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Layout run 58
     - First ECO layout
     - Second ECO layout
   * - Setup at ss, flow's extraction (ns)
     - +0.210
     - -8.510
     - -16.311
   * - Worst setup path
     -
     - ``reclaim[0]`` to ``upper[57]``
     - ``address[10]`` to ``reclaim[2]``
   * - Hold, flow's extraction (ns)
     - +0.120
     - +0.120
     - +0.116
   * - Arbiter loop slack at ss (ns, reserve 2.5)
     - +2.747
     - -4.055
     - -4.441
   * - Cells
     - 127,279
     - 127,548
     - 127,536
   * - Router DRC markers after the final check
     - 0
     - 0
     - 0

The loop was measured by ``make arbiter-check`` on each layout with the
wires of its sign-off run. The spare choice did not help the loop. Its
worst path in the second layout runs from ``fill_grant[0]`` to
``upper[57]`` through the patch's gates and does not start at a reclaim
bit (the first layout's ran from ``allow_one[0]`` to ``upper[54]``). The
loop is set by the depth of the patch's logic between the flags and the
pointers, not by where the bits stand.

Sign-off of the second layout, by ``signoff run signoff/mmu.toml -D
revision=reclaim --only frozen,goals,slack,electrical -j 2``, which shared
the four threads with equivalence:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure or check
     - First ECO layout
     - Second ECO layout
   * - ``cells_added``
     - 597
     - 585
   * - ``cells_moved``
     - 90
     - 61
   * - ``cells_removed``
     - 354
     - 349
   * - ``cells_resized``
     - 713
     - 695
   * - ``nets_rerouted``
     - 8,411
     - 8,614
   * - ``eco_cells``, added and moved (goal at most 400)
     - 687
     - 646
   * - frozen
     - pass, 5 of 5
     - pass, 5 of 5
   * - Setup at ss (ns)
     - -8.440, ``reclaim[0]`` to ``upper[54]``
     - -15.779, ``address[10]`` to ``reclaim[2]``
   * - Setup at tt (ns)
     - met
     - -2.195, the same path
   * - Recovery at ss (ns)
     - -0.205 on the reset tree
     - met
   * - Hold (ns)
     - +0.091
     - +0.093
   * - Pins over the slew limit at ss
     - 250, worst ``eco_reclaim_54/B`` at 5.458 ns
     - 283, worst ``reclaim[2]/D`` at 21.98 ns
   * - Pins over the capacitance limit at ss
     - 12, worst ``reclaim[0]/Q`` at 420.6 fF
     - 20, worst ``eco_reclaim_513/Y`` at 417.7 fF
   * - goals
     - fail, ``eco_cells``
     - fail, ``eco_cells``; the other goals' figures come from checks that
       the run left out

Checks
------

``make eco-equiv-reclaim NETLIST=build/eco/reclaim/flow/synth/mmu.v``
(the revision's synthesis stages as hints) on the second layout ended
INCONCLUSIVE (exit 2) with one failing point left, ``upper[67]``, where it
had three on the first layout::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _50543_[67]:data
    diagnosis: suspect: remap196305 (sky130_fd_sc_hd__nand2_1) net net192096, may have to be fed by net221457 in place of u_lookup_core.u_arbiter._1109_; a change here can mend all

Not run on the second layout: ``make eco-check-reclaim``,
``make eco-scan-reclaim``, ``make test-eco-cuts-reclaim`` and every
sign-off check but frozen, goals, slack and electrical.

Open
----

* Partition 3's pointer differs from the revision at ``upper[67]``. The
  layout nets that the patch reuses must be proved equal to the revision's
  nets, as the cut copies now are, or the pointer and budget copied from
  the revision.
* The bits' write path needs its data gate placed by the bit, or buffers
  on the 1,100 um wire.
* The patch (``eco_cells``) is above the goal of 400. Partition 3's pointer
  and budget selects were not reduced.
* The revision has not been laid out with the current cuts.
