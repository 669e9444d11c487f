Slew at one pipe A pin
======================

Runs 70 to 72 lay out the RTL of commit 9ebf879 again, as run 69 did, to
mend the one pin that run 69's whole sign-off run found over the slew
limit at ss. Nothing before the closing stage changed: each run rebuilt
run 69's stages from synthesis to the antenna stage unchanged, and a
rebuild of run 69 itself on this machine gave the same cells, figures and
sign-off electrical result.

Cause
-----

``signoff run signoff/mmu.toml --only electrical`` on the rebuilt run 69::

    FAIL  electrical   17 of 19 items passed, 932 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_lookup_core.u_pipe_a._1209_/A 0.7818 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst u_lookup_core.u_pipe_a._1209_/A 0.7818 ns (at most 0.75)

The pin is the only load of a net from ``rebuffer235061``, an ``inv_12``
at (1385, 1843) um, to the ``xor2_2`` at (1491, 1263) um, 686 um apart.
With the flow's session reading each extraction in turn on run 69's final
database:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, ss
     - Flow's extraction
     - Sign-off's extraction
   * - Wire capacitance of the net (pF)
     - 0.357
     - 0.407
   * - Slew at the ``inv_12`` output (ns)
     - 0.615
     - 0.697
   * - Slew at the ``xor2_2`` input (ns)
     - 0.655
     - 0.783

The routed repair aims 15% under the limit (0.6375 ns) on the flow's
extraction, and the closing stage's repair had taken back its last rounds,
whose routes left a violation, so the pin stayed 0.017 ns over that target.
Over all 1,288 pins above 0.55 ns in sign-off's extraction, sign-off's slew
is at most 1.20 times the flow's, at this pin, and 1.13 times at the next;
this is the only pin above 0.72 ns in sign-off's extraction, and the next
is at 0.715 ns (``u_walk_unit.u_walk_cache.u_capture_gate.u_gate/GATE``,
0.690 ns in the flow's).

Run 70: the design repair once more
-----------------------------------

The closing stage ran the design repair once more after its routed repair,
at the same margins (slew 15%, capacitance 20%), placed the new and resized
cells with every other cell held, and routed again the nets on their pins.
It found 114 slew and 2 capacitance violations, added 124 buffers, resized
102 cells and routed 282 nets again to no router violation. One of its
buffers, a ``buf_6``, went onto the gated clock behind walker 1's request
gate, which the repair takes for a signal net. That buffer's delay came in
front of walker 1's request registers, and the closing stage's measure of
the branch, which stops at the first cell that is not a clock buffer, read
its end at 2.593 ns, where every branch of run 69 ended from 4.027 to
4.326 ns. The run was stopped after the closing stage.

Run 71: the repair with the clock network held
----------------------------------------------

Run 71 held every net and driver of the clock network, 4,367 nets, from
that repair. It added 123 buffers, resized 102 cells, routed 280 nets again
to no router violation, and kept the branches' ends (4.042 to 4.326 ns,
against 4.027 to 4.326 ns on run 69). Setup was +0.173 ns and hold
+0.104 ns in the flow's timing, with 138,663 cells. The pin itself came to
0.218 ns, but the repair had placed its buffers near their loads and the
routes of the nets in front of them ran long, so on the flow's own
extraction of the final layout 37 pins were over 0.6375 ns and four over
the limit::

    load_slew305006/A                       0.6375    1.0455   -0.4080 (VIOLATED)
    load_slew305005/X                       0.6375    0.9662   -0.3287 (VIOLATED)
    load_slew185439/A                       0.6375    0.9000   -0.2625 (VIOLATED)
    load_slew304993/X                       0.6375    0.7844   -0.1469 (VIOLATED)

The repair had also downsized the drivers of the nets that it split, some
from ``buf_12`` to ``clkbuf_1``, and the net of the pin at 0.783 ns, now
ending at a ``clkbuf_1`` 490 um away and at an antenna buffer, read
0.734 ns. Its sign-off run was stopped before its first class ended.

Run 72: a stronger driver
-------------------------

Run 72's closing stage swaps ``rebuffer235061`` from ``inv_12`` to
``inv_16`` after the routed repair (``flow/close.tcl``, commit 8910d03),
places it with every other cell held and routes its two nets again. On run
69's final database with sign-off's extraction, that swap alone reads
0.558 ns at the driver and 0.664 ns at the pin. Routed again, the net took
a shorter path:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, ss, run 72
     - Flow's extraction
     - Sign-off's extraction
   * - Wire capacitance of the net (pF)
     - 0.181
     - 0.177
   * - Slew at the ``inv_16`` output (ns)
     - not read
     - 0.261
   * - Slew at the ``xor2_2`` input (ns)
     - 0.326
     - 0.333

Read in the flow's timer with sign-off's extraction at ss, the worst pin
apart from the SRAM pins that the configuration lists is again
``u_walk_unit.u_walk_cache.u_capture_gate.u_gate/GATE`` at 0.715 ns, as on
run 69. (That reading gave 0.783 ns for run 69's pin, where sign-off
reported 0.782 ns.)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 69
     - Run 72
   * - Cells routed, area (um2)
     - 138,537; 4,771,396
     - 138,537; 4,771,399
   * - Global-route overflow, router DRC markers
     - none, 0
     - none, 0
   * - Flow's setup and hold (ns)
     - +0.174, +0.120
     - +0.174, +0.120
   * - Closing stage's branch ends (ns)
     - 4.027 to 4.326
     - 4.027 to 4.327
   * - Clock insertion and skew at ss, sign-off's wires (ns)
     - 4.473, 0.610
     - 4.473, 0.612
   * - Clock at tt and ff (ns)
     - 2.498, 0.380; 1.631, 0.262
     - 2.498, 0.382; 1.631, 0.263
   * - Arbiter loop at ss, sign-off's wires (ns)
     - 2.682
     - 2.682

The earliest register at ss, ``u_walk_unit.u_fault_queues.write_data_q[1]``,
is clocked 2 ps earlier than on run 69 (3.861 against 3.863 ns), and the
skew at ss rose by as much; the latest is walker 2's request register at
4.473 ns, as on run 69. The routed netlist is equivalent to the RTL
(``make equiv``), the floorplan check passes, the flow's own checks pass
at its final stage, and the scan shift shifts all 48 chains and the
four-state runs pass.

Sign-off
--------

``signoff run signoff/mmu.toml --release -j 10`` on run 72, on the
configuration before commit b2ee45d, whose tools' time-outs were those of run
69. The project's own checks ran beside it in its first hour, and a
DRC-only sign-off run in its last half hour. Some lines of its output, in the
order printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 1732 s
    PASS  slack        45 of 45 items passed, 1758 s
    PASS  lvs          11 of 11 items passed, 3558 s
    PASS  routing      6 of 6 items passed, 4945 s
    PASS  drc          3 of 3 items passed, 6358 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.168 ns and hold +0.088 ns over every mode and corner,
285.6 mW, 138,537 placed cells and 97,637 synthesized, all within the
record of run 69 (+0.166 ns, +0.087 ns, 285.6 mW). The DRC deck's main run
took 78 minutes, from 04:47 to 06:05 on the machine's clock, against its
90-minute time-out, which commit b2ee45d triples. The mutation check
caught 29 of 30 mutants over all modules and 19 of 20 in control logic.
The clock check and the arbiter check above read this run's extraction.
