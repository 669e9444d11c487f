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
and about 90,000 placed cells (about 109,000 as built, see Floorplan). The core clock ``clk`` runs at 104 MHz
(9.615 ns) at the slow corner. The register port runs on its own asynchronous
``reg_clk`` at 40 MHz.

Every pin, register and protocol is described in the interface specification.
The placement of pins and what the SoC must provide are in the integration
notes.

Units and data flow
===================

A request enters one of sixteen ports. Each port holds a fully associative
micro-TLB of ``MICRO_TLB_ENTRIES`` entries (10 by default, 8 to 20 allowed).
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
clears the entry of that partition and page.

Every micro-TLB fill, from a HIT or from an ANSWER with ``cacheable`` = 1,
replaces the entry that holds the same partition and page if there is one.
Such an entry is still valid after a permission miss. Otherwise the fill
takes the lowest invalid entry, and when every entry is valid, the entry
named by the port's round-robin pointer, which then advances. A page is
therefore never present twice in a micro-TLB. The pointer is 0 after a core
reset.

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
     - Miss valid registered by partition next to the arbiter.
   * - A+3
     - Grant registered with the selected request (grant, budget charge and
       pointer update in one cycle). The set index leaves this register for
       the macros' address pins.
   * - A+4
     - The macros sample the set index. Valid bits of the set are
       registered.
   * - A+5
     - Read data of all four ways captured in flops beside the macros.
   * - A+6
     - Compare of tag, owner and valid, fill bypass and way select. A HIT is
       registered on lane A or B. The outcome of every lookup is registered
       in the pipe's decision stage.
   * - A+7
     - Decision. WALK, WAIT or RETRY is registered on the lane, and
       ``walk_start`` and the waiting sets are updated. The port registers
       the HIT at its inputs.
   * - A+8
     - The port loads its response output register for a HIT
       (``pN_rsp_valid`` rises). It registers a WALK, WAIT or RETRY at its
       inputs.
   * - A+9
     - The port acts on a WALK, WAIT or RETRY.

A micro-TLB hit therefore responds at A+1, and an uncontended main-TLB hit at
A+8. The testbench measures this as 8 cycles from acceptance to response, the
customer's limit being 8. Every port registers the result lanes, its release
bit and the drain request at its inputs before it uses them, because the
lanes run up to 1.5 mm from the spine to the port bands. This is the one
extra register that the architecture allows on the result path, so no stage
can be added to the hit path. A lane carries one result a cycle, so a HIT
leaves from the compare stage only when the pipe's decision stage holds no
result still to be sent. Otherwise it is sent from the decision stage, and the
pipe's results leave one cycle later until its decision stage is free again.
A HIT that meets a pending miss result on its pipe can therefore respond at
A+9, which the limit allows because it applies to uncontended hits.

The register at A+2 keeps the long wires from the port bands out of the
arbiter's one-cycle loop. The macro timing sets A+4 and A+5. A macro registers
its inputs at a rising edge and drives read data after the falling edge of
that cycle, so an address launched at edge E is sampled at E+1 and its data is
captured at E+2.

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

The arbiter takes the 16 port miss registers, the 4 walkers' fills (each a
request of its partition) and the invalidation sequencer, and makes up to two
grants a cycle. Lane A uses pipe A and macro port 1. Lane B uses pipe B and
macro port 0.

Each port's miss valid and partition are registered by partition next to the
arbiter, so a port becomes eligible in the cycle after that register is set.
The grant is registered and returned to the port as ``miss_grant[n]``, high
for one cycle, the cycle after the decision. The port drops ``miss_valid`` at
the end of that cycle. Because the arbiter's copy of ``miss_valid`` is one
cycle late, the arbiter masks a port while its ``miss_grant`` is high and in
the cycle after.

Arbitration has two levels. Within a partition, its ports and its fill form a
ring of 17 places with the partition's own pointer. Ports 0 to 15 take places
0 to 15, of which only those asking for this partition take part, and the fill
takes place 16. Across partitions, a turn pointer over the four partitions is
used:

#. The first partition at or after the turn that has an eligible requester
   and a grant left leads, and its first requester from its pointer is
   granted.
#. The next such partition gets its first requester as the second grant.
#. Only when no other partition can take a grant does the leading partition
   get its second requester, and only if it has two grants left.

The leading grant goes on lane A and the other on lane B, except that a fill
always takes lane B, and the port granted with it then takes lane A. Each
partition's fill is offered on its own, and one fill is written a cycle.
When the leading partition's first requester is its fill, the second grant
goes to a partition whose first requester is a port, and partitions whose
first requester is a fill are passed over in the cycle. If such a fill comes
before the first of those ports in turn order, the second grant goes to the
last of them instead, and the turn moves to that fill, so that it leads in
the next cycle with grants and every port passed over is granted with it.
Only when no other partition can take a grant does the leading partition get
its second requester. After any other cycle with grants the turn moves past
the last partition granted. Each granted partition's pointer moves past the
last of its own requesters granted. This gives the following bounds.

.. list-table:: Fairness
   :header-rows: 1
   :widths: 22 78

   * - Level
     - Rule
   * - Within a partition
     - A requester that stays eligible is granted before its partition makes
       16 other grants.
   * - Across partitions
     - A partition that has an eligible requester and a grant left is
       granted within two cycles that have grants. A fill that waits behind
       fills of other partitions is granted within four. Each cycle with
       grants that does not grant a partition brings the turn at least one
       partition closer to it.

The invalidation sequencer has priority over all other requesters. It takes
both lanes of one cycle and is charged to no partition, and no grant is made
in the cycle after it either, so that no lookup granted later can reach the
ports together with INVAL.

With ``BUDGET_PERIOD`` = N > 0, a period counter counts N cycles from reset.
Each time it wraps, every partition's remaining budget is loaded from its
``BUDGET``, and the grants decided in the wrap cycle are charged to the period
that ends. Every grant, lookup or fill, takes one unit from its partition's
remaining budget. A partition with 0 remaining gets no grant, and one with 1
remaining gets at most one grant in that cycle, on either lane. With N = 0 no
budget applies. Because a fill is a request of its own partition, a partition
whose walks are frequent spends its own budget and never takes a grant from
another.

The grant, the budget charge and the pointer update complete in one cycle.
The next budget state is prepared for a charge of zero, one and two from the
state at the start of the cycle, so that the charge only selects among the
three at the end of the loop. The partitions' worst-case latency analysis is
built on that loop, and it must close with at least 2.5 ns of setup slack at
the slow corner in the base revision to leave room for the reclaim ECO
(section ECO readiness).

Waiting sets, fills and bypass
==============================

There is one walker per partition. The compare stage (A+6) registers the
outcome of every lookup, and the waiting sets decide a lookup of partition p
that missed, by a plain miss or a permission miss, in the next cycle, the
decision cycle (A+7):

* If walker p is idle and not reserved for another port, the lookup starts it
  (result WALK, ``walk_start[p]`` pulse).
* Otherwise, if p's waiting set is released in the decision cycle, the result
  is RETRY.
* Otherwise the port joins p's waiting set (result WAIT).

Only one walk starts a cycle, because the walk requests share one bus to the
walkers. When the misses of both pipes could start the walkers of two
different partitions, one of them starts its walk and the other gets RETRY,
and its partition is passed over. A partition that is passed over is owed a
start until its walker next starts, and the partitions owed are ordered by
the cycle in which they were passed over. Pipe A's miss starts first, unless
pipe B's partition is owed and pipe A's is not, or pipe B's was passed over
earlier. A pipe B miss of the partition whose walk pipe A starts is decided
like any other miss on a busy walker.

The walker answers the port it walked for directly on lane W, so that port is
never in its own walker's waiting set. The lookup core keeps its own
``walker_busy[p]``. It is set on a start and cleared by ``walk_end_nofill[p]``
or by the fill's write or drop (``fill_done[p]``).

Fills
-----

A successful walk that was not cancelled raises ``fill_request[p]`` and holds
it, with its ``fill_request_t``, through the cycle of ``fill_done[p]``. The
fill unit prepares each partition's fill on its own. It copies the request
and reads the valid bits of its set through a third read port of the store,
and only then offers the fill to the arbiter as a requester of partition p.
The port reads one set a cycle, and the partitions whose fills wait for it
take it in turn, so a fill waits at least two cycles before it can be
granted, and up to three more while fills of other partitions read their
sets. No fill waits for another partition's grant. Every write of the main
TLB comes through the fill unit, which also applies it to the kept valid bits
of every other fill of the same set, so those bits stay exact until the fill
is written. An invalidation's clear is the one other change, and it restarts
every preparation. A fill counts as prepared from the cycle in which its set
is read until it is written. At the grant the fill unit picks the way from these registers and
the partition's current ``WAY_MASK``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Action
   * - ``replace_valid`` and the way is in ``WAY_MASK[p]``
     - Write that way.
   * - ``replace_valid`` and the way has left the mask
     - Clear that way's entry (valid 0), no macro write.
   * - An invalid way in the mask
     - Write the lowest such way.
   * - Every way of the mask valid
     - Write the first mask way at or after p's round-robin pointer (way 0
       after a core reset), and move the pointer past it.
   * - Empty mask
     - Drop the fill, no write.

``fill_done[p]`` is the registered grant, high in the write, clear or drop
cycle. A dropped fill still takes its grant and one unit of its partition's
budget. A ``WAY_MASK`` write therefore applies to fills granted after it, and
a fill granted in the cycle of the write may use either mask. A partition with
an empty mask is still translated, but its results are cached only in the
micro-TLBs.

Release
-------

Every event that ends a walk or a pending fill releases p's waiting set in
the cycle it happens:

* the fill's write, clear or drop (``fill_done[p]``),
* ``walk_end_nofill[p]`` (a fault, or a walk cancelled by an invalidation),
* an invalidation that affects p, in its clear cycle,
* a HIT of the port for which walker p is reserved, in its decision cycle
  (section Reservation).

A miss of p whose decision cycle meets any of these releases, and that does
not start the walker, gets RETRY. A cancelled walk still in flight keeps
walker p busy until it ends, and releases the set again then. With these
rules no port waits on a walker that has already finished.

Reservation
-----------

Each walker has a rotating pointer over port numbers. When p's waiting set is
released and walker p is not reserved, the walker is reserved for the first
released port at or after the pointer, and the pointer moves past that port.
A port that gets RETRY because of the release counts as released and can be
chosen. A release does not move a reservation that is still held.

While the walker is reserved, only that port's miss may start it, and other
misses of p join the waiting set. The reservation ends when that port's
replay starts the walk, or when the replay hits in its decision cycle (a hit
on the fill written in that cycle included). Such a hit releases the set in
the same cycle, so the next port is chosen from it. Every waiting port is
therefore served within a bounded number of walks of its partition. A
released port that did not replay would keep the walker reserved, so a port
always replays after a release.

Wait bound
----------

Let K be the number of other ports that miss on partition p while a port
waits for walker p. The port waits for at most K + 1 walks of those ports:
the walk that is in flight at its decision, or that starts in its decision
cycle because pipe A decides first, and then one walk for each port that the
rotating pointer can choose before it. Each release with the walker
unreserved chooses the first released port after the last one chosen, and a
port that is in the set, or gets RETRY at the release, is a candidate, so no
other port is chosen twice before the waiting port. This holds while the
ports miss on pages that no other waiting port asks for and no invalidation
ends a walk. A released port whose replay hits leaves the set without a walk.

In cycles, counted as the testbench counts latency (8 for an uncontended
main-TLB hit, section Pipeline and latency), the wait is at most::

   8 + K + (K + 1) * (W + 15 + 2K) + W + 1

with W the time of one walk from ``walk_start[p]`` to its answer on lane W.
The terms come from the pipeline and the walk unit as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Cycles
     - Reason
   * - Acceptance to the start of the walk in flight
     - 8 + K
     - Decision at A+7, ``walk_start`` registered one cycle later, behind
       at most K grants to other ports of the partition.
   * - Walk that reads only its leaf (W)
     - 12 + G + L
     - Walker start and a walk cache lookup (6 cycles, and up to 3 more
       while other walkers look up, since lookups are granted round robin),
       the wait for a slot start of the partition (G, the longest distance
       between two slot starts of p on the wheel), the memory's latency from
       AR acceptance to the R beat (L), and 3 cycles from the beat at the
       pins to lane W.
   * - Answer to fill write and release
     - 6 + K
     - The fill unit copies the request and reads the valid bits of its set
       before it offers the fill (3 cycles, and up to 3 more while fills of
       other partitions read their sets), and the fill then waits behind at
       most K grants of the partition's ring.
   * - Release to the next walk start
     - 9 + K
     - Release vector and the port's input register, the miss register, the
       arbiter's register, grant, the pipe to the decision at A+7 and
       ``walk_start``, behind at most K grants.
   * - Own walk to the response
     - W + 1
     - The port registers the answer from lane W and loads its response
       register.

With ``SLOT_TABLE`` = 0xE4E4E4E4 and ``SLOT_CYCLES`` = 4, G is 16 cycles. A
walk whose level-2 pointer is not cached adds a second walk cache lookup (4
cycles, and up to 3 more while other walkers look up) and a read of up to
G + L + 3 cycles, and one whose level-1 pointer is not cached adds one more
read, so W grows by those for each such walk. The contention
run caches the pointer before it measures, so its walks read only the leaf.
An AR that
the interconnect does not accept at once adds its acceptance time to each
read, and budgets, which may hold the partition's grants until the period
wraps, add their stall to every step that waits for a grant of the port's
partition. The terms count one cycle for each grant. While two other
partitions take both lanes, a partition's grant can come one cycle later
(section Budgets and arbitration), which adds that cycle for each grant that
the port waits behind. Only a fill that waits behind fills of other
partitions can be granted up to three cycles later.

Apart from the fill's read and the grant cycles above, misses of other
partitions add to the wait only where the port's miss, or
that of the port for which walker p is reserved, could start walker p while
another partition's walk starts in the same decision cycle. That miss then
gets RETRY and is decided again 8 + K cycles later. Partition p is passed
over at most three times before walker p starts, once for each other
partition: from the first time on it is owed a start, and only partitions
owed before it can start ahead of it, each at most once, since a partition
that is passed over again is owed after p. With R such RETRYs in the wait,
which is at most 3(K + 1), the wait is at most::

   8 + K + (K + 1) * (W + 15 + 2K) + W + 1 + R * (8 + K)

For a port alone on its partition (K = 0), that is 2W + 24 + 8R cycles, at
most 2W + 48.

Fill bypass
-----------

A fill writes through port 0 while pipe A may read the same set through
port 1. Read data of an address written in the same cycle is a mix of old and
new bits in silicon (X in the behavioural model). Every lookup therefore
compares against the fills written from its macro read cycle (A+4) through
its compare cycle (A+6), both included. If such a fill wrote the lookup's set
and way, the lookup ignores the macro data of that way and uses only the
write, the newest of several to one way. A clear also counts as a write.

A fill written in the lookup's decision cycle (A+7) is not seen by the
compare. Its data stand in the fill unit's registers, so it is checked
against the lookup's set, tag and partition, and a match with the needed
permission gives HIT. Any other miss of the fill's partition decided in that
cycle gets RETRY, because the write releases the set. A lookup that compares
before the fill's write is thus released by it, and one whose decision cycle
is at or after the write hits. A page is never walked or filled twice for the
same miss, and no port joins a walker that has already finished.

A fill written in the decision cycle can replace the way that the lookup hit
in its compare. The lookup still returns that hit, as it does for a fill
written after its decision.

Invalidation and completion
===========================

Software writes ``INV_PAGE`` and then ``INV_CMD`` (scope all, partition or
page). The sequencer accepts one command at a time and takes both grants of
one cycle for it. Lookups granted before it finish with the old state, and
lookups granted after it see the cleared state.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - 0
     - ``inval_accept`` and the request to the arbiter. Both lanes are
       granted to the invalidation at the end of the cycle.
   * - 1
     - Clear cycle. No grant is made and no fill is offered. The valid flops
       of the affected entries are cleared at its end, ``walker_inval`` is
       high, and the waiting sets of the affected partitions are released.
   * - 2
     - A held fill request of an affected partition has been dropped, and
       ``walk_end_nofill[p]`` releases its set again.
   * - 4
     - Earliest cycle in which a fill can be granted again.
   * - 5
     - INVAL on lane A.
   * - 6
     - The ports clear their micro-TLB entries.
   * - 7
     - Earliest cycle with ``inval_drain`` high.

The clear covers all entries, every entry owned by the partition, or every
entry of the partition in the page's set. It also drops the hits of the
recent writes (section Fill bypass) of the affected entries. The way of such
a write still masks the macro data for lookups in flight, because that data
is older than the write.

The clear cycle falls after the write of any fill granted before the
command, so such a fill is written and then cleared. No fill is granted in
the invalidation's grant cycle or its clear cycle, and the clear restarts the
fill unit's preparation, so no fill is written in the two cycles after the
clear cycle. A walker holding a fill request of an affected partition drops
it at the end of the clear cycle, so that fill is never granted.

The walkers clear their walk cache entries (all of them for scope all, every
entry of the partition otherwise). A walk in flight for an affected
partition, or one started in the clear cycle, is marked cancelled. It still
answers its port, with ``cacheable`` = 0, and fills nothing. Any answer that
leaves on lane W at or after the clear cycle carries ``cacheable`` = 0 for an
affected partition.

INVAL always leaves from the decision stage of pipe A, four cycles after the
clear cycle, in its place in the lookup stream. Every result of a lookup
granted before the invalidation leaves before INVAL, and every result of a
lookup granted after it leaves later, on both lanes, so no older result can
fill a micro-TLB after INVAL.

The command completes (``INV_CMD`` busy falls) after three steps in order:

#. The INVAL broadcast has reached all 16 ports.
#. No walk of an affected partition is in flight. The sequencer tracks every
   affected partition from the clear cycle until it sees ``walk_active[p]``
   and ``walk_start[p]`` both low in one cycle.
#. A drain round has seen all 16 ports drained. The sequencer raises
   ``inval_drain``. Each port counts every response already in its response
   path (request stage hit, response queue, output register), and raises
   ``port_drained[n]`` once all of those have been taken by the master. It
   holds it until ``inval_drain`` falls.

A drain round starts only when every ``port_drained`` is 0, so a round cannot
complete on the flags of the previous one. The drain round is needed because
a response produced before the command can sit in a port's queue while its
master holds ``pN_rsp_ready`` low. The result is the rule that the interface
specification gives to software: once ``INV_CMD`` reads not busy, no response
carries a translation of an affected partition that was cached or walked
before the clear cycle.

AXI master and time wheel
=========================

One AR register drives the AR pins. The time wheel has 16 slots of
``SLOT_CYCLES`` cycles each (0 acts as 1). Slot i belongs to partition
``SLOT_TABLE[2i+1:2i]``. Slot 0 begins at the third ``clk`` edge after
``rst_n`` rises, the first edge after the domain leaves reset.

A walker loads the AR register only at the edge that begins a slot of its
partition, and only if the register is empty or its request is accepted at
that edge. ``axi_arready`` drives the register's enable directly. A request
that the interconnect does not accept within its slot stays in the register,
as AXI requires. At each slot start at which the register holds another
partition's request that is not accepted at that edge, the slot owner's
``LOST_SLOTS`` count increments (saturating at 0xFFFF). The worst-case
analysis of a partition therefore needs the interconnect's bound on AR
acceptance, and ``SLOT_CYCLES`` must be set at least to that bound.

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
is dropped. A request carries only IPA[39:12] past the port, so the record's
IPA field has [11:0] = 0.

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
The cache is direct-mapped. Partition p owns entries 64p to 64p+63:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Entries
     - Index
     - Contents
   * - 64p to 64p+31
     - IPA[34:30]
     - Level-1 table descriptors (pointers to a level-2 table)
   * - 64p+32 to 64p+63
     - IPA[25:21]
     - Level-2 table descriptors (pointers to a level-3 table)

The macros hold the rest of the key as a tag and the next table's address. The valid bit and the partition of every entry are in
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

An ``INV_CMD`` write waits in the register file until the sequencer accepts
it. If the synchronized request falls before that, which only
``reg_rst_n`` can cause, the command is dropped and has no effect, so that
the first access after the reset is captured at once instead of waiting
behind a command that a port may hold up for any time.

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
     - Both clock ports at 40 ns (25 MHz), ``test_mode`` = 1, so the reset
       synchronizers are bypassed. ``scan_en``, which switches between shift
       and capture in every pattern and opens every clock gate through its
       test enable, is timed as a port with 0 to 10 ns against the mean
       arrival of each clock, for setup and hold.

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

The outline is frozen at 3,145.94 x 2,516.00 um (7.915 mm2). It was derived
once, at RTL freeze, from the scan netlist of that time (layout run 49):
cells and macros over the core at 54% utilization, with the die 1.25 times
as wide as it is tall. Later netlists, spare cells and both ECO revisions
are placed into the same outline, and the floorplan check holds every
layout to it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells of the scan netlist before placement
     - 1.172 mm2 (88,490 cells)
   * - Macros
     - 3.039 mm2
   * - Core for 54%, cells and macros over 0.54
     - 7.799 mm2
   * - Core, a whole number of sites and rows inside margins of 10.12 um
       (22 sites) and 10.88 um (4 rows)
     - 3,125.70 x 2,494.24 um (7.796 mm2, 54.0%)
   * - Die, 1.25:1
     - 3,145.94 x 2,516.00 um

The plan's estimate was 1.30 mm2 of cells for 90,000 placed cells. The block
measures about 109,000 cells after placement and about 121,000 after the
clock tree, repair and antenna buffers (layout run 49), at 10 micro-TLB
entries a port. The difference is the valid and owner store of the main TLB
(2,048 entries of valid bit, owner partition and recent-write tags kept in
flops for the single-cycle lookup), about 27,000 cells that the plan counted
at about 12,300, and the buffers that placement and the tree add. Cells are
small, so the cell area stays under the estimate.

Bands
-----

The middle of the die holds two rows of four 512x32 macros and a north row of
four 256x32 macros. The height that the three macro rows leave (1,264 um) is
shared among the other bands in the ratio 50 : 930 : 150 : 130, which the
global-route trials of layout runs 6 to 12 arrived at: the spine between the
TLB rows carries the valid and owner store, and a tall spine spreads it
thinly enough to route.
Each macro row's top edge sits 0.8 um above a multiple of 6.9 um.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Band, south to north
     - Height (um)
     - Contents
   * - South channel
     - 50
     - Pipe B capture registers of TLB row 1
   * - TLB row 1
     - 417
     - Four 512x32 macros, mirrored (MX), port 0 facing the spine
   * - Spine
     - 933
     - Lookup arbiter, pipes A and B, valid and owner store, fill unit,
       waiting sets, invalidation sequencer, and the port regions at its
       west and east ends
   * - TLB row 2
     - 417
     - Four 512x32 macros (R0), port 0 facing the spine
   * - Middle channel
     - 150
     - Walk return, walk cache and fault queue write paths
   * - North macro row
     - 398
     - Walk cache and fault queue macros (R0)
   * - North band
     - 130
     - Walkers, AXI master, register file, fault queue control, under their
       pins

The macros of each TLB row are spread over the whole core width. Row 1 has
40 um channels at the core edges and three inner channels of 104 um. Row 2
has 25 um channels at the core edges, where no pin lies, and inner channels
of 62, 218 and 62 um, so that its wide centre channel carries the walk
unit's and the register file's wires and the clock trunk to the spine. The
north row is 2,299 um wide, with 40 um between the macros of each pair and
300 um in its centre. Soft blockages cover the channels between the macros
of a row, 210 um deep from both ends, since the placer otherwise fills them
with logic whose wires crowd the channels.

The sixteen ports stand in placement regions of 640 x 104 um at the west
(ports 0 to 7) and east (ports 8 to 15) ends of the spine, stacked from its
north end, next to their pins.

Macros block met1 to met4, so no signal crosses one. Each macro has a 10 um
halo, sits on the manufacturing grid, and is either flush with the core edge
or leaves rows at least 14 um tall beside it. The registers that capture a
macro's read data are placed in the rows in front of its data pins by the
floorplan script, because the data pins may drive only 27.6 fF.

Port bands and pins
-------------------

A port with 10 micro-TLB entries is about 2,750 cells and 1,000 flops
before placement. Each entry compares the lookup key and, apart from it, the
page of an invalidation, so that a hit completes in an invalidation cycle.
After placement the port and its buffers are about 3,200 cells in 0.046 mm2,
so its region of 640 x 104 um (0.067 mm2) is about 69% full, which leaves
the routed repair room for its hold and slew cells (``runs/port_band.rst``).

Each of the west and east edges carries 816 pins, 102 for each of its eight
ports. A port's pins sit on met3 at a pitch of 2.72 um (four met3 tracks), so
they span 277 um of the 319 um of die edge in front of the port's region. The
north edge carries 313 pins on met2 at a pitch of 4.6 um (about 1,440 um in
all). The side of each group is given in the integration notes, section Pins.

Each constant output, such as ``axi_araddr[2:0]``, and each register input
that synthesis leaves constant has a tie cell of its own beside the cell
that it feeds, so that no constant net runs across the die.

Clocking and clock-tree targets
===============================

The ``clk`` tree must keep insertion delay at or below 4.0 ns and skew at or
below 0.6 ns at every corner, over every register and macro clock pin, because
the fabric and CPU cluster beside the block are balanced to that figure. The
clock enters at the middle of the north edge. A buffer at the pin drives the
trunk to the die centre, about 1.2 mm south, where the first of five levels
of quarters stands. Every node cuts its registers into four parts of equal
count, and the four buffers of the next level stand together at the node,
each driving one wire to the middle of its part. The last level's buffers
drive leaf buffers that stand in the middle of their registers, at most
200 um across, and a last-level buffer is copied for every cluster of
leaves within 300 um. The 194 clock gates are moved to the middle of their
registers. Their drivers stand at the second level's nodes, each for up to
eight gates within 400 um, and behind each gate one buffer per cluster of
leaves drives the gate's leaf buffers, so that a gated register is as many
stages from the pin as a free one. Delay cells at the last level's buffers
and at the gate drivers even out the branches, first on the placement, then
again on the global routes, which see the wires go round the macros, and
last on the extracted routed wires in a closing stage after the antenna
repair. That stage also counts the antenna buffers that stand in front of
macro clock pins, and it only takes delay cells out of a branch, swaps one
for a shorter one, or adds them beside its buffer, with every other cell
held in place. Before it balances, the stage puts a repeater (a clkbuf_16
halfway along) on every net of the tree whose loads see more than 0.65 ns
of slew in its extraction, which reads clock slews about 12% under
sign-off's. A repeater adds a stage, so the stage takes its target from the
latest branch before the repeaters, and a repeated branch that ends later
stays late alone. The branches are timed by their latest register, so the
stage then raises every leaf buffer that ends more than 0.45 ns before the
latest leaf with delay cells at its input.

The budget below is for ss_100C_1v60 on sign-off's extracted wires. A
clkbuf_16 stage that drives one trunk of about 1 mm costs about 0.55 to
0.7 ns there, and one that drives a cluster of leaves or registers about
0.3 to 0.5 ns. The measured column is the latest register of layout run 53.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Budget (ns)
     - Run 53 (ns)
     - Skew budget (ns)
   * - Port and pin buffer, trunk to the centre (1.2 mm)
     - 0.65
     - 0.69
     - 0
   * - First level, to the quarter nodes (0.8 to 1.4 mm)
     - 0.70
     - 0.75
     - 0.10
   * - Second level, or the gate drivers
     - 0.60
     - 0.61
     - 0.10
   * - Third level, or the clock gate
     - 0.60
     - 0.79
     - 0.10
   * - Last level, or the buffer behind the gate
     - 0.55
     - 0.93
     - 0.10
   * - Leaf buffer and its wires to the registers
     - 0.50
     - 0.52
     - 0.10
   * - Delay cells left after balancing
     - 0.10
     - 0
     - 0.10
   * - Total (limits 4.0 and 0.6)
     - 3.70
     - 4.26
     - 0.60

The run 53 column is its latest branch, whose third-level buffer stood north
of TLB row 2 and whose leaves lay south of it, so that both its trunks went
round the macro row. The record of the clock tree's runs gives the
distribution of all branches.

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

Spare cells
-----------

Spare cells are placed in two groups, one beside the arbiter's grant logic
(``u_lookup_core.u_arbiter``) and one beside the fault queues
(``u_walk_unit.u_fault_queues``), which also hold the interrupt registers
``irq_q``. Each group stands around the cell of its unit that is nearest the
unit's centroid, since the centroid of the fault queues falls on the halo of
their SRAMs. The placement step makes the spares right after the scan chains
are stitched, and repair and legalization then place them like other cells.

Every spare has a tie cell (``conb_1``) of its own. All its inputs but the
clock are tied low, so a spare flop is held in reset and no spare output
switches. The outputs are left open. The flops are clocked from ``clk``, so the clock
tree puts them on its leaves like any register. The gates and tie cells are
kept from repair (dont_touch). The flops are not, because the clock tree
builder moves every register's clock pin and refuses a cell under dont_touch.
The instances are named ``spare_arbiter_*`` and ``spare_faults_*`` with the
cell type and a number, for example ``spare_faults_a21o_3`` and its tie cell
``spare_faults_a21o_3_tie``.

The counts follow from the four partitions, each of which gets one new
register in each ECO. The flops have an asynchronous reset, as the registers
next to them do, so that the new bits reset off in the same way as the RTL
and the proof can match their reset state. Twice the needed flops are
placed, so that each ECO keeps four in reserve for a later fix. The reclaim
revision as built takes all eight flops by the arbiter, four for the reclaim
bits and four for the registers that tell whether each partition is busy
(section ECO layout), so it keeps none in reserve there.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 34 8

   * - Cell
     - Slot reclaim needs
     - Placed
     - Queue overflow needs
     - Placed
   * - ``dfrtp_1``
     - 4, the reclaim bits
     - 8
     - 4, the overflow flags
     - 8
   * - ``mux2_1``
     - 4, a bit loaded from a ``CTRL`` write or held
     - 4
     - 3, ``FAULT_STATUS[16]`` selected by partition
     - 4
   * - ``a21o_1``
     - 4, a partition in budget, or reclaiming with no request in budget
     - 4
     - 8, a flag set or held, and each flag ORed into ``irq``
     - 8
   * - ``nor4_1``
     - 4, first level of the 16-input any-request term
     - 4
     - 4, a record dropped on a full queue
     - 4
   * - ``nand4_1``
     - 1, second level of the any-request term
     - 4
     - 4, a flag cleared by a register write
     - 4

A nand4 or nor4 also serves as a gate of two or three inputs, with its other
inputs on its tie cell's high or low output, so the gates beyond the counts
above cover the decoding and inversions that the ECOs' netlists may need.

Scan, clock leaves and equivalence
----------------------------------

The spare flops are plain flops and are in no chain, so the floorplan check,
which counts the scan flops in chains, sees none of them. A spare flop that
an ECO takes is swapped in place for its scan twin (``sdfrtp_1``, five sites
wider) and linked into the nearest chain of ``clk`` between two of its flops,
as every new flop must join an existing chain. Each ``clk`` chain that
passes within 100 um of the two groups holds 637 or 638 flops, so each has
room for more than 360.

Each spare flop already hangs on a clock leaf, so an ECO that uses it adds
no clock sink. The leaves nearest the two groups drive 2 to 14 registers,
against 16 on the largest leaf of the tree, so a new flop beyond the spares
also finds a leaf with room.

The spares drive nothing, so they lie outside every cone that the equivalence
proofs compare, of the layout netlist against the RTL and against the
synthesized netlist. The spare flops appear there as extra registers with no
partner, and no entry of the sign-off configuration names them.

Each revision's behaviour at the pins and registers is given in the
interface specification, sections Revision reclaim and Revision overflow.
Its RTL change is a patch in ``eco/`` against the frozen RTL, which stays as
it is. ``make eco-rtl-NAME`` applies the patch to a copy in
``build/eco/NAME/rtl``, for NAME ``reclaim``, ``overflow`` or ``both``, and
``make eco-bench-NAME`` builds the testbench on that copy and runs every
base run and the revision's own. The reference model and the testbench take
each revision under a define (``ECO_RECLAIM``, ``ECO_OVERFLOW``) that only
the revision's build sets, so the base build is unchanged. ``make
eco-patches`` applies each patch alone and both in either order, with
``patch`` and with ``git apply``.

Each revision is signed off as a variant of the ``mmu`` configuration, so
that the locked limits apply to it unchanged. ``signoff/mmu.toml`` takes a
``revision`` variable (``base`` by default) and includes
``signoff/mmu-REVISION.toml``, which names the design description, the
revision's netlist and layout, and for an ECO a [frozen] table against the
base revision's routed layout and a goal of at most 400 cells added and
moved. ``make eco-design-NAME`` writes the revision's design description,
and ``signoff run signoff/mmu.toml -D revision=NAME`` then checks it. The
[frozen] table keeps the ports, the pin shapes and their order, the outline
and every shape on met5, where the grid's top straps are the only shapes.

The sign-off bench takes at most twelve runs, and the base uses twelve.
In a revision's description its own test therefore shares a run with the
``sets`` test, which checks the main TLB's sets and way masks, in place of
the ``sets`` run (``+test=overflow +seed=13 +then=sets``, for example).
The bench asserts and releases both resets between the two tests. With the
revision's test alone in place of the ``sets`` run, the overflow revision's
bench caught 25 of 30 drawn mutants and 13 of 20 in control logic, under
the bars, since the ``sets`` test is the one that reaches the main TLB's
valid and owner bits. ``make eco-bench`` still runs all thirteen runs of
each revision.

ECO layout
----------

``make eco-layout-NAME`` builds a revision's layout from the base's final
database in ``build/flow``, and writes ``synth/mmu.v``, ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.gds`` under
``build/eco/NAME/flow``. The steps are these:

#. The revision's RTL is synthesized with the base's script and options.
   A revision can keep modules whole and read constraints of its own. The
   reclaim revision keeps the arbiter whole and the stand-ins for the budget
   flags as nets (``eco/reclaim.sdc``).
#. ``scripts/eco_patch.py`` computes the patch. It simulates the base's
   routed netlist and the revision's netlist on the same random words at
   every register output, macro output and input port, which pair by name,
   and finds the register, macro and output inputs whose function changed.
   Each of these is built from the revision's gates, back to nets whose
   function the layout already has. A layout gate of the same kind that
   serves only inputs that change takes the new inputs in place of a copy.
   Nets that looked equal are confirmed on a second draw, and the patched
   netlist is checked on a third draw before the patch is written.
#. A revision can give cuts (``eco/NAME.cuts``), each a net of the base
   layout, or a register's output named as ``REGISTER/Q``, paired with the
   revision's net that takes its place. The loads of the layout net, and of
   every other layout net with its function or its complement, read the
   revision's value in the simulation and move to the revision's net in the
   patch; a scan chain's input keeps the register's own value. Every such
   net is first proved equal to the cut with the SAT solver of Yosys,
   because repair made nets that agree with a flag on every random draw and
   differ from it in rare states. A net that fails the proof keeps its
   loads. Logic behind the cut that the layout computes in the same way
   then matches and stays, and only the cut's own cone is built. The cuts
   hold only where no register, macro or output input behind them changes
   function: the patch stops if one does, and ``make test-eco-cuts-reclaim``
   shows it refusing a cut file with the budget flags of two partitions
   swapped. A cut file can also give a revision net anew as one gate on cut
   nets, where the revision computes the same function in another way. The
   check on the third draw compares the patched layout with the revision's
   own netlist, without cuts.
#. ``make eco-patch-equiv-NAME`` applies the patch to the base's database
   as the ECO stage does, stops before placement, and proves the patched
   netlist equal to the revision's RTL with the same equivalence job as the
   routed netlist, in minutes and before any layout.
#. ``flow/eco_layout.tcl`` opens the base's database, removes the fillers
   and applies the patch. New gates start at the place of the layout gate
   that they stand for, or in the middle of the cells that their nets
   reach, and each input takes the nearest of the nets that carry its
   function. Each new register takes the spare flop nearest its loads,
   or, where the revision names the registers of a critical loop
   (``eco_spare_toward_NAME`` in ``eco/eco.mk``), nearest those of them
   that its loads reach. A spare of another drive strength serves, and the
   register takes the spare's strength. The spare is swapped in place for its scan twin under the
   register's name, keeps the clock leaf that the tree gave it, and joins
   the scan chain of the nearest flop of ``clk``, ahead of that flop. Gates that drive
   nothing after the patch are removed.
#. The new and swapped cells are legalized with every other cell locked.
   Where the revision asks for it (``eco_buffer_patch_NAME``), the design
   repair then buffers the patch's nets on wires estimated from the
   placement, with every other net held by dont_touch, and its buffers are
   legalized in the same way. The touched nets are routed again,
   incrementally, and the routed repair runs as in the base flow, with the
   ECO's margins and four rounds, and with the repair's extra rounds where
   the revision asks for them (``eco_more_rounds_NAME``).
#. The base's antenna, fill and GDS steps follow in the revision's folder.

The SRAMs, the grid, the clock tree, the pins and the outline are not
touched. ``make eco-check-NAME`` checks that every new register hangs on
a clock leaf buffer of its clock and gate, the nearest or one within the
leaf span of 200 um, with at most 16 registers on that leaf, and that it
sits in a chain of ``clk``, traced through the tree's buffers, gates and
the delay cells of the branch balance, which the [frozen] figures do not
show. ``make
eco-equiv-NAME`` proves the routed netlist equal to the revision's RTL, and
``make eco-scan-NAME`` shifts through its chains. The records of the two
ECOs are ``runs/eco_reclaim.rst`` and ``runs/eco_overflow.rst``.

The reclaim revision leaves the arbiter's lane assignment, its grant
select, the partitions' pointers, the turn and the charges as they are, and
brings the reclaiming partitions to them through one of the assignment's
inputs: ``lane_one`` stands for the budget flag ``allow_one``. It is the
budget flag, or the reclaim bit in a cycle in which no partition in budget
is busy (interface specification, section Revision reclaim). The flag for
two grants stays the base's, so a spent partition takes one grant at most.
Whether a partition is busy is kept in a register of its own, ``demand``,
loaded from the next state of the miss registers and of the fill unit's
prepared fill (``fill_offer_next``), so that every term of ``lane_one`` is
a register and it comes as early in the loop as the budget flag does. The
layout patch moves the loads of the four budget flags (``eco/reclaim.cuts``)
and adds the four ``demand`` registers, and the logic behind the cuts stays
the base's.

An earlier form of the patch also reclaimed the lane that a single grant in
budget leaves empty, and let a lone reclaiming partition take two grants.
Its stand-ins for the budget flags and the turn pointer depended on the
partitions' eligible requesters and came 5 ns late for the lane assignment
of the base layout, which takes 6 ns after the budget flags. A cut at the
lane flags themselves, lead and follow, with the reclaimed flags ORed in,
did not hold: 140 inputs behind it changed function, among them every
``miss_grant`` bit and 41 bits of pipe B's request register, which the
patch would have had to build again. Both trials are recorded in
``runs/eco_reclaim.rst``, with the loop's slack at ss after the ECO
against the base's.

Both revisions pass every base run and their own, alone and together
(``make eco-bench`` and ``make eco-bench-both``, with the present sets
test). The overflow
run was also seen to fail on a copy of the overflow RTL in which the clearing
write wins over a drop in the same cycle: only the sweep step that drops in
the clearing cycle failed (``FAULT_STATUS`` read 0x00000040, expected
0x00010040). ``make eco-patches`` was seen to fail on an overflow patch with
one context line changed.

The table gives the function checks of the sign-off command, ``signoff run
signoff/mmu.toml -D revision=NAME --only lock,design,bench,mutants,coverage``,
run on each revision with the sets test of section Verification plan in its
present form, which fills the main TLB under one-way masks and clears the
partitions in four rounds. The revisions' layouts do not depend on the
bench, and their whole sign-off runs with the release bars
(``runs/release.rst``) were made with the earlier sets test, which cleared
the partitions in two pairs after a fill that took the lowest free way.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Base
     - Reclaim
     - Overflow
   * - Bench runs
     - 12 pass
     - 12 pass, the reclaim test sharing a run with the sets test
     - 12 pass, the overflow test sharing a run with the sets test
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants, control
     - 95% (19 of 20)
     - 95% (19 of 20)
     - 95% (19 of 20)

The two exclusions of the base apply unchanged, and the base's two
survivors (section Verification plan) survive in each revision.

With the earlier sets test the reclaim revision's control draw had a third
survivor: the write enable of one owner flop of the valid and owner store
(set 67, way 1) stuck at 0, so that a fill leaves the flop's old value.
Lookups compare the owner that the macros hold, so the flops matter only to
the clears of partition and page scope. The earlier test cleared partitions
1 and 3 and then 0 and 2, and which partition filled which way followed the
order in which the fills arrived. In the reclaim revision the sets test
runs after the reclaim test, from another state of the bench's random
source, and the flop came to hold partition 0 or 2, whose wrong value the
pairs could not tell apart; the base's run caught the same mutant. The
present test places every partition in a known way and moves the
partitions between ways from round to round, so that each entry holds both
values of each owner bit, and a nonzero owner, at a clear that takes one of
the two values and not the other. It catches the mutant in the reclaim
revision (run ``test=reclaim,seed=12,then=sets``) and in the base (run
``test=sets,seed=11``). Six further changes to copies of the store were
each caught by the sets run alone: the owner flop left unwritten in sets
300, 450 and 505, the high owner bit held at 0 in set 200 and at 1 in set
100, and both bits inverted in set 400. In the sets whose pages fault
after a clear (the last ten pages of each port's micro-TLB, in sets 472 to
511), the way of that partition stays empty from then on, so there the
rounds do not reach every value.

A trial of the earlier work refilled every set after a clear of every
partition and then expected hits: the lookups walked for pages of sets 472
and above. Those are the sets whose pages the bench makes fault after a
clear, so they are not filled again; the trial expected hits that the
design rightly did not give.

The earlier form of the reclaim RTL had a third survivor of its own in the
count of two requesters of its reclaim search (``spare_two``), which the
check of ring order after a lone grant from every port was added to catch.
The present form has no such count.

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
     - Sustained micro-TLB hits on all ports, then uncontended main-TLB hits
       one port at a time. Prints ``FIGURE hit_throughput`` (accepted
       requests per cycle, lowest port, in a window where every port hits)
       and ``FIGURE main_hit_latency_cycles`` (largest count from acceptance
       to response of those main-TLB hits, 8 by section Pipeline and
       latency). Every micro-TLB entry is used, and two ports of one
       partition are checked together. Gives the activity for power.
   * - walks
     - Misses and walks at every level on all ports under random stalls,
       blocks at levels 1 and 2, IPAs with bit 39 set, walk cache hits at
       both levels, ports of one partition missing on different pages, and
       way masks of one, two and no ways.
   * - invalidation
     - Every scope in mid-traffic with table changes, commands written one
       to three cycles after a fill with the fill request still held, and a
       master that holds ``pN_rsp_ready`` low with a response from before
       the command.
   * - faults
     - Every fault kind and level, a full queue and its refill, pops,
       records, and ``irq`` with its enable.
   * - budgets
     - The wheel phase from walks of every partition, AR handshakes with
       ``axi_arready`` stalls that overrun slots, ``LOST_SLOTS``, changes of
       ``SLOT_TABLE`` and ``SLOT_CYCLES``, and grants per period against
       ``BUDGET`` with one partition walking while another's lookups are
       counted.
   * - registers
     - Reset value and access of every register, unlisted addresses.
   * - axi_errors
     - ``axi_rresp`` errors at each level and stray R beats (``STRAY_R``).
   * - core_reset
     - ``rst_n`` alone in mid-traffic, with the memory model reset by it, and
       a register access and a request in the first cycle after.
   * - register_reset
     - ``reg_rst_n`` alone, swept across the synchronizer window of an
       access, and an access in the first cycle after. Last, an ``INV_CMD``
       write held behind a running command is cut by ``reg_rst_n``, and the
       ``INV_PAGE`` write after it must be acknowledged in time and read
       back.
   * - review
     - Directed cases of the design review: lookups of one page landing on
       every cycle from before to well after its fill, a permission upgrade
       after a read, a walk cancelled by an invalidation while a second port
       waits on it, cancelled walks in all four partitions, and two ports on
       one page in one cycle.
   * - sets
     - Fills all 2,048 main-TLB entries over every set, way and partition,
       each partition under a one-way mask that turns from quarter to
       quarter of the sets, checks that each page then hits without a walk,
       and clears pages and then partitions to check what each command
       clears. The partition clears come in four rounds (partition 0; 0
       and 3; 1, 2 and 3; 1 and 2), each followed by a refill. The second
       and third refills trade the ways of partitions 0 and 3 and of 1 and
       2, so that every entry's owner flops take both
       values of each bit at a clear that tells them apart. The last refill
       takes the lowest free way.
   * - contention
     - Ports of partition 1 that miss on new pages while others keep walker
       1 busy, two and then four at a time, and one port presented at every
       offset from another's walks. Prints each port's longest wait and
       fails it over the bound of section Wait bound (``+wait_bound=N``
       sets another bound), and fails a request that waits through more
       than K + 3 descriptor reads of its partition. Also a permission miss
       in a way that then leaves ``WAY_MASK`` while a second port waits on
       the walk, and a permission upgrade filled through a second port,
       with the occupancy of the first port's micro-TLB checked.
   * - retries (after contention, in the same run)
     - With ``SLOT_CYCLES`` = 1 and a memory latency of 1 cycle (W = 17),
       port 15 misses on partition 0 next to a partition 1 miss on pipe A,
       while misses on faulting pages of partitions 2, 3 and 1 follow every
       8 cycles, 60 of them. Eight streams start one cycle apart, so that
       one meets every replay of port 15. Fails port 15's wait over the
       bound of section Wait bound with R = 3 (82 cycles).
   * - held_fills (after core_reset, in the same run)
     - With the reset wheel and a memory latency of 1 cycle (W = 29),
       partition 3 has a budget of 1 in a period of 2,000 cycles and the
       others 255. A main-TLB hit on port 4 spends partition 3's unit, so
       port 3's walk is answered at the next wrap and its fill waits for
       the one after. Meanwhile ports 15 and 5, each alone on partitions 0
       and 1, read new pages twice, and each wait is failed over the bound
       of section Wait bound (K = 0). A second round writes partition 3's
       ``BUDGET`` to 0 at port 3's answer, and ports 15 and 5 keep reading
       new pages through the wrap. ``BUDGET`` is then restored, and a read
       of port 3's page must hit the main TLB without a walk.

Assertions in the RTL check that every grant, fill grants included, is charged
to its own partition, that at most one fill is granted a cycle, and that a
partition able to take a grant is passed over in at most three cycles with
grants, and in at most one unless a fill of another partition was granted in
them (arbiter), that an AR is loaded in its owner's slot and
that each ID has at most one read outstanding (AXI master), that a response is
never presented again after its transfer (port), and that the fault queue
macros are never read at a word written in the same cycle.

The sign-off command's mutation check draws 30 mutants over all modules and
20 in the control logic and runs the bench on each. Three survive. The
first two have no test, for the reasons below, which come from reading the
RTL. For the first, a count of the case in every bench run agreed (lane A
met it twice, lane B never). These are reasoned, not proved by a formal
check. The third is a gap of the bench:

- ``mmu_lookup_pipe``, the tag compare of the third recent write stuck at
  1 in lane B. That slot holds a fill written in the lookup's SRAM read
  cycle, and the arbiter never grants lane B in a cycle that grants a fill,
  so whenever lane B holds a valid lookup at its compare the slot is empty.
  The mutant is equivalent at the ports.
- ``mmu_inval_sequencer``, the idle condition of the command capture
  inverted. It differs only if ``INV_CMD`` or ``INV_PAGE`` change within
  about seven ``clk`` cycles after a command is accepted. The register
  port's round trip takes at least about 14 cycles, and since a held
  command is dropped on ``reg_rst_n`` (section Clocks, resets and modes), the
  first access after a cut comes at least about 12 cycles after an
  acceptance. Only test mode, which bypasses the reset synchronizers, could
  shorten that, and the bench checks functional operation alone.
- ``mmu_lookup_arbiter``, the port flag stuck at 0 in the search for a fill
  ahead of the first port. When the leading candidate is a fill and two
  partitions with ports come after it, ahead of another partition's fill,
  the mutant grants the second of those ports and moves the turn to that
  fill, so the first port is granted one cycle later, within the bounds of
  the table Fairness. No bench run makes that pattern, and no test catches
  the mutant yet. It is not equivalent.

The protocol models check the invalidation, replay and fill rules of the
lookup core, walkers and sequencer. The message model covers the commands
between the units and treats a message that a state does not expect as an
error. The pipeline model steps the lookup pipeline cycle by cycle, with the
valid and owner store, the fill bypass, the waiting sets, the reservation and
the fill grant. Both run at two ports, two partitions, one set of two ways and
two pages, and check that no translation older than a completed invalidation
is returned, that no page is present twice, that every request gets exactly
one response in order, and that nothing deadlocks. They leave out budgets, the
time wheel and AXI timing (a walk takes any number of cycles), the fault
queues and the register port, and each is cut further to finish in five
minutes. The pipeline model steps the pipeline as built, with the miss
valid registered next to the arbiter and the decision stage, but leaves out
the ports' input register, the arbiter's ring and the fill unit's
preparation time. ``make model`` runs them outside CI. The document Protocol models gives the cuts, the results, the
differences from the RTL and the bench run that covers each counterexample.
The rules that the models decided are listed below.

Besides the testbench, short project scripts run a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, and the floorplan and scan checks on the placed design.
Timing, equivalence, layout and IR are judged by the sign-off command against
the specification's limits.

Decided by the models
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Question
     - Rule
   * - A walker's fill request is still held when an invalidation of its
       partition is granted.
     - No fill is granted in the invalidation's grant and clear cycles, and
       the walker drops the request at the end of the clear cycle, so an
       affected fill held at the clear is never written (section
       Invalidation and completion).
   * - A HIT answers a micro-TLB permission miss.
     - Every micro-TLB fill replaces an entry of the same partition and
       page, so the page is not held twice (section Results on the lanes).
   * - A port's replay meets a release of its partition and gets RETRY.
     - The port counts as released and can be chosen for the reservation.
       Otherwise it can be passed over at every fill of another port
       (section Reservation).
   * - A release comes while the walker is still reserved.
     - The reservation is kept until its port starts the walk or hits
       (section Reservation).
   * - A miss compares in the cycle in which a release of its partition
       happens.
     - The miss gets RETRY. It is never put in a set that is being emptied
       (section Release).
   * - Which results the ports see before the broadcast.
     - The walkers see the command in the clear cycle and INVAL leaves four
       cycles later, so every answer that leaves lane W after the walkers
       saw it carries ``cacheable`` = 0 and reaches the port behind INVAL.
   * - When a response already in a port counts as delivered.
     - Only when the master has taken it, in a drain round after INVAL
       (section Invalidation and completion).
