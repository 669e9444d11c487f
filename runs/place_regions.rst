Placement regions held only registers
=====================================

In run 2 and run 3 the worst paths ran through single gates that drove
hundreds of microns of wire, with slews of up to 11.7 ns::

    2    0.222   11.688    9.132   13.348 ^ _091239_/Y (sky130_fd_sc_hd__o21ai_0)
    1    0.218    3.274    7.194   20.542 v _091240_/Y (sky130_fd_sc_hd__inv_1)

The inverter after that gate stood 700 um away from its driver and its load.
Two faults worked together.

- The flat netlist named only registers by their module, so the port and
  spine regions, which select cells by instance name, held the registers
  and none of the logic between them. Synthesis now keeps each module as a
  group of cells and writes the module path into every cell's name.
- Repair buffers join no group. The legalizer treats every region as a
  fence, so a buffer that ``repair_design`` put next to its load inside a
  region was moved out, up to 862 um. Before legalization, the flow now adds
  every ungrouped cell that stands in a region to that region's group
  (``join_regions`` in ``flow/place.tcl``); 6,194 cells joined in run 4.

=========================  ===========  ===========
Figure                     Run 3        Run 4
=========================  ===========  ===========
WNS, ss (ns)               -15.863      -6.416
TNS, ss (ns)               -20,293      -15,648
Worst hold, ff (ns)        +0.114       +0.105
Slew and load misses       11,111       922
Largest legalizer move     862 um       360 um
Placed cells               not counted  109,178
=========================  ===========  ===========

Run 4 is the committed flow. Its placed utilization is 55.5% (54.0% on the
scan netlist at the floorplan), on a die of 3,195.62 x 2,556.80 um
(1.2499:1). The 29,571 scan flops form 48 chains of at most 629 flops, and
``scan_en`` is buffered as a tree of 1,924 buffers in ten levels.

What is still failing
---------------------

The worst setup paths run from the pipe A request register and the fill
bypass registers through the compare logic to the wait sets and lane
registers (``u_lookup_core.u_pipe_a.request_4[8]`` to
``u_lookup_core.walk_start[1]`` at -6.416 ns). The arbiter's one-cycle loop
(from and to registers of ``u_lookup_core.u_arbiter``) closes at -3.43 ns,
against the +2.5 ns that the reclaim ECO needs. Both are deep logic rather
than wire, and are for the RTL to shorten. The remaining 922 slew misses lie
on nets out of the macro capture registers and the sequencer.

Global routing of run 4 is congested: 18% of the die asks for more tracks
than detailed routing can fill, up to 22 times the capacity at
(1255.8, 910.8) um, the foot of the middle TLB macro of row 2 over the
spine. Setup on global-route parasitics reads -12.268 ns. Clock tree,
timing repair and detailed routing were not run.
