===============================
Parnassus-MMU integration notes
===============================

Parnassus-MMU is delivered as one hard block, ``mmu``, on sky130hd. Its
planned outline is about 3,193 x 2,554 um, fixed when the RTL is frozen. It sits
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

``clk`` enters on the north edge at the die centre. The block's
insertion delay from that pin to its registers is at most 4.0 ns, and the
measured figure is in the hand-off timing model. The SoC must balance its own
tree to that figure, because the port budgets count from the mean clock
arrival at the block's registers, and the fabric and CPU cluster beside the
block are balanced to it.

Resets
======

``rst_n`` and ``reg_rst_n`` are active low and may be asserted at any time.
The block synchronizes their release itself.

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
     - Vertical, 180 um pitch for each net, inside the block only

The block is fed at both ends of every met5 strap, on the west and east
edges. The block's static IR budget is 3% on each rail, counted from those
strap ends. The SoC's own drop up to the block's edge is not part of it and
must be budgeted at the SoC level, since the two drops add.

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
