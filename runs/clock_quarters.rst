Clock tree of quarters from the die centre
==========================================

The customer's fabric is balanced to a core clock insertion delay of at
most 4.0 ns and a skew of at most 0.6 ns, at every corner, over every
register and macro clock pin. ``make clock-check`` measures both at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 on the layout after the tree,
with placement parasitics and the derates. It also prints the range of
arrivals of three kinds of leaves: registers behind a clock gate (gated),
other registers (free) and the SRAM clock pins. Runs 21 to 28 share the
netlist of `place_reserve.rst <place_reserve.rst>`_, with 25,341 clock
pins, 194 clock gates and 10,800 gated registers.

Three ways of building the tree were tried.

Tree builder from a root at the centre (run 21)
-----------------------------------------------

The committed flow put a ``clkbuf_16`` at the die centre behind the clk
pin and let the tree builder balance everything below it. With about 200
gates in place of 2,338 it still built 13 to 16 levels, since it joins far
cells in twos to fours, and it put the clock gates 2.8 ns ahead of their
last registers::

    [INFO CTS-0901]  Latency 4882.8 - 6306.5 ps, skew 1423.6 ps, largest slew at a register 349.1 ps
    [WARNING CTS-0927] clk reaches a clock gate or divider 2812.4 ps before its last register.

Trunk of halves with the tree builder below (runs 22 and 23)
------------------------------------------------------------

Four levels of halving split the sinks into 16 taps of equal count, and
the tree builder built each tap's tree (``-clk_nets``), with the gated
nets listed too. Each tap tree was balanced on its own, from 2 to 4 levels
deep (0.8 to 2.1 ns), so the taps ended up to 1.3 ns apart, and the gated
trees were not balanced against them. The clock path showed two more
faults::

    0.989    0.750   10.365 ^ clk (in)
    0.806    1.037   11.401 ^ clock_root/X (sky130_fd_sc_hd__clkbuf_16)

The input port's own driver drove the 1,258 um to the centre, and the
root drove two far buffers (0.53 pF), each stage at the slow corner with a
slew near 1 ns. Run 23 added a buffer at the pin and gave the gates taps of
their own, one level above the register taps. The root was still the
slowest stage, and the tap trees still differed.

Own tree of quarters to the leaves (runs 24 to 28)
--------------------------------------------------

``flow/cts.tcl`` now builds the whole tree of clk itself
(``flow/tree.tcl``). A buffer at the pin drives the wire to the centre.
Each node of the tree cuts its sinks into four parts of equal count, and
the four buffers that drive the parts stand together where the node's net
arrives. Every buffer so drives one wire and four buffer inputs, and after
five levels each of the 1,024 leaves drives about 14 registers. A clock
gate and the buffer behind it take the place of the last two levels, so
the gates hang on the nets of the third level, and each gate's registers
are shared out by place to ``clkbuf_16`` buffers of at most 16. The tree
builder builds only reg_clk's small tree.

Run 24 cut the insertion delay at ss from 7.5 to 4.3 ns, and its gated
and free leaves end in the same range. Run 25 dropped the root buffer and
moved the gates to their branch points, which crowded up to 54 cells on
one spot, and the gates' delay rose to 0.97 ns. The gates stay where
placement put them. What spread the leaves was load: level-one wires of
1.1 to 2 mm (0.48 to 0.81 ns), and third-level nets that carry up to ten
gates. Runs 26 to 28 even the tree out with delay cells. Run 26 put a
``clkbuf_2`` in front of every early leaf for four rounds, 6,620 cells in
all, which legalizing then spread. Run 27 evened out the 64 branches of
the third level with ``clkdlybuf4s`` cells chosen by the gap, but the
insertion command placed them at the driver, 525 um from their load,
where a cell of drive 1 took 2.07 ns. Run 28 puts each delay cell on its
branch buffer, uses drive 2, and times each round after legalizing::

    cts: balance round 1: 64 branches end from 2.855 to 4.038 ns, 83 delay cells added
    cts: balance round 2: 64 branches end from 3.848 to 4.163 ns, 37 delay cells added
    cts: balance round 3: 64 branches end from 4.001 to 4.163 ns, 1 delay cells added

====  ===========================  ===========  ===========  ===========
Run   Tree                         ss (ns)      tt (ns)      ff (ns)
====  ===========================  ===========  ===========  ===========
21    tree builder from centre     7.53, 1.90   4.37, 1.11   3.04, 0.77
22    halves, tree builder below   9.02, 3.94   5.23, 2.25   not run
23    same, pin buffer, gate taps  8.01, 3.54   not run      not run
24    quarters                     4.31, 1.22   2.57, 0.75   1.83, 0.56
25    quarters, no root, gates     4.57, 1.70   2.66, 0.97   1.84, 0.66
      moved
26    quarters, leaf delay cells   7.35, 4.01   4.38, 2.45   3.18, 1.84
27    quarters, branch delay       6.53, 3.17   3.83, 1.86   2.63, 1.26
      cells away from the branch
28    quarters, branch delay       4.50, 1.08   2.64, 0.61   1.86, 0.44
      cells at the branch
32    same, half the step          5.72, 2.27   3.30, 1.30   2.29, 0.92
====  ===========================  ===========  ===========  ===========

Each cell gives the insertion delay and the skew. Run 28 is the committed
tree, and runs 31 and 33 rebuilt it with the same figures. It passes at
ff, and misses at tt by 14 ps of skew. Run 32 halved the balancing step
(0.06 ns) to close that gap, but the smallest delay cell (0.22 ns) then no
longer fitted the last gaps, the branches ended 0.19 ns apart instead of
0.16, and the layout after the tree held 121,941 cells against run 28's
115,487. The clock check then read a far slower tree than the balancing
had timed, which was not traced further, so the step went back to
0.12 ns.

What fails
----------

At ss the tree misses both targets: insertion 4.50 ns and skew 1.08 ns.
The branches end within 0.16 ns of each other, so the rest of the skew
lies inside the branches (the leaf wires and legalizing after the delay
cells). The insertion delay is set by seven stages from the pin, of which
the level-one wires take 0.8 ns and the pin buffer 0.5 ns, and the delay
cells bring the early branches up to the latest. Repeaters on the level-one
wires and delay cells on the leaves are the next steps. The figures rest
on placement parasitics and on typical-only SRAM views.
