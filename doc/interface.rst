=======================
Parnassus-MMU interface
=======================

The block ``mmu`` has sixteen translation ports, each a request channel and a
response channel with valid/ready handshakes, an AXI4 read master for
descriptor reads, a request/acknowledge register port on its own clock, four
fault interrupts, and the clock, reset and test pins. This document gives
every pin and register, and the outcome wherever two requests meet on one
address or resource. How the block works inside is in the specification.

Conventions
===========

All pins except the register port are synchronous to ``clk``. A transfer on a
valid/ready pair happens at every ``clk`` edge at which both are high. The
sender must hold valid and its payload stable until the transfer, and must not
make valid depend on ready. Every output, and every data and valid input of the
request, response and AXI groups, is registered next to its pins.
``pN_rsp_ready`` and ``axi_arready`` drive the enables of their output
registers directly.

The budget of a pin is the external input or output delay that the block
allows, counted from the mean clock arrival at the block's registers. Numbers
of cycles are counted in ``clk`` edges unless the text says ``reg_clk``.

Pins
====

Request port N (N = 0 to 15)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 9 10 40

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Meaning
   * - ``pN_req_valid``
     - in
     - 1
     - clk
     - 4.3
     - Request valid
   * - ``pN_req_ready``
     - out
     - 1
     - clk
     - 4.3
     - Port can take a request
   * - ``pN_req_ipa``
     - in
     - 40
     - clk
     - 4.3
     - IPA to translate
   * - ``pN_req_partition``
     - in
     - 2
     - clk
     - 4.3
     - Partition of the request
   * - ``pN_req_stream``
     - in
     - 6
     - clk
     - 4.3
     - Stream ID, kept in fault records
   * - ``pN_req_write``
     - in
     - 1
     - clk
     - 4.3
     - 1 for a write (needs W), 0 for a read (needs R)

Response port N (N = 0 to 15)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 9 10 40

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Meaning
   * - ``pN_rsp_valid``
     - out
     - 1
     - clk
     - 4.3
     - Response valid
   * - ``pN_rsp_ready``
     - in
     - 1
     - clk
     - 4.3
     - Master takes the response. Drives the output registers' enable.
   * - ``pN_rsp_pa``
     - out
     - 40
     - clk
     - 4.3
     - PA, 0 on a fault
   * - ``pN_rsp_perm``
     - out
     - 3
     - clk
     - 4.3
     - Bit 0 read, bit 1 write, bit 2 execute. 0 on a fault.
   * - ``pN_rsp_fault``
     - out
     - 1
     - clk
     - 4.3
     - 1 for a fault
   * - ``pN_rsp_fault_kind``
     - out
     - 3
     - clk
     - 4.3
     - 1 translation, 2 permission, 3 external abort. 0 without a fault.
   * - ``pN_rsp_fault_level``
     - out
     - 2
     - clk
     - 4.3
     - Level 1 to 3 at which the walk stopped. 0 without a fault.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 9 10 40

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Meaning
   * - ``axi_arvalid``
     - out
     - 1
     - clk
     - 5.0
     - AR valid
   * - ``axi_arready``
     - in
     - 1
     - clk
     - 5.0
     - AR ready. Drives the AR register's enable.
   * - ``axi_araddr``
     - out
     - 40
     - clk
     - 5.0
     - Descriptor address, 8-byte aligned
   * - ``axi_arid``
     - out
     - 2
     - clk
     - 5.0
     - Partition of the walker
   * - ``axi_arlen``
     - out
     - 8
     - clk
     - 5.0
     - Always 0 (one beat)
   * - ``axi_arsize``
     - out
     - 3
     - clk
     - 5.0
     - Always 3 (8 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - clk
     - 5.0
     - Always 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - clk
     - 5.0
     - R valid
   * - ``axi_rready``
     - out
     - 1
     - clk
     - 5.0
     - 1 whenever the ``clk`` domain is out of reset
   * - ``axi_rdata``
     - in
     - 64
     - clk
     - 5.0
     - Descriptor
   * - ``axi_rid``
     - in
     - 2
     - clk
     - 5.0
     - ID of the read
   * - ``axi_rresp``
     - in
     - 2
     - clk
     - 5.0
     - Any value other than 0 is an external abort
   * - ``axi_rlast``
     - in
     - 1
     - clk
     - 5.0
     - Not used. Every beat ends the read of its ID.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 9 10 40

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - 12
     - Access request (level)
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 12
     - Access done (level)
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 12
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - 12
     - Byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 12
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 12
     - Read data, valid while ``reg_ack`` is high

Interrupts, clocks, resets and test
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 9 10 40

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Meaning
   * - ``irq``
     - out
     - 4
     - clk
     - 4.8 (out)
     - Bit p is 1 while fault queue p is not empty and enabled
   * - ``clk``
     - in
     - 1
     - \-
     - \-
     - Core clock, 9.615 ns
   * - ``reg_clk``
     - in
     - 1
     - \-
     - \-
     - Register clock, 25 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - \-
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - \-
     - Register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - \-
     - 0 in function, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - clk
     - 10 (shift)
     - Scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 48
     - clk
     - 10 (shift)
     - Chain inputs
   * - ``scan_out``
     - out
     - 48
     - clk
     - 10 (shift)
     - Chain outputs

The budgets of the request, response, AXI and register groups apply in both
modes, and the scan budgets in ``shift`` only. Both clocks run at 40 ns in
``shift``.

Translation ports
=================

A port accepts a request when ``pN_req_valid`` and ``pN_req_ready`` are both
high. While its micro-TLB hits, a port accepts one request every cycle. The
latency of micro-TLB and main-TLB hits is given in the specification, section
Pipeline and latency. A port that
has a miss outstanding may hold ``pN_req_ready`` low until the miss is
answered, and how many requests it accepts in that time is not specified.

Every accepted request gets exactly one response, and a port's responses leave
in the order of its requests. The response holds its values while
``pN_rsp_valid`` is high and ``pN_rsp_ready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Pin
     - Translation
     - Fault
   * - ``pN_rsp_fault``
     - 0
     - 1
   * - ``pN_rsp_pa``
     - {PA[39:12], IPA[11:0]}
     - 0
   * - ``pN_rsp_perm``
     - {!XN, W, R} of the final descriptor
     - 0
   * - ``pN_rsp_fault_kind``
     - 0
     - 1, 2 or 3
   * - ``pN_rsp_fault_level``
     - 0
     - 1, 2 or 3

The translation format and the fault kinds are given in the specification,
sections Translation format and faults. A request for which the page's R (read)
or W (write) permission is 0 gets a permission fault. The execute bit is
reported but never checked.

Every fault response is the result of that port's own walk, which also writes
one fault record to its partition's queue unless the queue is full. The record
is in the queue, and ``irq[p]`` reflects it, no later than the edge at which
``pN_rsp_valid`` rises for the fault.

AXI read master
===============

The master issues single-beat reads of 8 bytes (``axi_arlen`` 0,
``axi_arsize`` 3, ``axi_arburst`` INCR). ``axi_arid`` is the partition of the
walker, and each ID has at most one read outstanding. An AR of partition p is
first presented at the edge that begins a time-wheel slot of p, and stays on
the pins until it is accepted.

``axi_rready`` is 1 whenever the ``clk`` domain is out of reset. R beats of
different IDs may come in any order. A beat whose ID has no read outstanding
is dropped and counted in ``STRAY_R``. A beat with ``axi_rresp`` other than 0
(EXOKAY included) ends its walk with an external abort. The interconnect's
port must be reset together with ``rst_n``.

Register port
=============

The register port uses a four-phase handshake on ``reg_clk``:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The master lowers ``reg_req``. The address and data may then change.
#. The block lowers ``reg_ack``. The next access may begin.

``reg_ack`` rises within 6 ``reg_clk`` cycles plus 9 ``clk`` cycles of
``reg_req`` (within 16 ``reg_clk`` cycles at the rated clocks), except for an
``INV_CMD`` write that is held (section Where requests meet) and an access
made while ``rst_n`` is asserted. It falls within 2 ``reg_clk`` cycles of the
fall of ``reg_req``. The register file is in the ``clk`` domain, and a write
takes effect at one ``clk`` edge between the rise of ``reg_req`` and the rise
of ``reg_ack``.

Register map
============

Registers are 32 bits at byte offsets of ``reg_addr``. Bits not listed read 0
and ignore writes, and so do unlisted addresses. RW registers read back what
was written in their fields. An RO register ignores writes, except where a
write clears it. WO registers read 0. Partition p (0 to 3) has its registers
at 0x100 + 0x40 x p.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4D5501
     - Block identifier
   * - 0x004
     - ``BUDGET_PERIOD``
     - RW
     - 0
     - [15:0] cycles per budget period. 0 disables budgets (every partition
       unlimited).
   * - 0x008
     - ``SLOT_TABLE``
     - RW
     - 0xE4E4E4E4
     - Owner of wheel slot i at [2i+1:2i]
   * - 0x00C
     - ``SLOT_CYCLES``
     - RW
     - 4
     - [7:0] cycles per wheel slot. 0 acts as 1.
   * - 0x010
     - ``INV_PAGE``
     - RW
     - 0
     - [27:0] IPA[39:12] of a page invalidation
   * - 0x014
     - ``INV_CMD``
     - W, R
     - 0
     - Write: [1:0] scope (0 none, 1 all, 2 partition, 3 page), [5:4]
       partition. Read: [0] busy.
   * - 0x018
     - ``STRAY_R``
     - RO, write clears
     - 0
     - [15:0] R beats with no read outstanding, saturating
   * - 0x100
     - ``TABLE_BASE_LO``
     - RW
     - 0
     - [31:13] table base [31:13]
   * - 0x104
     - ``TABLE_BASE_HI``
     - RW
     - 0
     - [7:0] table base [39:32]
   * - 0x108
     - ``BUDGET``
     - RW
     - 0
     - [7:0] grants per budget period
   * - 0x10C
     - ``WAY_MASK``
     - RW
     - 1 << p
     - [3:0] ways that fills of the partition may use
   * - 0x110
     - ``CTRL``
     - RW
     - 0
     - [0] interrupt enable. [1] reserved for reclaim, reads 0.
   * - 0x114
     - ``FAULT_STATUS``
     - RO
     - 0
     - [6:0] records in the queue (0 to 64). [16] reserved for overflow,
       reads 0.
   * - 0x118
     - ``FAULT_LO``
     - RO
     - 0
     - Head record [31:0], 0 when the queue is empty
   * - 0x11C
     - ``FAULT_HI``
     - RO
     - 0
     - Head record [63:32], 0 when the queue is empty
   * - 0x120
     - ``FAULT_POP``
     - WO
     - \-
     - Any write removes the head record
   * - 0x124
     - ``LOST_SLOTS``
     - RO, write clears
     - 0
     - [15:0] wheel slots of the partition lost to another partition's AR,
       saturating

The offsets from 0x100 to 0x124 are those of partition 0. ``INV_CMD`` reads
only busy, which is 1 from the acceptance of a command to its completion.

.. list-table:: Fault record
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [39:0]
     - IPA, with [11:0] always 0
   * - [45:40]
     - Stream ID
   * - [49:46]
     - Port number
   * - [50]
     - 1 for a write
   * - [53:51]
     - Fault kind (1, 2 or 3)
   * - [55:54]
     - Fault level (1, 2 or 3)
   * - [63:56]
     - 0

When registers take effect
--------------------------

Traffic in the window between the rise of ``reg_req`` and the rise of
``reg_ack`` may see the old or the new value of a written register. From the
rise of ``reg_ack`` on, the new value applies as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - New value applies to
   * - ``BUDGET``
     - The load at the next wrap of the period counter.
   * - ``BUDGET_PERIOD``
     - The period counter at once. The next wrap comes no later than the
       larger of the old and new periods after the write. Until the first
       wrap after ``BUDGET_PERIOD`` becomes non-zero, the remaining budgets
       are not specified, so you write ``BUDGET`` first.
   * - ``SLOT_TABLE``
     - Slots that begin after the write.
   * - ``SLOT_CYCLES``
     - The current slot may end early or last longer. Slots that begin after
       the write have the new length.
   * - ``TABLE_BASE_LO``, ``TABLE_BASE_HI``
     - Walks that begin after the write. A walk in flight may use either
       value, and cached translations stay. After a change you invalidate the
       partition.
   * - ``WAY_MASK``
     - Fills granted after the write. Lookups hit in every way whatever the
       mask.
   * - ``CTRL``
     - ``irq`` from the next edge.
   * - ``INV_PAGE``
     - The next ``INV_CMD`` write. A command in progress keeps its page.

A partition whose ``BUDGET`` is 0 while ``BUDGET_PERIOD`` is not 0 gets no
grant, so its misses and fills wait until its budget is loaded with a
non-zero value.

Invalidation
============

To invalidate, you write ``INV_PAGE`` (page scope only), then ``INV_CMD``, and
read ``INV_CMD`` until busy is 0. Scope all affects every partition, scope
partition and scope page affect the partition in ``INV_CMD[5:4]``. Once a read
of ``INV_CMD`` returns busy 0, no response that a master takes from then on
carries a translation of an affected partition that was cached or walked
before the command took effect. Responses of other partitions are not
changed, although the arbiter makes no other grant in the two cycles that the
command takes in the lookup stream.

Completion waits for every port's master to take the responses that were in
the port's response path when the drain round began. A master that holds its
``pN_rsp_ready`` low stalls the invalidation, and with it a held ``INV_CMD``
write and so the register port.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two ports, one page, one cycle, same partition
     - Micro-TLB hits are independent. If both miss the main TLB in one
       cycle, one starts the walk and the other waits, or replays if the
       walker's set is released in that cycle. Which one walks is free. Both
       get the same translation. If the walk faults, the waiting
       port walks again itself, so both get the fault and each gets its own
       fault record.
   * - Two ports, one IPA, different partitions
     - Independent. An entry hits only the partition that owns it.
   * - A lookup and a fill on one set
     - A lookup whose miss is decided before the fill's write waits and is
       released by the write. A lookup decided in the cycle of the write or
       later hits the filled entry. The page is filled once.
   * - Two fills on one set
     - Fills are granted one a cycle on lane B and written in grant order. A
       later fill may replace an earlier one by the way rules of the
       specification, section Waiting sets, fills and bypass. No fill makes
       a second copy of a page of one partition.
   * - Invalidation against lookups granted before it
     - They finish with the old state. Their responses are delivered before
       busy falls.
   * - Invalidation against lookups granted after it
     - They see the cleared entries.
   * - Invalidation against micro-TLB hits
     - A hit before INVAL reaches the port may use the old entry. Its
       response is delivered before busy falls.
   * - Invalidation against a walk in flight
     - The walk of an affected partition finishes and answers its port, but
       its result is cached nowhere. It may reflect the old or the new
       tables. Busy stays 1 until the walk ends.
   * - Invalidation against a fill
     - A fill granted before the command is written and then cleared. A fill
       request not yet granted is dropped, and the waiting ports replay.
   * - ``INV_CMD`` write during an invalidation
     - A write with a non-zero scope is held: its ``reg_ack`` is delayed until
       the running command completes and the new one is accepted. A write
       with scope 0 is acknowledged and has no effect.
   * - Register write against traffic
     - See section When registers take effect.
   * - Misses of two partitions that could both start a walk in one cycle
     - One walk starts a cycle. The other port replays at once. Its miss is
       decided again 8 + K cycles later, where K is the number of cycles
       that it waits in the arbiter for its grant (specification, section
       Budgets and arbitration). Its partition is then owed a start, and
       only a partition owed since earlier starts before it. A partition
       is passed over this way at most three times before its walker
       starts (specification, section Wait bound).
   * - Two walks of different partitions at the AR pins
     - Only the slot owner loads the AR register, so they never meet. A
       request that overruns its slot holds the register. Each slot start of
       another partition at which it is held and not accepted at that edge
       counts a lost slot of that slot's owner.
   * - Fault for a full queue
     - The record is dropped. The port still gets its fault response, and the
       count stays at 64.
   * - Pop of an empty queue
     - No effect. ``FAULT_LO`` and ``FAULT_HI`` read 0.
   * - Pop and a new record of one queue in one cycle
     - Both take effect. If the popped record was the only one, the new
       record becomes the head.
   * - Head record reads
     - The head changes only by a pop, or by a record written to an empty
       queue, so ``FAULT_LO`` and ``FAULT_HI`` read before a pop belong to
       one record.
   * - Count event in the cycle of a clearing write
     - For ``STRAY_R`` and ``LOST_SLOTS``, the event may be counted or lost.
       The order is free.

Resets
======

Each clock domain has its own reset. ``rst_n`` resets the ``clk`` domain,
which holds the whole translation path, the AXI master and every register.
``reg_rst_n`` resets only the register port front end. Both are asserted
asynchronously and released after two edges of their own clock (bypassed when
``test_mode`` is 1).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect at the pins
   * - ``rst_n`` alone
     - While it is asserted, ``pN_req_ready``, ``pN_rsp_valid``,
       ``axi_arvalid``, ``axi_rready`` and ``irq`` are 0. Requests and
       responses in flight are lost, every TLB, the walk cache and the fault
       queues are emptied, the replacement pointers return to 0, the time
       wheel restarts at slot 0 and every register returns to its reset
       value. The AXI interconnect's port must be reset with it. A register
       access made while it is asserted is held and performed after the
       ``clk`` domain leaves reset. An access in flight when it asserts may
       be performed before the reset, after it, or both.
   * - ``reg_rst_n`` alone
     - While it is asserted, ``reg_ack`` is 0. An access in flight is
       abandoned, and a write in flight either completes with its own data or
       has no effect. The registers keep their values. After the release the
       front end starts a new access once the old acknowledge has fallen.
   * - Both
     - As ``rst_n`` alone, and the register port starts clean.

A request or register access presented in the first cycle after a reset ends
is taken normally once ``pN_req_ready`` rises or the front end is free. No
port accepts a transfer while the logic behind it is in reset.

Revision reclaim
================

The reclaim revision lets a partition that has spent its budget take the
lookup grants of cycles that the partitions in budget leave idle. In the base
revision ``CTRL[1]`` is reserved: it reads 0, ignores writes, and no
partition is granted with 0 remaining. Everything else in this document
applies unchanged to this revision.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x110
     - ``CTRL``
     - RW
     - 0
     - [0] interrupt enable. [1] reclaim.

A partition is in budget while ``BUDGET_PERIOD`` is 0 or its remaining budget
is not 0, and spent otherwise. A partition in budget is busy in a cycle in
which any port's miss register next to the arbiter holds a miss for it,
including a port in the cycle in which its ``miss_grant`` is high, or in which
the fill unit holds a prepared fill of that partition, offered or not. In the
next cycle the register no longer holds that miss, so the port does not make
its partition busy, although the arbiter still masks it. In a cycle in
which no partition in budget is busy, every spent partition whose reclaim bit
is 1 takes part in the arbitration of the section Budgets and arbitration of
the specification as if it were in budget with exactly one grant left:

#. The first such partition from the turn pointer that has an eligible
   requester leads with its first requester.
#. The next one takes the other lane with its first requester.
#. A spent partition never takes its second requester, so a lone
   reclaiming partition is granted once a cycle.

In every other cycle the arbitration is that of the base revision, and no
spent partition is granted. A partition in budget never reclaims, even with
reclaim set. Reclaimed grants follow the lane rule of the base revision (a
fill takes lane B) and move the partition's pointer and the turn pointer as
any grant does. An invalidation blocks them as it blocks every grant.

A reclaimed grant is charged to no budget. The spent partition's remaining
budget stays 0 until the next wrap of the period counter loads it from
``BUDGET`` in full, whether or not the partition reclaimed in the period
before, and a grant reclaimed in the wrap cycle is not carried into the
next period. With reclaim set, a partition whose ``BUDGET`` is 0 while
``BUDGET_PERIOD`` is not 0 is served from reclaimed grants alone. With
``BUDGET_PERIOD`` = 0 every partition is in budget and the bit has no
effect.

The latency bounds of the base revision hold for every partition in budget.
A grant is reclaimed only in a cycle in which no partition in budget has an
eligible requester, since an eligible requester is a registered miss or an
offered fill, so no partition in budget loses or waits for a grant because
of reclaim, and the two bounds of the table Fairness of the specification
count only cycles in which that partition has a requester. The pipes take
one lookup a lane every cycle, so a reclaimed lookup delays no later lookup
in the arbiter. Its result shares its lane as any other lookup does, which
can move a later HIT on that pipe from A+8 to A+9, the contended case that
the specification already allows. A reclaimed miss starts or waits on the
walker of its own partition and reads memory in its own wheel slots only.
The walk cache port is shared round-robin among the walkers, so its wait
does not grow with the number of walks.

The rule is kept to whole cycles that the partitions in budget leave idle,
and to one grant a partition, so that whether a partition may reclaim is
known from registers at the start of the cycle, as its budget flag is. The
arbitration loop then takes the reclaiming partitions through its own
inputs, and the layout of the base keeps its timing (section ECO layout of
the specification). A lane that a partition in budget leaves empty in a
cycle in which it is granted once is therefore not reclaimed.

The reclaim bit applies to grants decided from the edge after the rise of
``reg_ack``, and traffic in the window before may see either value.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A spent partition with reclaim set, and no busy partition in budget
     - Its requesters are granted one a cycle, in ring order from its
       pointer.
   * - Two spent partitions with reclaim set, and no busy partition in
       budget
     - The first from the turn pointer leads and the second takes the
       other lane, one grant each.
   * - A busy partition in budget and a spent partition with reclaim set,
       one cycle
     - Only the partition in budget is granted, even if it makes one grant.
   * - A partition in budget whose only miss register set is that of a port
       whose ``miss_grant`` is high
     - It is busy, so no partition reclaims in that cycle. In the next cycle
       that port does not make it busy.
   * - A grant reclaimed in the wrap cycle
     - The new period's budget is loaded in full.
   * - ``CTRL`` write against traffic
     - See section When registers take effect. ``CTRL[1]`` applies to
       grants, ``CTRL[0]`` to ``irq``.

Revision overflow
=================

The overflow revision keeps a sticky flag for each partition that records a
fault record dropped for a full queue. In the base revision
``FAULT_STATUS[16]`` is reserved: it reads 0 and the register ignores
writes. Everything else in this document applies unchanged to this revision.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x114
     - ``FAULT_STATUS``
     - RO, [16] write 1 to clear
     - 0
     - [6:0] records in the queue (0 to 64). [16] overflow.

The flag of partition p is set at the edge that ends the cycle in which a
record of p is dropped because queue p holds 64 records, and it stays set
until software clears it. A write to ``FAULT_STATUS`` of p with bit 16 set
clears the flag. A write with bit 16 clear, and every other bit of the write,
has no effect. The count field is not changed by a write. Queue fullness is
judged on the count at the start of the cycle, so a record that arrives in
the cycle of a pop of a full queue is dropped and sets the flag.

``irq[p]`` is 1 while queue p is not empty or its overflow flag is set, and
``CTRL[0]`` of p is 1. It stays a registered output, so it follows the flag
one edge later. Popping every record therefore leaves ``irq[p]`` high until
the flag is cleared.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Drop and clearing write of one partition in one cycle
     - The flag is set after that edge, so no drop goes unreported.
   * - Drop in a cycle after the clearing write
     - The flag is set again.
   * - Clearing write of one partition, drop of another
     - Independent.
   * - Pop of the last record with the flag set
     - ``FAULT_STATUS`` reads 0x00010000 and ``irq[p]`` stays high while
       enabled.
   * - ``rst_n`` alone
     - Every flag is cleared with the queues. A read in the first cycle
       after the reset reads 0.
   * - ``reg_rst_n`` alone
     - The flags keep their values. A clearing write in flight either clears
       the flag or has no effect, and the access after the release reads the
       result.
