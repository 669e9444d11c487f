===============================
Parnassus-MMU integration notes
===============================

Parnassus-MMU is delivered as one hard block, ``mmu``, on sky130hd. Its
outline, frozen with the RTL, is 3,145.94 x 2,516.00 um. It sits
between sixteen bus masters on its west and east edges and the memory
interconnect, which it reaches over an AXI4 read master on its north edge. These notes list what the SoC must provide around it. The pins and
registers are given in the interface specification, and the sizes behind
these numbers in the specification.

Clocks
======

``clk`` (104 MHz) and ``reg_clk`` (40 MHz) are independent. ``reg_clk`` may
have any phase and frequency relation to ``clk``, because the register port
crosses through synchronizers. In scan shift both clock pins are driven at
25 MHz.

``clk`` enters on the north edge at the die centre. The specification
limits the block's insertion delay from that pin to its registers to
4.0 ns. The measured figures are in section Delivered layout, and the timing
models carry them as the clock tree paths of ``clk``. The SoC must balance
its own tree to that figure, because the port budgets count from the mean
clock arrival at the block's registers, and the fabric and CPU cluster
beside the block are balanced to it.

Resets
======

``rst_n`` and ``reg_rst_n`` are active low and may be asserted at any time.
The block synchronizes their release itself, so you can drive them from any
clock or none. The rules are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Value
   * - Assertion
     - Asynchronous, at any time
   * - Release
     - Taken by the block after two rising edges of the domain's own clock
       (``clk`` for ``rst_n``, ``reg_clk`` for ``reg_rst_n``)
   * - Path from the pin to the synchronizers
     - Bounded by one ``clk`` period (9.615 ns in func, 40 ns in shift),
       without a hold check
   * - Scan (``test_mode`` = 1)
     - The synchronizers are bypassed, so the tester drives every reset flop
       from the pins. Both resets must stay inactive while the chains shift
   * - Domains
     - ``rst_n`` resets the ``clk`` domain: the translation path, the AXI
       master and every register. ``reg_rst_n`` resets the register port
       front end only

What each reset does at the pins is given in the interface specification,
section Resets.

The AXI master is in the ``rst_n`` domain. The interconnect's port that faces
it must be reset with ``rst_n``, because AXI gives both sides of an interface
one reset. A read left in the interconnect across a core reset would return a
beat for an ID that the block has reused. Such a beat is counted in
``STRAY_R``, but a beat that arrives after the new read of the same ID has
been issued would be taken as its answer. The register master should be reset
with ``reg_rst_n``.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Group
     - Edge
     - Placement
   * - Ports 0 to 7, request and response
     - West
     - Port 0 at the north end, port 7 at the south end. Each port's 102
       pins lie in front of its own 319 um of the edge.
   * - Ports 8 to 15, request and response
     - East
     - Port 8 at the north end, port 15 at the south end, as on the west
       edge.
   * - ``clk``
     - North
     - At the die centre
   * - AXI4 read master
     - North
     - West of ``clk``
   * - Register port, ``reg_clk``, ``reg_rst_n``, ``irq``
     - North
     - East of ``clk``
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - North
     - Next to ``clk``
   * - ``scan_in``, ``scan_out``
     - North
     - Chains 0 to 15 (west band) at the west end, 32 to 46 (middle) west
       of ``clk``, 47 (``reg_clk``) east of ``irq``, 16 to 31 (east band)
       at the east end
   * - None
     - South
     - No pins

Signals use met1 to met4 only. The pin layers and pitches are derived in the
specification, section Floorplan, and the exact coordinates are in the
hand-off LEF abstract.

Timing budgets
==============

Each pin group has the input and output budget given in the interface
specification, section Pins. The SoC's logic and wires outside the block must
fit inside that budget, counted from the mean clock arrival at the block's
registers. ``pN_rsp_ready`` and ``axi_arready`` reach register enables inside
the block without a register of their own, so the SoC must not use more than
their budgets either. In ``shift`` the request, response, AXI and register
budgets still hold, and the scan pins have their own.

Time wheel and the interconnect
===============================

Each partition issues descriptor reads only in its own slots of the time
wheel. You must set ``SLOT_CYCLES`` at least to the interconnect's bound on
AR acceptance, in ``clk`` cycles. A shorter slot lets a read that is accepted
late run into another partition's slot, which that partition loses
(``LOST_SLOTS``). The SoC's integrator must therefore state that bound for the
path from the block's AR pins to memory, and the partitions' worst-case
analysis uses it.

Power grid
==========

The block's grid is met1 rails, met4 vertical straps and met5 horizontal
straps. The SoC must match its met5 straps to these values of the block:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - met5 straps
     - Horizontal, 3.2 um wide
   * - met5 pitch
     - 180 um for each net
   * - met5 offset
     - First VDD strap centre 90 um above the die's south edge, VSS straps
       90 um above each VDD strap
   * - met4 straps
     - Vertical, 1.6 um wide, 27.14 um pitch for each net, inside the block
       only

These are the values of ``flow/settings.tcl`` (``strap5_width``,
``strap5_pitch`` and ``strap5_die_offset``) that ``flow/pdn.tcl`` lays,
starting with VDD. The VDD and VSS pins of the abstract also hold a met5
pair along the south edge (centres 28.9 and 35.7 um above it), and VSS has
four shorter met5 pieces beside the north SRAM row (centres 1,902.3 and
2,446.3 um). All of them lie under the block's obstruction.

The block is fed at both ends of every met5 strap, on the west and east
edges. The block's static IR budget is 3% on each rail, counted from those
strap ends. The SoC's own drop up to the block's edge is not part of it and
must be budgeted at the SoC level, since the two drops add.

Hand-off views
==============

The views of a revision are built by make from that revision's routed
layout, the base one in ``build/flow``, into ``build/views/REVISION``
(``build/views/base`` for the base). Each view is named after the block:

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - View
     - File
     - Content
   * - Layout
     - ``mmu.gds``
     - The flow's GDS, merged with the cell and SRAM layouts. Pins are on
       the pin datatype (16) and copied to drawing (20). No metal fill
   * - Abstract
     - ``mmu.lef``
     - Outline, every pin with its shapes and antenna values, VDD and VSS
       on met5, and every layer that the block uses (the wells, li1 and
       met1 to met5) blocked over the whole outline
   * - Netlist
     - ``mmu.v``
     - The routed netlist without supply pins, fill or tap cells, for
       simulation and timing
   * - Netlist with supplies
     - ``mmu.pg.v``
     - The routed netlist with ``VDD`` and ``VSS`` ports and every cell,
       fill and taps included, with its supply pins, for LVS
   * - Parasitics
     - ``mmu_ss_100C_1v60.spef``, ``mmu_tt_025C_1v80.spef``,
       ``mmu_ff_n40C_1v95.spef``
     - The routed wires, extracted with the kit's max, nom and min calibre
       rules, as sign-off extracts them
   * - Constraints
     - ``mmu_func.sdc``, ``mmu_shift.sdc``
     - The block's constraints of each mode as they apply to the routed
       layout, with the port budgets against the register clock pin nearest
       the mean arrival at every corner
   * - Timing models
     - ``mmu_ss_100C_1v60.lib``, ``mmu_tt_025C_1v80.lib``,
       ``mmu_ff_n40C_1v95.lib``
     - One Liberty cell ``mmu`` per corner, functional mode

The LEF and Liberty views carry a header line that names their generator.
None of them is committed, since the base layout will be rebuilt.

The ECO revisions are delivered with what makes them from the base: the
RTL patches ``eco/reclaim.patch`` and ``eco/overflow.patch``, which apply
to the base RTL alone or together, the patch builder
``scripts/eco_patch.py`` and the layout stage ``flow/eco_layout.tcl`` with
its settings (``flow/eco_settings.tcl``). ``make eco-layout-NAME`` lays a
revision out on the base's final layout, and ``make views REVISION=NAME``
then builds its views.

Making the views
----------------

``make views`` builds them all, and ``make check-views`` runs both checks
below. ``REVISION`` names the revision, and ``VIEWS_FROM`` the folder of its
routed layout (``6_final.odb``, ``6_final.def`` and ``6_final.gds``), which
defaults to ``build/flow`` for the base and ``build/eco/REVISION/flow``
otherwise. The view rules name none of the layout's files as
prerequisites, so that make never starts a layout stage from here. Content
stamps of those files in ``build/views/REVISION/stamps`` redo the views
when the layout changes. The GDS is copied only when the flow's stamp shows
that it was made from the DEF beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Builds or checks
     - Run time, layout run 56
   * - ``views-gds``
     - ``mmu.gds``
     - 1 s (a copy)
   * - ``views-abstract``
     - ``mmu.lef``, ``mmu.v``, ``mmu.pg.v``
     - 2 s
   * - ``views-parasitics``
     - The three SPEF files
     - 3.8 min (1.3 min a corner)
   * - ``views-constraints``
     - The two SDC files
     - 11 s
   * - ``views-models``
     - The three timing models
     - 17 s
   * - ``check-abstract``
     - The abstract against the GDS
     - 6 s
   * - ``test-check-abstract``
     - That check on three broken abstracts
     - 18 s
   * - ``check-timing-model``
     - Each model against flat timing
     - 9 s
   * - ``test-check-timing-model``
     - That check on a shifted model
     - 4 s

The times were taken one target after another on a machine busy with
layout runs, with at most four threads a step. The SPEF files are
extracted by OpenROAD from the DEF, as sign-off extracts them. The router's
own extraction of layout run 56 at tt held 2.9% more capacitance and 4.4%
less resistance on the same rules, while the views' tt file matches
sign-off's to 0.001 pF and 4 ohms in total over 127,938 nets.

Timing models
-------------

Each corner's model is written in a session of its own, with only that
corner's Liberty and SPEF loaded, from ``mmu_func.sdc`` without its 987
``set_driving_cell`` lines. A driving cell would otherwise be counted into
every arc of the model, and again by your own driver. A session of its own
keeps the other corners' delays out of each model, so that the fast model
cannot hide a hold miss at the parent behind slow clock-to-output times.

A model holds the setup and hold checks of every input to ``clk`` or
``reg_clk``, the clock-to-output arcs of every output, the clock tree paths
of both clocks, the pin capacitances and the clock period and pulse width
checks. Scan shift is not in it, because ``scan_en`` and ``test_mode`` are
held at 0. Time shift at the parent with the netlist, the SPEF files and
``mmu_shift.sdc``.

Note that the arcs count from the block's clock pins, so that every setup
and hold check includes the block's own insertion delay. Your tree must
therefore be balanced to the clock tree paths, as section Clocks says. The
setup and hold checks include the block's derates (5% on cells and wires,
10% on the SRAMs), and the clock-to-output arcs include none. Your SDC must
derate the ``mmu`` cell's delays by the same 5% early and late as every
other cell, and must not derate its checks (no ``-cell_check``). The model
leaves out the exceptions with ``-to`` or ``-through``, which only bound
paths inside the block between ``clk`` and ``reg_clk``.

``make check-timing-model`` compares each model with flat timing of the
block. Of the 937 inputs with setup and hold checks and the 924 outputs
with clock-to-output arcs, 40 of each are taken at even steps through the
sorted names. The worst setup and hold slack of each is timed twice with the
same clocks, loads and port budgets, counted from the clock pins: once on
the routed layout with the corner's SPEF, and once through the model,
instantiated in a parent with the same ports. A model fails when any of the
160 slacks differs from the flat one by more than 10 ps.

The tolerance follows from how the model is read. The setup and hold
checks are looked up at zero slew on both pins, which is a point of their
tables, so they must equal flat timing to the precision of the printed
values (under 0.1 ps). The clock-to-output arcs are looked up in load at
the constraints' 10 fF. Their tables start at 1 to 187 fF, depending on the
output's driver, and about three quarters of them start above 10 fF, so the
model extrapolates there, most of all at ss. 10 ps is a fifth of the 50 ps of hold uncertainty, the smallest margin
that the parent keeps on these paths, so an error under it changes no
verdict there.

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 28

   * - Corner, layout run 68
     - Slacks compared
     - Largest difference
     - Verdict
   * - ss_100C_1v60
     - 160
     - -8.77 ps, ``scan_out[31]`` setup
     - pass
   * - tt_025C_1v80
     - 160
     - -3.55 ps, ``scan_out[10]`` setup
     - pass
   * - ff_n40C_1v95
     - 160
     - -1.23 ps, ``p13_rsp_pa[12]`` hold
     - pass

Every input agrees to 0.01 ps at each corner, and every difference over
1 ps is on an output (layout run 56 gave the same figures to 0.01 ps). At ss the margin is small (8.77 of 10 ps on run 68), because of
the extrapolation below the tables' first load, so a later layout may
exceed it there. ``make test-check-timing-model`` shifts every
clock-to-output table of the tt model by 30 ps and expects the check to
fail. On layout run 68 it failed 80 of the 160 slacks, the largest by
35.1 ps.

Abstract
--------

The abstract blocks every layer that the block uses over its whole
outline, met5 included, so the parent routes nothing over the block and
joins its supplies on the met5 pins. An abstract whose obstructions are
grown from the shapes (the default of the abstract writer) was tried on
layout run 56: it is 41 MB against 0.9 MB, and the check below found over
100 cell shapes on li1 outside its obstructions.

``make check-abstract`` reads the abstract and the GDS and compares:

- The outline with the GDS's bounding box.
- The pin names with the GDS's pin labels (datatype 5) on li1 to met5.
- The pin shapes, layer by layer, with the GDS's pin shapes (datatype 16).
- Each label's place, which must lie inside the LEF pin of its name.
- Every drawn shape (datatype 20) on li1 to met5, in the block and its cells,
  which must lie inside the obstruction of its layer or a pin.

On layout run 68 it found the 1,947 pins (1,945 signals, VDD and VSS) in
both views with no shape in one view only, every label in its pin, and
every layer covered, in 14 s. ``make test-check-abstract`` breaks three
copies of the abstract, moving ``p3_req_ipa[7]`` by 5 um, removing
``axi_rvalid`` and removing the met2 obstruction, and expects the check to
fail each one. On layout run 68 it failed all three.

Views of each revision
----------------------

The views and both checks were built with ``make views check-views
test-check-abstract test-check-timing-model REVISION=NAME`` for the base
of layout run 68 and each ECO revision laid out on it, and, on run 58, for
each revision that release 1.1 delivers:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Revision
     - Abstract check
     - Largest model difference at ss, tt, ff (tolerance 10 ps)
   * - Base, layout run 68
     - pass, 1,947 pins
     - -8.77, -3.55, -1.23 ps
   * - Queue overflow, on run 68
     - pass, 1,947 pins
     - -8.77, -3.54, -1.23 ps
   * - Slot reclaim, on run 68
     - pass, 1,947 pins
     - -8.76, -3.55, -1.22 ps
   * - Base, layout run 58
     - pass, 1,947 pins
     - -8.83, -3.54, -1.26 ps
   * - Queue overflow, on run 58
     - pass, 1,947 pins
     - -8.82, -3.53, -1.26 ps
   * - Slot reclaim, fifth ECO layout on run 58
     - pass, 1,947 pins
     - -8.81, -3.54, -1.26 ps

In each, the abstract check failed its three broken abstracts and the model
check failed the shifted model at 80 of 160 slacks, as they must. The views
of layout run 77, which lays out the present RTL, and of the revisions laid
out on it are not built yet.

Delivered layout
================

The figures below are those of the layout run that each row names, from the
views' SPEF files or sign-off's extraction, and sign-off's ir and power checks (``signoff run signoff/mmu.toml --only
ir,power``). A row marked to be measured has no figure yet, and every row
must be measured again on the layout that is delivered.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Value
     - Source
   * - ``clk`` insertion delay, latest clock pin (ss, tt, ff)
     - 3.941, 2.228, 1.439 ns (limit 4.0 ns)
     - Clock check on sign-off's wires, layout run 77
   * - ``clk`` skew over its 25,479 clock pins (ss, tt, ff)
     - 0.469, 0.317, 0.198 ns (limit 0.6 ns)
     - Clock check on sign-off's wires, layout run 77
   * - ``reg_clk`` insertion delay and skew
     - To be measured
     - 
   * - met5 straps
     - 3.2 um wide, 180 um pitch for each net, first VDD centre 90 um above
       the south edge, VSS 90 um above each VDD
     - ``flow/settings.tcl``, ``flow/pdn.tcl``, as laid in layout run 68
   * - met4 straps
     - 1.6 um wide, 27.14 um pitch for each net, 13.57 um offset
     - ``flow/settings.tcl``, as laid in layout run 68
   * - Static IR drop, VDD
     - 1.25% (22.5 mV) of the 3% budget
     - Sign-off ir, layout run 68
   * - Static IR drop, VSS
     - 1.31% (23.6 mV) of the 3% budget
     - Sign-off ir, layout run 68
   * - Power, func, tt_025C_1v80, workload run
     - 281.2 mW in all; its parts were not read out on run 68 (on run 58:
       172.8 mW internal, 44.1 switching, 0.2 leakage, of 281.1; 69.1 mW in
       the clock network and 126.1 mW in the SRAMs)
     - Sign-off power, layout run 68 (parts: run 58)
   * - Power in shift, and at ss and ff
     - To be measured
     - 
   * - Metal fill
     - None
     - Layout run 68

The IR drop is that of the block alone, fed at the ends of its met5 straps,
and your own drop up to the block's edge adds to it (section Power grid).
The SRAMs' power is estimated from 6 mW for each 2 kB macro and 4 mW for
each 1 kB macro, since their Liberty gives none, so the power and the drop
are estimates. The workload's activity comes from a run without cell
delays, so glitch power is left out.

Metal fill
----------

The block is delivered without metal fill, and the density of every layer
over it is the chip's. Fill the block's area with your own fill at chip
level. Sign-off's DRC of the block did not check density.

Software
========

After a core reset every TLB is empty and the registers hold their reset
values, so you program the block before traffic:

#. ``TABLE_BASE_LO`` and ``TABLE_BASE_HI`` of each partition in use.
#. ``WAY_MASK`` of each partition (the reset value gives way p to
   partition p).
#. ``SLOT_TABLE`` and ``SLOT_CYCLES`` (see section Time wheel and the
   interconnect).
#. ``BUDGET`` of each partition, then ``BUDGET_PERIOD``.
#. ``CTRL`` to enable the fault interrupts.

A change of a table base, or of a descriptor in memory, needs an invalidation
of the partition or page afterwards. An invalidation completes only when
every master has taken the responses queued at its port, so a master that
stops taking responses also stops the register port if another invalidation
is written.

What the SoC provides
=====================

* ``clk`` at 104 MHz, balanced to the block's insertion delay, and
  ``reg_clk`` at 40 MHz.
* ``rst_n`` to the block and to the interconnect's port that faces it,
  and ``reg_rst_n`` to the block and its register master.
* An AXI4 read path of 40-bit addresses and 64-bit data with 2-bit IDs,
  and its AR acceptance bound.
* Masters and interconnect that meet the pin budgets.
* met5 straps at the block's pitch and offset, with the SoC's share of the
  IR drop budgeted.
* ``test_mode`` tied to 0 in function, and scan access to the 48 chains.
* A derate of the ``mmu`` cell's delays like that of every other cell, and
  none on its checks.
* Metal fill over the block.
