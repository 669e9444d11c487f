Synthesis builds for speed while the clock is out of reach
===========================================================

The first synthesis estimated the clock as missed by 2.01 ns on the
arbiter's one-cycle loop (``u_lookup_core.u_fill.prepared_partition`` to
``u_lookup_core.u_arbiter.remaining``). With the clock out of reach, the
synthesis tool aims only at what it can reach and lets every other path
slip by as much as the worst one. The netlist therefore had slow logic far
from the loop too, which placement then had to repair.

Until the lookup core is restructured for that loop, synthesis runs at high
effort with the speed goal (``tools/synth.tcl``). The speed goal keeps
pressing on every path even though one is out of reach, and high effort
builds at medium effort as well and keeps the better of the two. Run 6 is
the first layout of that netlist, on the committed floorplan.

::

    the build of effort 3 goal speed stands; effort 2 goal speed rates 1.1% worse,
        effort 2 goal balanced rates 5.0% worse
    94104 cells, 29571 of them registers, area 4155766.3; the clock of 9.61 ns is missed by 1.77 ns

=================================  ==============  ==============
Figure (16 micro-TLB entries)      Before (run 4)  After (run 6)
=================================  ==============  ==============
Synthesized cells                  94,802          94,104
Estimated miss of the clock        2.01 ns         1.77 ns
Synthesis run time                 21 s (cpu)      51 s (wall)
=================================  ==============  ==============

Once the restructured loop is in reach, the speed goal would spend area
beyond the clock (see the trial below), so the goal then goes back to the
default, balanced, at high effort.

Size trial
----------

The sizing parameter was set on the top only (``make size-trial``, which
synthesizes ``MICRO_TLB_ENTRIES`` at 8, 10, 12 and 16 into
``build/flow/trial/``). All four builds used the same RTL, that of run 6.

=======  ===========  ==========  ==================================================
Entries  Cells        Registers   Estimate of the clock
=======  ===========  ==========  ==================================================
8        84,629       21,619      met, period 6.89 ns; the speed goal went past it
10       79,804       23,619      missed by 1.15 ns; the balanced build stood
12       89,727       25,781      missed by 1.09 ns
16       94,104       29,571      missed by 1.77 ns
=======  ===========  ==========  ==================================================

The counts do not grow with the entries, because the builds differ. At 8
entries the clock came in reach, so the speed goal went on to 6.89 ns and
spent about 6% more cells than at 10 entries. The register counts grow by
the expected 62 flops for each entry in each of the 16 ports.

On the full design the flow places 1.16 cells for each synthesized cell
(110,309 for 94,741 in run 13), and the clock tree, timing repair and hold
buffers bring that to 1.33 (125,770). At either ratio 10 entries come
nearest 90,000 placed cells (about 92,900 at placement). The trial must be
repeated on the restructured lookup core before the RTL default changes,
since the loop decides which goal stands.
