Clock tree from the die centre
==============================

The clock enters at the middle of the north edge. ``flow/cts.tcl`` puts a
root buffer (``clkbuf_16``) at the die centre, which after run 8 falls into
the open centre of row 2, and builds the tree below it, with the gated
branches behind the ``sdlclkp_4`` clock gates balanced against the rest.
The wire from the pin down to the root is buffered as the trunk. The tree
has 29,689 clock pins: 29,665 register pins and the 24 macro pins. After
the tree the constraints are read again with ``::clock_tree_built`` set,
setup is repaired at the slow corner and hold at the fast one with a margin
of 0.15 ns, and the ``scan_en`` buffer tree is kept out of the repair.

``make clock-check`` measures every register and macro clock pin of ``clk``
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with placement parasitics
and the constraints' derates, and fails when the latest arrival (insertion
delay) passes 4.0 ns or the spread between the latest and the earliest
(skew) passes 0.6 ns. ``make test-clock-check`` gives it limits of 0.5 and
0.02 ns on the command line and passes only if the check then fails.

Run 13 builds the tree with at most 800 um between tree cells
(``clock_buffer_distance``). Clock wires run on met3 and met4, where a
``clkbuf_16`` drives that far with little loss, and the stock spacing had
put more buffers in series on the way to the far corners.

::

    [INFO CTS-0901]  Latency 5369.6 - 6608.2 ps, skew 1238.6 ps, largest slew at a register 296.2 ps
    [WARNING CTS-0927] clk reaches a clock gate or divider 2809.7 ps before its last register.
    clock_check: ss_100C_1v60: insertion 7.967 ns, limit 4.000 ns: FAIL
    clock_check: ss_100C_1v60: skew 1.796 ns, limit 0.600 ns: FAIL

=====================  ===============  ===============  ===============
Corner                 Earliest (ns)    Latest (ns)      Skew (ns)
=====================  ===============  ===============  ===============
ss_100C_1v60           6.172            7.967            1.796
tt_025C_1v80           3.517            4.572            1.056
ff_n40C_1v95           2.417            3.151            0.735
=====================  ===============  ===============  ===============

================================  ==================  ==================
Tree figure (tree builder, ss)    Stock spacing       800 um spacing
================================  ==================  ==================
Latency                           6.01 to 7.92 ns     5.37 to 6.61 ns
Skew                              1.91 ns             1.24 ns
Clock buffers                     3,414               3,386
Levels                            20                  21
================================  ==================  ==================

Both trees were built on the placement of run 11 and run 13, which share a
netlist. The target fails at the slow and typical corners, and the skew
fails at all three.

What fails
----------

The latest pins are micro-TLB entries in the east port band, behind their
clock gates. The earliest are the macro capture registers of
``u_lookup_core.u_ram`` near the centre. The tree builder bounds skew only
between registers that share a path (``-max_skew``), so the gated branches,
which reach their gate up to 2.8 ns before their registers, are not
balanced against the free registers around the centre. Evening the built
tree out afterwards (``repair_clock_tree -no_timing``) took the skew from
1.82 to 1.67 ns only, and was not kept.

The depth is the larger fault: at the slow corner each stage costs 0.25 to
0.45 ns, the pin is 1.3 mm from the root and the far corners 2.9 mm from it,
and each micro-TLB branch adds its gate and two buffers. The large skew also
drives the hold repair, which added 6,468 buffers after the tree. The
figures rest on estimated parasitics and on the typical-only SRAM views, so
they are estimates.
