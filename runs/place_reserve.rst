Placement with the arbiter reserve and the capture registers at the macros
===========================================================================

Runs 19 to 28 take the RTL with about 200 clock gates, registered result
lanes at every port and 10 micro-TLB entries through synthesis and
placement. The figures are at placement, at ss_100C_1v60, with scan flops,
clock gates, the 5% derates (10% on the SRAMs), 0.3 ns of setup uncertainty
and ideal clocks.

Synthesis
---------

Run 19 kept the speed goal of the earlier runs. The synthesis tool then
built for a period of its own far inside the clock::

    [FLOW-040] 96624 cells, 25401 of them registers, area 4108038.1; the period comes
        to 6.86 ns under a clock of 9.61 ns

The balanced goal stops at the clock and gives 88,515 cells, but it spends
the arbiter loop's slack on area like any other path's. The loop needs
2.5 ns in hand for the slot reclaim change, so ``flow/reserve.sdc`` adds a
setup margin of 2.5 ns to every path from a register of
``u_lookup_core.u_arbiter`` to another. Synthesis reads it after the
constraints, and so do placement, the clock tree stage and global route,
where timing is repaired. Sign-off reads only ``constraints/mmu.sdc``, and
placement takes the margin off again before it reports the design's
figures. The first part of ``build/flow/reports/3_place_arbiter.rpt`` shows
the margin binding::

    9.315   clock uncertainty
   -2.500   6.815   path margin
   -0.361   6.454   library setup time
            0.742   slack (MET)

Placement
---------

Placement now repairs setup on its own parasitics (``repair_timing``
after ``repair_design``) and then slew and load once more, since sizing and
legalizing left pins over their limits (318 in run 20, 185 in run 21).

The read data of every SRAM leaves after the falling clock edge, and a
dout pin may drive 27.6 fF. In the earlier runs the capture registers stood
wherever placement put them, up to 80 fF away on dout1, and the read path
failed by 2.0 ns. The floorplan now follows each dout net up to two gates
on to its first registers (the fault queues choose between a write and the
macro ahead of their head registers) and places those registers in the
rows in front of the pins, in pin order. They are held there (FIRM) through
global placement, so that the logic is placed around them, and freed before
repair, so that sizing can move them by a site or two.

::

    floorplan: 64 read capture registers at u_lookup_core.u_ram.g_way\[0\].g_half\[0\].u_sram.u_macro
    floorplan: 91 read capture registers at u_walk_unit.u_fault_queues.u_low.u_macro
    floorplan: 619 read capture registers placed at their macros

=================================  ===========  ===========  ===========  ===========
Figure                             Run 18       Run 20       Run 21       Run 28
=================================  ===========  ===========  ===========  ===========
Synthesized cells                  98,668       88,515       88,515       88,515
Placed cells                       113,238      109,273      109,333      109,446
Worst setup slack (ns)             -4.040       +0.811       +0.756       +0.685
TNS (ns)                           -1,251       0            0            0
Arbiter loop slack (ns)            -0.891       +3.219       +3.242       +3.337
Worst hold slack, ff (ns)          +0.132       +0.108       +0.110       +0.118
Pins over slew, load or fanout     not counted  318          185          240
Dout pins over their load limit    not counted  1            0            0
=================================  ===========  ===========  ===========  ===========

Run 18 is the last run on the earlier RTL, from the speed goal and without
setup repair at placement. Run 20 is the first placement with the reserve
and the capture registers, and run 21 adds the second pass of
``repair_design``. Run 28 is the committed flow, with the reset tree of
`reset_tree.rst <reset_tree.rst>`_. Both targets of the placement stage
are met: worst setup slack at least -0.48 ns and the arbiter loop at least
2.5 ns. The one dout pin over its limit in run 20 (dout1[19] of the east
macro of row 3, by less than 10 fF) is within it in runs 21 and 28.

The 20 worst setup paths of run 28, by slack in ns, as
``build/flow/reports/3_place_setup.rpt`` gives them in full::

    0.685  u_lookup_core.u_pipe_b.request_2[11]       u_lookup_core.u_store.read_b_valid[0]
    0.750  u_lookup_core.u_fill.prepared_data[5]      u_lookup_core.u_fill.set_valid[1]
    0.793  axi_arready                                u_walk_unit.g_walker[0].u_walker.state_q[0]
    0.794  u_lookup_core.u_fill.prepared_data[5]      u_lookup_core.u_fill.set_valid[2]
    0.826  axi_arready                                u_walk_unit.g_walker[1].u_walker.state_q[0]
    0.835  u_port_5.arrival[9]                        u_port_5.u_micro_tlb.target[8]
    0.858  axi_arready                                u_walk_unit.g_walker[3].u_walker.state_q[0]
    0.860  u_lookup_core.u_ram.data_b[12]             u_lookup_core.u_pipe_b.lane_valid
    0.871  axi_arready                                u_walk_unit.g_walker[1].u_walker.state_q[1]
    0.876  u_lookup_core.u_pipe_a.request_4[29]       u_lookup_core.u_pipe_a.lane_valid
    0.879  u_lookup_core.u_ram.data_b[12]             u_lookup_core.u_pipe_b.decide_sent
    0.881  u_lookup_core.u_pipe_a.request_2[12]       u_lookup_core.u_store.read_a_valid[0]
    0.887  u_port_5.arrival[9]                        u_port_5.u_micro_tlb.target[0]
    0.890  u_port_5.arrival[9]                        u_port_5.u_micro_tlb.target[4]
    0.891  u_lookup_core.u_fill.prepared              u_lookup_core.u_pipe_b.valid_2
    0.893  u_walk_unit.g_walker[3].u_walker.state_q[2]  u_lookup_core.u_pipe_a.request_2[10]
    0.894  u_lookup_core.u_fill.prepared              u_lookup_core.u_pipe_b.request_2[5]
    0.895  u_lookup_core.u_fill.prepared_data[7]      u_lookup_core.u_fill.set_valid[0]
    0.900  u_walk_unit.g_walker[3].u_walker.state_q[2]  u_lookup_core.u_pipe_b.request_2[2]
    0.906  axi_arready                                u_walk_unit.g_walker[0].u_walker.state_q[1]

What was left unchecked
-----------------------

The placed cell count is 24% above the synthesized one, mostly the
15,209 buffers that ``repair_design`` puts on long and wide nets. The
figures are on placement parasitics, and the SRAM timing rests on the
typical-only views, so they are estimates. The dout loads were not
measured after routing.
