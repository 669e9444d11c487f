===========================
Parnassus-MMU specification
===========================

The design
==========

Parnassus-MMU is a stage-2 system MMU for sixteen bus masters of a
mixed-criticality SoC. Each master sends 40-bit intermediate physical addresses
(IPA) with a 2-bit partition, a 6-bit stream ID and a read or write flag, and
gets back a 40-bit physical address (PA) with its permissions, or a fault. The
four partitions share the block but must not disturb each other's worst-case
timing, so every shared resource is either budgeted or time-sliced per
partition.

The block is one flat level, ``mmu``, built on sky130hd with twelve SRAM macros
and about 90,000 placed cells. The core clock ``clk`` runs at 104 MHz
(9.615 ns) at the slow corner. The register port runs on its own asynchronous
``reg_clk`` at 40 MHz.

Every pin, register and protocol is described in the interface specification.
The placement of pins and what the SoC must provide are in the integration
notes.

Units and data flow
===================

A request enters one of sixteen ports. Each port holds a fully associative
micro-TLB of ``MICRO_TLB_ENTRIES`` entries (16 by default, 8 to 20 allowed).
A request that hits its micro-TLB with the permission it needs is answered at
once, so every port translates one request per cycle on hits. Any other
request stalls its port and goes through the port's miss register to the main
TLB.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Unit
     - Copies
     - Job
   * - ``mmu_port`` (with ``mmu_micro_tlb``)
     - 16
     - Request skid buffer, micro-TLB, miss register, response queue
   * - ``mmu_lookup_arbiter``
     - 1
     - Two grants a cycle from the 16 miss registers, the 4 walkers' fills
       and the invalidation sequencer, against per-partition budgets
   * - ``mmu_lookup_pipe``
     - 2
     - Pipe A reads every main-TLB macro on port 1, pipe B on port 0
   * - ``mmu_tlb_store``, ``mmu_tlb_ram``
     - 1
     - Valid bit and owner partition of each of the 2,048 entries in flops,
       entry data in eight macros
   * - ``mmu_fill_unit``
     - 1
     - Chooses the way of a fill and writes it through port 0
   * - ``mmu_wait_sets``
     - 1
     - One waiting set and one reservation per walker
   * - ``mmu_inval_sequencer``
     - 1
     - Places invalidations in the lookup stream and tracks completion
   * - ``mmu_walker``
     - 4
     - Three-level walk for one partition
   * - ``mmu_walk_cache``
     - 1
     - 256 table descriptors shared by the walkers
   * - ``mmu_axi_master``
     - 1
     - AR register and the 16-slot time wheel
   * - ``mmu_walk_return``
     - 1
     - Walker answers on lane W and fault records
   * - ``mmu_fault_queues``
     - 1
     - Four queues of 64 records, head flops and interrupts
   * - ``mmu_reg_front``, ``mmu_reg_file``
     - 1
     - Register port front end on ``reg_clk`` and the register file on
       ``clk``

The lookup core (arbiter, pipes, store, fill unit, waiting sets and sequencer)
returns its results on two registered lanes, A and B, which are broadcast to
every port. The walk unit returns walker answers on a third lane, W. A port
takes the entries that carry its own port number.

Main TLB
--------

The main TLB has 512 sets of four ways (2,048 entries). Every entry maps one
4 KB page. The set index is IPA[20:12] and the tag is IPA[39:21]. An entry is
64 bits (``tlb_entry_t``), split over the two macros of its way: tag, owner
partition, PA[39:12], the three permissions, the memory attributes and the
shareability. The valid bit and the 2-bit owner of every entry are also held
in flops, so that an invalidation clears them in one cycle.

A lookup hits a way when the way is valid, its owner equals the request's
partition, and its tag equals IPA[39:21]. Any way can hit. Fills of a partition
use only the ways of its ``WAY_MASK``. A hit that lacks the permission the
request needs (read needs R, write needs W) is a permission miss. It is handled
like a miss but carries the way that hit, so that the walk's fill replaces that
entry.

Results on the lanes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Kind
     - Lanes
     - Meaning for the port
   * - HIT
     - A, B
     - Main-TLB hit with the needed permission. The port fills its micro-TLB
       with ``pa`` and ``perm`` and responds.
   * - WALK
     - A, B
     - A walker was started for this port. The port waits for its ANSWER.
   * - WAIT
     - A, B
     - The port joined a walker's waiting set. It waits for its bit of
       ``release_ports``.
   * - RETRY
     - A, B
     - The port arbitrates again at once.
   * - ANSWER
     - W
     - The walk's result, translation or fault. ``cacheable`` says whether
       the micro-TLB may keep it.
   * - INVAL
     - A
     - Broadcast to every port (the port number is ignored). The scope,
       partition and page say which micro-TLB entries to clear.

A port in WAIT goes back to its miss request when its bit of the registered
vector ``release_ports`` is 1. On INVAL, scope all clears every micro-TLB
entry, scope partition clears the entries of that partition, and scope page
clears the entry of that partition and page. After a micro-TLB permission
miss the port remembers the entry that hit, and an ANSWER with
``cacheable`` = 1 replaces that entry. Otherwise a new entry takes the port's
victim.

Pipeline and latency
====================

Edges are counted from the acceptance edge A, the ``clk`` edge at which
``pN_req_valid`` and ``pN_req_ready`` are both high. A stage listed at A+k
loads its register at edge A+k.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - A
     - Request register in the port.
   * - A+1
     - Micro-TLB compare. A hit loads the response output register
       (``pN_rsp_valid`` rises). A miss sets the miss register.
   * - A+2
     - Grant registered with the selected request (grant, budget decrement
       and pointer update in one cycle). The set index leaves this register
       for the macros' address pins.
   * - A+3
     - The macros sample the set index. Valid and owner bits of the set are
       registered.
   * - A+4
     - Read data of all four ways captured in flops beside the macros.
   * - A+5
     - Tag, owner and valid compare, fill bypass, way select. Result
       registered on lane A or B.
   * - A+6
     - The port loads its response output register (``pN_rsp_valid`` rises).

A micro-TLB hit therefore responds at A+1, and an uncontended main-TLB hit at
A+6. The customer's limit for a main-TLB hit is 8 cycles, which leaves room for
one more register on the miss path (port to arbiter) and one on the result
path, if placement needs them. The macro timing sets A+3 and A+4. A macro
registers its inputs at a rising edge and drives read data after the falling
edge of that cycle, so an address launched at edge E is sampled at E+1 and
its data is captured at E+2.

A walk adds the walk cache lookups, up to three descriptor reads and the
answer on lane W. Each read waits for a slot of its partition on the time
wheel, so the time of a walk depends on ``SLOT_TABLE``, ``SLOT_CYCLES`` and
the memory, and no figure is given for it.

Translation format and faults
=============================

Each partition p has its own table base ``TABLE_BASE[p]``, an 8 KB aligned PA.
The walk has three levels with a 4 KB granule:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Index
     - Table
   * - 1
     - IPA[39:30]
     - 1,024 descriptors in two adjacent 4 KB tables at ``TABLE_BASE[p]``
   * - 2
     - IPA[29:21]
     - 512 descriptors, 4 KB aligned
   * - 3
     - IPA[20:12]
     - 512 descriptors, 4 KB aligned

A descriptor's address is the table address plus eight times the index. Level 1
takes ten bits, so every one of the 40 IPA bits is translated.

.. list-table:: Descriptor (64 bits)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - [0]
     - Valid
   * - [1]
     - Type. At levels 1 and 2, 1 is a table and 0 a block. At level 3, 1 is
       a page and 0 is a translation fault.
   * - [5:2]
     - Memory attributes
   * - [6]
     - Read permission (R)
   * - [7]
     - Write permission (W)
   * - [9:8]
     - Shareability
   * - [39:12]
     - Output address. The next table for a table descriptor. A level-1
       block uses [39:30] and a level-2 block uses [39:21].
   * - [54]
     - Execute-never (XN)

Other bits are ignored, and so are the permissions of table descriptors. A
block is cached as the 4 KB page that was asked for, with PA equal to the
block base plus the IPA bits below the block size. The response's
permissions are {!XN, W, R} of the final descriptor.

Faults are found only by walkers, so a permission fault is always the result
of a walk (a main-TLB permission miss walks again).

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Kind
     - Name
     - Cause
   * - 1
     - Translation
     - A descriptor with valid = 0, or type = 0 at level 3
   * - 2
     - Permission
     - The final descriptor lacks R for a read or W for a write
   * - 3
     - External abort
     - An R beat of the walk with ``axi_rresp`` other than 0

The fault level is the level (1, 2 or 3) at which the walk stopped, and for an
external abort it is the level being read. A faulting response has PA 0 and
permissions 0. Faults are never cached.

Budgets and arbitration
=======================

The arbiter has 20 requesters with a rotating round-robin pointer: the 16 port
miss registers and the 4 walkers' fill requests (each a request of its
partition). The invalidation sequencer is a 21st requester with priority over
all others. The arbiter makes two grants a cycle. Lane A uses pipe A and macro
port 1. Lane B uses pipe B and macro port 0, and a fill is granted only on
lane B. An invalidation takes both lanes of one cycle and is charged to no
partition.

The grant is registered and returned to the port as ``miss_grant[n]``, high
for one cycle, the cycle after the decision. The port drops ``miss_valid`` at
the end of that cycle, and the arbiter never grants a port whose
``miss_grant`` is high.

With ``BUDGET_PERIOD`` = N > 0, a period counter counts N cycles from reset.
Each time it wraps, every partition's remaining budget is loaded from its
``BUDGET``. Every grant, lookup or fill, takes one unit from its partition's
remaining budget. A partition with 0 remaining gets no grant, and one with 1
remaining gets at most one grant in that cycle. With N = 0 no budget applies.
Because a fill is a request of its own partition, a partition whose walks are
frequent spends its own budget and never takes a grant from another.

The grant, the budget decrement and the pointer update complete in one cycle.
The partitions' worst-case latency analysis is built on that loop, and it
must close with at least 2.5 ns of setup slack at the slow corner in the base
revision to leave room for the reclaim ECO (section ECO readiness).

Waiting sets, fills and bypass
==============================

There is one walker per partition. A lookup of partition p that misses at the
compare stage (A+5), by a plain miss or a permission miss, goes as follows:

* If walker p is idle and not reserved for another port, the lookup starts it
  (result WALK, ``walk_start[p]`` pulse).
* Otherwise it joins p's waiting set (result WAIT).
* If p's waiting set is being released in that same cycle, the result is
  RETRY instead of WAIT.

The walker answers the port it walked for directly on lane W, so that port is
never in its own walker's waiting set. When both lanes miss in one cycle on
the same idle walker, one starts it and the other waits. Which one walks is
free.

The lookup core keeps its own ``walker_busy[p]``. It is set on a start and
cleared by ``walk_end_nofill[p]`` or by the fill's write or drop
(``fill_done[p]``).

Fills
-----

A successful walk that was not cancelled raises ``fill_request[p]`` and holds
it, with its ``fill_request_t``, until ``fill_done[p]``. The fill is an
arbiter requester of partition p on lane B. At its grant the fill unit picks
the way:

#. The carried replace way, if ``replace_valid`` is set and the way is in
   ``WAY_MASK[p]``.
#. If ``replace_valid`` is set but the way has left the mask, the fill clears
   that way's entry (valid 0) and writes nothing else.
#. Otherwise the lowest invalid way of the mask.
#. Otherwise the way named by p's round-robin pointer, which then advances
   within the mask.

With an empty mask the fill is dropped. A partition with an empty mask is
still translated, but its results are cached only in the micro-TLBs.

Release
-------

Every event that ends a walk or a pending fill releases p's waiting set in the
cycle it happens, including a port that joins in that cycle:

* the fill's write, clear or drop (``fill_done[p]``),
* ``walk_end_nofill[p]`` (a fault, or a walk cancelled by an invalidation),
* an invalidation that affects p, in its clear cycle.

A cancelled walk still in flight keeps walker p busy until it ends, and
releases the set again then. With these rules no port waits on a walker that
has already finished.

Reservation
-----------

Each walker has a rotating pointer over port numbers. When a waiting set is
released, the walker is reserved for the first released port at or after the
pointer, and the pointer moves past that port. While the walker is reserved,
only that port's miss may start it, and other misses join the waiting set.
The reservation ends when that port's replay starts the walk, or when its
replay hits, in which case the waiting set is released again in that cycle.
Every waiting port is therefore served within a bounded number of walks of its
partition.

Fill bypass
-----------

A fill writes through port 0 while pipe A may read the same set through
port 1. Read data of an address written in the same cycle is a mix of old and
new bits in silicon (X in the behavioural model). Every lookup therefore
compares against the fills written from its macro read edge (A+3) through its
compare edge (A+5), both included. If such a fill wrote the lookup's set and
way, the lookup ignores the macro data of that way and uses only the bypass
entry. A lookup that compares before the fill's write misses and is released
by the write, and one that compares in or after the write edge hits, so a
page is never walked or filled twice for the same miss.

Invalidation and completion
===========================

Software writes ``INV_PAGE`` and then ``INV_CMD`` (scope all, partition or
page). The sequencer accepts one command at a time and takes both grants of
one cycle for it. Lookups granted before it finish with the old state, and
lookups granted after it see the cleared state. In its clear cycle the
sequencer:

* clears the valid flops and the bypass entries of the affected entries
  (all, every entry owned by the partition, or every entry of the partition in
  the page's set),
* sends the command to the walkers (``walker_inval``),
* releases the waiting sets of the affected partitions.

The clear cycle falls after the write of any fill granted before the command,
so such a fill is written and then cleared.

The walkers clear their walk cache entries (all of them for scope all, every
entry of the partition otherwise). A walk in flight for an affected partition
is marked cancelled. It still answers its port, with ``cacheable`` = 0, and
fills nothing. A held fill request of an affected partition is dropped in the
clear cycle, with ``walk_end_nofill[p]``. Any answer that leaves on lane W at
or after the clear cycle carries ``cacheable`` = 0 for an affected partition.

The INVAL result is sent on lane A in its place in the lookup stream, so no
older result can fill a micro-TLB after it.

The command completes (``INV_CMD`` busy falls) after three steps in order:

#. The INVAL broadcast has reached all 16 ports.
#. No walk of an affected partition is in flight.
#. A drain round has seen all 16 ports drained. The sequencer raises
   ``inval_drain``. Each port counts every response already in its response
   path (request stage hit, response queue, output register), and raises
   ``port_drained[n]`` once all of those have been taken by the master. It
   holds it until ``inval_drain`` falls.

The drain round is needed because a response produced before the command can
sit in a port's queue while its master holds ``pN_rsp_ready`` low. The result
is the rule that the interface specification gives to software: once
``INV_CMD`` reads not busy, no response carries a translation of an affected
partition that was cached or walked before the clear cycle.

AXI master and time wheel
=========================

One AR register drives the AR pins. The time wheel has 16 slots of
``SLOT_CYCLES`` cycles each (0 acts as 1). Slot i belongs to partition
``SLOT_TABLE[2i+1:2i]``. Slot 0 begins when the ``clk`` domain leaves reset.

A walker loads the AR register only at the edge that begins a slot of its
partition, and only if the register is empty or its request is accepted at
that edge. ``axi_arready`` drives the register's enable directly. A request
that the interconnect does not accept within its slot stays in the register,
as AXI requires. At each slot start at which the register holds another
partition's request, the slot owner's ``LOST_SLOTS`` count increments
(saturating at 0xFFFF). The worst-case analysis of a partition therefore
needs the interconnect's bound on AR acceptance, and ``SLOT_CYCLES`` must be
set at least to that bound.

Every read is one 8-byte beat (``axi_arlen`` 0, ``axi_arsize`` 3, INCR), with
``axi_arid`` equal to the walker's partition. Each walker has at most one read
outstanding. ``axi_rready`` is 1 whenever the ``clk`` domain is out of reset.
A beat whose ID has no read outstanding is dropped and counted in ``STRAY_R``.
A beat with ``axi_rresp`` other than 0 ends its walk with an external abort.

Fault queues and interrupts
===========================

A walk that faults writes a 64-bit record (``fault_record_t``) to its
partition's queue. At most one walker ends in a cycle (walkers that finish
together are answered one per cycle), so the queues take at most one write a
cycle. The four queues of 64 records sit in two 256x32 macros (low and high
words), and partition p owns entries 64p to 64p+63. A record for a full queue
is dropped.

The head record of each queue is held in flops for the ``FAULT_LO`` and
``FAULT_HI`` reads, and ``FAULT_POP`` removes it. A record written to an empty
queue, or to the entry being loaded into the head, is bypassed into the head
flops, because macro read data of an address written in the same cycle must
never be used.

``irq[p]`` is a registered output, 1 while queue p is not empty and bit 0 of
``CTRL[p]`` is 1.

Walk cache
==========

The walk cache holds 256 table descriptors of 64 bits in two 256x32 macros:
level-1 table descriptors (pointers to a level-2 table) and level-2 table
descriptors (pointers to a level-3 table). It is shared by the four walkers
but split by partition, so that no partition evicts another's pointers.
Partition p owns entries 64p to 64p+63, of which 32 are direct-mapped level-2
pointers indexed by IPA[25:21] and 32 are direct-mapped level-1 pointers
indexed by IPA[34:30]. The macros hold the rest of the key as a tag and the
next table's address. The valid bit and the partition of every entry are in
flops, so that an invalidation clears them in one cycle.

A walk looks up the level-2 pointer first, then the level-1 pointer, and
reads descriptors from the first level it cannot skip. The walk cache
lookups take one read port cycle each, granted round-robin among the walkers.
A walk writes the table descriptors it reads. A read of an entry written in
the same cycle is treated as a miss.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.615 ns (104 MHz)
     - Everything except the register port front end
   * - ``reg_clk``
     - 25 ns (40 MHz)
     - Register port front end, asynchronous to ``clk``

Each domain has its own active-low reset, ``rst_n`` and ``reg_rst_n``,
asserted asynchronously and released through ``mmu_reset_sync`` (two flops).
Every flop with a reset uses the synchronized reset of its domain. Flops that
hold only data (datapath, macro capture, the crossing's address and data) have
no reset. The interface specification, section Resets, says what each reset
alone does at the pins.

The register port crosses into ``clk`` as a level request through ``mmu_sync``
and returns as a level acknowledge through another ``mmu_sync``. The
crossing's address, write and data flops are held while the request is high
and are captured on the ``clk`` side when it first sees the synchronized
request. Read data is held in ``clk`` flops while the acknowledge is high.
These are the only crossings.

Clock gates use the wrapper ``mmu_clock_gate`` around
``sky130_fd_sc_hd__sdlclkp_4``, with its test enable on ``scan_en``. There is
one gate for each micro-TLB entry and for each register group with a common
enable.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Setting
   * - ``func``
     - Both clocks at their periods, ``test_mode`` = 0, ``scan_en`` = 0.
   * - ``shift``
     - Both clock ports at 40 ns (25 MHz), ``test_mode`` = 1,
       ``scan_en`` = 1. Every clock gate is open through its test enable and
       the reset synchronizers are bypassed.

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns in both modes.
Timing is signed off at ss_100C_1v60 (setup and hold) and ff_n40C_1v95 (hold),
and power at the typical corner.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 36

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - 683.1 x 416.54
     - Main TLB, two macros per way
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - 479.78 x 397.5
     - Walk cache, low and high words
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - 479.78 x 397.5
     - Fault queues, low and high words

The macros cover 2.276 mm2 (512x32) and 0.763 mm2 (256x32), 3.04 mm2 in all.
Every macro is instantiated through ``mmu_sram_512x32`` or
``mmu_sram_256x32``, and both macro clocks are ``clk``. Port 0 (read/write)
has its data and write pins on the south face and port 1 (read) has its read
data on the north face.

The macros have typical Liberty only. Their timing carries a 10% derate, and
every figure that rests on it is an estimate until a slow-corner model exists.
For IR, each 512x32 macro draws 6 mW and each 256x32 macro 4 mW (the
customer's figures).

Floorplan
=========

Outline
-------

Utilization is standard-cell area plus macro area over core area, taken on
the scan netlist before placement. The start is 54% with about 1.3 mm2 of
cells, which is about 14.5 um2 for each of 90,000 cells and is an estimate.
The measured area replaces it when the RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Cells (estimate)
     - 1.30 mm2
   * - Macros
     - 3.04 mm2
   * - Core at 54%
     - 8.04 mm2
   * - Die, 1.25:1
     - 3,193 x 2,554 um
   * - Core, margins of 10.12 um (22 sites) and 10.88 um (4 rows)
     - 3,173 x 2,532 um (8.03 mm2, 54.0%)

To redo the outline from a measured cell area, divide the cell area plus
3.04 mm2 by 0.54 for the core area. The die is then the rectangle of ratio
1.25 whose core, after the margins, has that area, rounded to whole sites
and rows.

Bands
-----

The die is split into a west port band, a middle and an east port band. The
port bands are 400 um wide and hold ports 0 to 7 (west) and 8 to 15 (east),
each in its own placement region of 316 um height next to its pins, port 0 at
the north end of the west band and port 8 at the north end of the east band.
The middle is about 2,370 um wide. From south to north it is divided into
bands. The macro rows take 1,647 um of the core height, and the 885 um left
is shared among the other bands in the ratio 100 : 300 : 100 : 100 : 150.
The halos lie inside the channels.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Band
     - Height (um)
     - Contents
   * - South channel
     - 118
     - Pipe B capture and compare for TLB row 1
   * - TLB row 1
     - 417
     - Three 512x32 macros (R0), port 0 facing south
   * - Spine
     - 354
     - Arbiter, pipe A capture and compare for rows 1 and 2, valid and owner
       store, fill unit
   * - TLB row 2
     - 417
     - Three 512x32 macros flipped (MX), port 1 facing the spine
   * - Channel
     - 118
     - Pipe B for rows 2 and 3
   * - TLB row 3
     - 417
     - Two 512x32 macros (R0), port 0 facing south
   * - Channel
     - 118
     - Pipe A for row 3, walk cache and fault queue write paths
   * - North macro row
     - 398
     - Walk cache and fault queue macros (R0), port 1 facing north
   * - North band
     - 177
     - Walkers, AXI master, register port, fault queue control, under their
       pins

The bands add up to the core height of 2,532 um. A row of three 512x32 macros
is 2,049 um, which leaves four gaps of 80 um for the north-south channels. The
north row of four 256x32 macros is 1,919 um, with five gaps of 90 um. The two
macros of row 3 sit at the west and east ends, which leaves a central opening
of about 840 um for the clock trunk and the wires between the spine and the
north band. The spine runs the full width of the middle, so miss requests
enter it from both port bands and results leave to both without crossing a
macro. The assignment of ways to macros is set from a trial placement and its
congestion map.

Macros block met1 to met4, so no signal crosses one, and every macro face
with pins faces a channel. Each macro has a 10 um halo, sits on the
manufacturing grid, and the rows beside it are at least 14 um tall or blocked.
Channel mouths carry soft blockages where placement crowds them.

Port bands and pins
-------------------

A port with 16 micro-TLB entries is about 2,900 cells and 1,400 flops before
placement, about 0.048 mm2 after buffering. Its region of 400 x 316 um is
0.126 mm2, so it fills to about 40%. The rest is for the port's 102 pin wires
and the three result lanes (78 bits each) that run the length of the band.

Each of the west and east edges carries 816 pins, 102 for each of its eight
ports. A port's pins sit on met3 at a pitch of 2.72 um (four met3 tracks), so
they span 277 um of the 319 um of die edge in front of the port's region. The
north edge carries 313 pins on met2 at a pitch of 4.6 um (about 1,440 um in
all). The side of each group is given in the integration notes, section Pins.

Clocking and clock-tree targets
===============================

The ``clk`` tree must keep insertion delay at or below 4.0 ns and skew at or
below 0.6 ns at every corner, over every register and macro clock pin, because
the fabric and CPU cluster beside the block are balanced to that figure. The
clock enters at the centre of the north edge. A trunk runs south through the
middle gap of the north macro row and the central opening of row 3 to a tap
point in the channel above TLB row 2, and a balanced tree fans out from there.
The die centre itself lies over the middle macro of row 2, so the tap sits
about 100 um north of it. The corners are about 2.9 mm from the die centre
(1,597 + 1,277 um, Manhattan), the south corners about 3.0 mm from the tap,
and the longest path from the pin is about 4.2 mm.

The budget below is an estimate for the slow corner, with a buffered clock
wire costing about 0.45 ns per mm. It is replaced by the clock-tree results.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Segment
     - Insertion (ns)
     - Skew (ns)
   * - Trunk, north pin to the tap (1.2 mm)
     - 0.6
     - 0
   * - Balanced branches to the 16 port regions and the middle (3.0 mm)
     - 1.4
     - 0.2
   * - Distribution inside a region, two buffer levels
     - 0.6
     - 0.2
   * - Clock gate or matching buffer
     - 0.4
     - 0.1
   * - Leaf buffers, flops and macro clock pins
     - 0.4
     - 0.1
   * - Total (limit 4.0 and 0.6)
     - 3.4
     - 0.6

The ``reg_clk`` tree serves only the front end in the north band, about 100
flops, and has no insertion limit of its own.

Power grid
==========

The grid has met1 rails along the standard-cell rows, met4 vertical straps and
met5 horizontal straps. VDD and VSS straps alternate, one of each per 180 um
on both layers. The met5 straps are 3.2 um wide and the met4 straps 1.6 um.
The met5 pitch and offset are those of the SoC's straps (integration notes,
section Power grid). The met4 straps stop at the macros, and every macro joins
the grid from the met5 straps above it through its met4 ring. The grid is fed
at both ends of every met5 strap, on the west and east edges.

Static IR drop must stay within 3% on each rail, which is 54 mV at the typical
1.80 V supply at which it is checked. The estimate below is for the worst VDD
strap, one that crosses a row of three 512x32 macros.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Quantity
     - Value
   * - Macro power, 8 x 6 mW + 4 x 4 mW
     - 64 mW
   * - Cell power (estimate, replaced by the power run)
     - 60 mW
   * - Met5 strap, 3,193 x 3.2 um at 0.0285 ohm per square
     - 28.4 ohm end to end
   * - Cell share of one of 14 straps, spread evenly
     - 2.4 mA, 8.5 mV
   * - Macro share (180/417 of a three-macro row), over the central 2,049 um
     - 4.3 mA, 21 mV
   * - Met4, met1 and vias (estimate)
     - 5 mV
   * - Worst drop (limit 54 mV)
     - about 35 mV

In a hierarchy the drops add, so the 3% is the block's own share, counted
from the ends of its met5 straps.

Scan
====

Full scan has 48 chains of at most 1,000 flops each. Every chain stays inside
one clock domain and one region. Chains are stitched by location after the
first global placement. The clock-gate latches are not in chains, and no chain
ends on the first stage of a synchronizer. ``scan_en`` gets its own buffer
tree.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Chains
     - Region
     - Count
     - Flops per chain
   * - 0 to 15
     - West band, two per port (port n uses 2n and 2n+1)
     - 16
     - about 700 (820 with 20 entries)
   * - 16 to 31
     - East band, two per port (port n uses 2n and 2n+1)
     - 16
     - about 700 (820 with 20 entries)
   * - 32 to 46
     - Middle, ``clk``
     - 15
     - about 650
   * - 47
     - ``reg_clk`` front end
     - 1
     - about 100

A load of 1,000 flops at 25 MHz takes 40 us.

ECO readiness
=============

Two ECOs follow the netlist freeze, each as a scripted stage on the base
revision's routed database, without moving the SRAMs, the grid or the clock
tree, and with at most 400 cells added or moved.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ECO
     - What is ready in the base revision
   * - Slot reclaim
     - ``CTRL[1]`` is reserved and reads 0. The arbiter's loop keeps 2.5 ns
       of slack for the any-request reduction and the select that the
       reclaim term adds in series with the first grant.
   * - Queue overflow
     - ``FAULT_STATUS[16]`` is reserved and reads 0. The full-queue drop in
       the fault queues is the point where the flag is set.

Spare cells (flops, mux2, a21o, nor4 and nand4) are placed on the grant nets
near the arbiter and near the fault queue and interrupt logic. The clock
leaves there keep spare fanout, and the scan chains there have room for the
new flops.

Verification plan
=================

The specification and a SystemVerilog reference model come before the RTL.
The self-checking testbench (top module ``mmu_tb``) drives all sixteen ports,
an AXI memory that holds page tables built by the testbench, and the register
port with a free-running ``reg_clk``. It compares every response, in order,
with the reference model. Masters and memory stall ``pN_rsp_ready`` and
``axi_arready`` at random in every run, and a checker counts each handshake
once. For requests accepted between an ``INV_CMD`` write and its completion,
the testbench accepts a translation from either the old or the new tables.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - workload
     - Sustained micro-TLB hits on all ports, then uncontended main-TLB hits.
       Prints ``FIGURE hit_throughput`` (accepted requests per cycle, lowest
       port, in a window where every port hits) and
       ``FIGURE main_hit_latency_cycles`` (largest A to ``pN_rsp_valid``
       count of uncontended main-TLB hits), checked against section Pipeline
       and latency. Gives the activity for power.
   * - walks
     - Misses and walks at every level, blocks at levels 1 and 2, IPAs with
       bit 39 set, walk cache hits at both levels.
   * - fill_race
     - Lookups of one set landed on every cycle from three before to three
       after a fill, and a page whose permission is upgraded in memory after
       a read.
   * - contention
     - Many ports of one partition on different pages, checking that every
       waiting port is served.
   * - way_masks
     - Mask changes with fills pending, an empty mask, and a replace way that
       leaves the mask.
   * - invalidate
     - Every scope in mid-traffic, invalidations one to three cycles after a
       fill, ``INV_CMD`` written while busy, and masters that stall
       ``pN_rsp_ready`` during the drain round.
   * - budgets
     - Grants per period against ``BUDGET``, with one partition walking
       heavily while another's grants are counted.
   * - wheel
     - AR handshakes in the owner's slots with immediate ``axi_arready``,
       stalls that overrun slots, ``LOST_SLOTS``, changes of ``SLOT_TABLE``
       and ``SLOT_CYCLES``.
   * - faults
     - Every fault kind and level, full queues, pops, ``irq`` with its
       enable.
   * - axi_errors
     - ``axi_rresp`` errors at each level and stray R beats (``STRAY_R``).
   * - registers
     - Reset value and access of every register, unlisted addresses.
   * - core_reset
     - ``rst_n`` alone in mid-traffic, with the memory model reset by it, and
       a register access and a request in the first cycle after.
   * - reg_reset
     - ``reg_rst_n`` alone across the synchronizer window of an access, and
       an access in the first cycle after.

Assertions in the RTL check that every grant, fill grants included, is charged
to its own partition, that no logic uses macro read data of an address written
in the same cycle, and that the fault queues take at most one write a cycle.

Two Murphi models check the invalidation, replay and fill rules before the RTL
of the arbiter, pipes, walkers and sequencer is written. The message model
covers the commands between ports, lookup core, walkers and sequencer, and
treats a message that a state does not expect as an error. The pipeline model
steps the lookup pipeline cycle by cycle, with the valid and owner store, the
fill bypass, the waiting sets, the reservation and the fill grant. Both run at
two ports, two partitions, one set of two ways and two pages, and check that
no translation older than a completed invalidation is returned, that no page
is present twice, that every request gets exactly one response in order, and
that nothing deadlocks. They leave out budgets, the time wheel and AXI timing
(a walk takes any number of cycles), the fault queues and the register port.
``make model`` runs them outside CI. Each counterexample becomes a directed
testbench case.

Besides the testbench, short project scripts run a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, and the floorplan and scan checks on the placed design.
Timing, equivalence, layout and IR are judged by the sign-off command against
the specification's limits.
