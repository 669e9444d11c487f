Reset tree
==========

The synchronized core reset (``u_core_reset_sync.released``, behind the
test-mode bypass multiplexer) reaches 4,167 asynchronous reset and set
pins over the whole die. Left to ``repair_design``, it became a chain: the
worst recovery path passed 28 buffers in series and arrived 8.84 ns after
the clock edge, against 9.32 ns, on ideal clocks at placement (run 21).
The earlier runs saw recovery misses on it once the clock tree spread the
registers' clock arrivals.

``flow/place.tcl`` now finds the net that drives the most reset and set
pins, right after global placement, and builds a tree of quarters on it
with the procedures of the clock tree (``flow/tree.tcl``): a root buffer at
the middle of its loads and four levels of ``buf_12``, 341 buffers in all,
with about 16 pins on each leaf. In run 26 the tree was still cut up,
because repair prices long signal wires as met1 and inserted buffers
every 250 um on its branches (the worst path again passed 27 cells). From
run 28 the tree's cells and nets are kept out of repair
(``set_dont_touch``).

::

    1    0.333    0.848    0.785    1.576 ^ _2470_/X (sky130_fd_sc_hd__mux2_8)
    4    0.223    0.402    1.012    2.588 ^ reset_root/X (sky130_fd_sc_hd__buf_12)
    4    0.229    0.402    0.554    3.142 ^ reset_tree_1/X (sky130_fd_sc_hd__buf_12)
    4    0.308    0.523    0.711    3.853 ^ reset_tree_1_1/X (sky130_fd_sc_hd__buf_12)
    4    0.117    0.224    0.759    4.612 ^ reset_tree_1_1_3/X (sky130_fd_sc_hd__buf_12)
   16    0.232    0.412    0.551    5.164 ^ reset_tree_1_1_3_2/X (sky130_fd_sc_hd__buf_12)

=================================  ===========  ===========  ===========
Figure at placement, ss            Run 21       Run 26       Run 28
=================================  ===========  ===========  ===========
Cells from the reset to a pin      29           28           6
Latest reset arrival (ns)          8.84         9.14         5.20
Worst recovery slack (ns)          +0.777       +0.468       +4.1
=================================  ===========  ===========  ===========

The wire from the multiplexer to the root carries 0.33 pF and reaches the
root with a slew of 0.99 ns on the placement's met1 estimate, over the
0.75 ns limit. Global routing puts that wire on the upper layers, and the
check after global route judges it. Recovery and removal with the
propagated clock were checked at global route only.
