================
Protocol models
================

The lookup core, the walkers and the invalidation sequencer share three
pieces of state: the main TLB's valid bits, the walkers' waiting sets and the
fill requests. Their rules decide who walks, who waits, when a page may be
cached and when an invalidation is complete. Two Murphi models check these
rules. They were written before the RTL of the arbiter, pipes, walkers and
sequencer, and the rules they changed are in the RTL. Both are checked with
Rumur at two ports, two partitions, one set of two ways and two pages, which
is the smallest size at which two requests collide on a walker, a way and a
page.

``messages.m``
   The units as message-passing state machines. Every unit takes its
   messages one at a time, in any interleaving the channels allow, and a
   message that a state does not expect is an error.

``pipeline.m``
   The lookup pipeline cycle by cycle, with the valid and owner store, the
   macro read, the compare, the fill bypass, the waiting sets, the
   reservation, the fill grant, the invalidation clear, the broadcast and the
   drain round.

Running the models
==================

You run both with ``make model`` (the include ``model/murphi/model.mk``). The
generated C and the logs go to ``build/murphi/``. Each verifier is compiled
with ``cc -O2 -mcx16 -pthread``, runs on two threads and is stopped after
300 seconds, and a run that is stopped or finds an error fails the target.

``make model-counterexamples`` builds every model once more for each rule
that the models changed, with that one rule set back to its original form
(the switches at the top of each model), and prints the first error of each
run. A variant that finds no error fails the target.

.. list-table:: Results of ``make model``, two threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``messages.m``
     - 13,485,042
     - 58,108,003
     - 138 s
     - no error
   * - ``pipeline.m``
     - 14,277,179
     - 28,955,062
     - 249 s
     - no error

The times are those the verifier reports, with state packing off and other
jobs running on the same host (load about 7 on 15 cores). The pipeline
model is the cut-down version described in section Cutting the pipeline
model, and it leaves less than a minute of the limit. The message model is the cut-down
version described in section Cutting the message model, and the run before
it was stopped at 300 seconds with 36 million states explored and 7 million
queued.

.. list-table:: Results of ``make model-counterexamples``
   :header-rows: 1

   * - model and rule set back
     - first error
   * - ``messages.m``, ``HOLD_FILLS_AT_INVAL``
     - assertion "walk end while walker is not busy" (10,677 states)
   * - ``messages.m``, ``HIT_REPLACES_REMEMBERED``
     - invariant "no page twice in a micro-TLB" (1,007,784 states)
   * - ``pipeline.m``, ``MASK_FILLS_AT_INVAL``
     - assertion "fill write without a granted fill" (755 states)
   * - ``pipeline.m``, ``RETRY_RESERVES``
     - assertion "waiting port passed over too often" (2,389,986 states,
       37 s)

The message model did not change, but its counts differ from the earlier
run's (18,663 and 879,244 states), since the search on two threads need not
reach an error in the same order. The pipeline model's counterexamples are those of the model
with the decision stage and its bound of two passes.

What is checked
===============

.. list-table::
   :header-rows: 1

   * - property
     - how it is expressed
   * - No translation older than a completed invalidation is returned
     - Checked when the master takes a response. Software changes the
       mapping of one page and then writes the invalidation command. Until
       that command completes, the old and the new mapping may both be
       returned. After completion only the new one may.
   * - No page is present twice in the main TLB or in a micro-TLB
     - Invariants over the two ways and over the micro-TLB entries, keyed by
       partition and page.
   * - Every request gets exactly one response, in order
     - A result, release or answer that reaches a port in a state that does
       not expect it is an error, and so is a response into a full response
       register. A port has one request outstanding and takes no new one
       until its master has taken the response, so these checks also fix
       the order.
   * - Nothing deadlocks
     - Rumur's deadlock check (a state with no transition that changes it).
   * - A port in a waiting set is not starved (second review case 4)
     - A bounded invariant, in the pipeline model only (the message model lets
       a unit leave a message untaken for ever, so any port can be starved
       there). While a port has been told WAIT or RETRY and has
       not yet been served, every walk that another port starts on its
       partition is counted against it, and more than two such walks are an
       error (section Passed-over bound). A walk started in the cycle in
       which the waiting port itself hits or starts is not counted.

Rumur's ``liveness`` property means that from every reachable state some
state satisfying the property can be reached. That rules out a port stuck for
good, but it cannot say that a port is eventually served on every path, so
starvation under an unlucky schedule is checked with the bounded invariant
instead. The models do not carry ``liveness`` properties at all, because
Rumur proves them after the search, and in the pipeline model that phase ran
far past the time limit (more than nine million open constraints, proved at
about 7,000 a second). Note that the deadlock check only finds a state in
which nothing can move, not a cycle in which a port waits for good while other
ports make progress. The bounded invariant covers that case for a waiting
port, and nothing covers it for the sequencer.

The message model
=================

Every unit is a state machine that takes one message at a time. The lookup
core handles a miss in one step (it reads the valid bits and the ways and
decides HIT, WALK or WAIT), so the cycle timing of a lookup is left to the
pipeline model.

.. list-table:: Messages
   :header-rows: 1

   * - message
     - from
     - to
     - channel
   * - miss
     - port
     - lookup core
     - one slot per port
   * - HIT, WALK, WAIT, RETRY, release
     - lookup core
     - port
     - the port's ordered queue
   * - ANSWER (with cacheable)
     - walker
     - port
     - the port's ordered queue
   * - INVAL broadcast, drain
     - sequencer
     - port
     - the port's ordered queue
   * - walk start, fill done (write or drop), walker invalidation
     - lookup core or sequencer
     - walker
     - the walker's ordered queue
   * - fill request, walk_end_nofill, command taken
     - walker
     - lookup core or sequencer
     - the walker's ordered return queue

The model contains:

* Two ports, each with its state (idle, lookup, wait, walk), a response
  register, the micro-TLB (two entries at port 0, none at port 1) and the
  drain flags. Port 0's master takes its response at any time, and port 1's
  master takes each response in the step that produces it.
* The main TLB set of two ways (valid, owner, page and the mapping's
  generation), the way masks (partition p has way p), each partition's
  round-robin fill pointer, ``walker_busy``, the waiting sets, the
  reservations and their rotating pointers.
* Two walkers. A walk ends at any time, reads the page table then, and
  answers its port. A read to a read-only page, or a write to a writable one,
  is a translation. A write to a read-only page is a permission fault.
* The sequencer, which clears, sends the command to the affected walkers,
  broadcasts INVAL to the ports, waits for the walks that were in flight at
  the clear, and runs the drain round.
* Software, which changes the mapping of partition 0, page 0 once and writes
  an invalidation of scope all or of that page. Scope partition is left out
  (section What the cut-down models leave out).

Decisions the model makes
-------------------------

* All results for one port, from lanes A, B and W and the release vector,
  reach it in one ordered queue. In the RTL they are separate registered
  wires, and the port takes each in the cycle it arrives. The queue stands for
  the fixed lane timing.
* A port sends its miss in the step that decides it (after the micro-TLB
  compare, a RETRY or a release).
* A message sent to a port whose queue is empty is taken in the step that
  sends it (``EAGER_PORTS``). A message that arrives behind others still
  waits in the queue. A result, release or answer reaches a port that is
  busy with its request, whose state no other step reads or writes, so
  taking it later only adds interleavings. An INVAL can reach an idle port,
  and taking it later would let a micro-TLB hit on the old entry come
  between the broadcast and the clear. That hit can come just before the
  broadcast step instead, with the same state after it, and its response is
  checked the same way, because completion needs the port's drain, which
  sits behind the INVAL. A drain taken at once marks the response register
  as pending whenever a later take would, and a response made after it is
  checked against the stricter rule that applies after completion, so no
  error is hidden.
* The broadcast is sent to the ports only after every affected walker has
  taken the command. In the RTL the walkers see ``walker_inval`` in the
  clear cycle and the ports see INVAL five cycles later, so every answer
  that leaves lane W after the walker has seen the command carries
  ``cacheable = 0`` and reaches the port behind the broadcast.
* A miss that the core takes in the same step as a release of its partition,
  and that would join the waiting set, gets RETRY. This is the only way the
  message model produces RETRY.
* The drain request goes through each port's queue behind the broadcast and
  behind every answer of a walk that was in flight at the clear, and the port
  counts its response register when it takes it.
* A micro-TLB fill replaces the entry of the same partition and page, if
  there is one, and otherwise takes a free entry or entry 0.

The pipeline model
==================

One rule is one clock edge. Its parameters are the arbiter's grants (lane A
to a port, lane B to a port or to a fill) and at most one walker that ends in
that cycle. Between edges, a master can present a request to an idle port
(compared in its micro-TLB at once), take a response, and software can remap
and invalidate.

The model follows the pipeline as built, with the miss valid registered next
to the arbiter and the decision stage after the compare. The table gives its
timing in the specification's edges, counted from the acceptance edge A.

.. list-table:: Timing in the model
   :header-rows: 1

   * - edge
     - lookup
     - fill granted at F
     - invalidation granted at G
   * - A+1
     - micro-TLB compare, miss register set (the request rule)
     -
     -
   * - A+2
     - miss valid registered next to the arbiter
     -
     -
   * - A+3
     - grant registered
     - F: way chosen from the valid bits and mask
     - G: takes both lanes
   * - A+4
     - valid, owner and macro data of the set taken as they were before the
       edge; a way written at this edge is marked as written
     - F+1: valid, owner and macros written, ``fill_done``, waiting set
       released, ``walker_busy`` cleared
     - G+1: no grant; valid bits of affected entries cleared, hits of
       bypass entries of the affected partitions in flight dropped (the
       ways stay marked as written), waiting sets released,
       ``walker_inval`` pulsed
   * - A+5
     - a way written at this edge is marked as written
     -
     - G+2: walkers cancel walks in flight and drop held fill requests
       (``walk_end_nofill``)
   * - A+6
     - compare with the fills of A+4 through A+6; a HIT is registered on
       the lane when the decision stage holds no result to send; the
       outcome is registered in the decision stage
     -
     - G+3: INVAL in the decision stage
   * - A+7
     - decision: a fill written at this edge that matches with the needed
       permission gives HIT, a HIT of the reserved port releases the set,
       and WALK, WAIT or RETRY is registered on the lane, with one walk
       start an edge and pipe A first
     -
     - G+4: INVAL registered on lane A
   * - A+8
     - port takes the result
     -
     - G+5: ports clear their micro-TLBs

A walk ends at any edge after it starts. Its answer is registered on lane W at
that edge and taken by the port at the next one. ``walk_end_nofill`` is a
registered pulse, so the core clears ``walker_busy`` and releases the waiting
set one edge after the walk ends.

Decisions the model makes
-------------------------

* A way written by a fill from A+4 through A+6 is read from the bypass only.
  Any bypass entry of the lookup's partition and page in that window hits,
  even if a later fill in the window wrote another page to the same way.
* The invalidation clears at G+1, the lookup-stream position at which the
  valid bits of a lookup granted at G would be read. Lookups granted before G
  read their valid bits at or before G and keep their result, which reaches
  the port before the INVAL.
* A walk started in the invalidation's clear cycle is cancelled as well
  (conservative). An answer that leaves lane W from G+2 on carries
  ``cacheable = 0`` for an affected partition.
* The sequencer waits only for the walks that were in flight at the clear,
  not for walks that start later and read the new tables.
* Within one edge, the port applies a fill from lane W or a HIT before the
  INVAL of the same edge.
* When both decision stages miss and the walker of the lane A miss is free,
  lane A starts it. A lane B miss on the same partition then joins or
  retries, and one on another partition whose walker is free gets RETRY
  without becoming a candidate for the reservation.
* The arbiter never grants a fill that is already granted and not yet
  written.

Abstractions
------------

* Arbiter and budgets. The arbiter grants every eligible miss at once while
  a lane is free, and a single miss goes on lane A, so the two-level ring
  and its fairness bounds are not modelled. A fill may wait any number of
  cycles, which stands for an exhausted budget of its partition and for the
  fill unit's preparation of at least two cycles. Budget stalls of a port's own miss
  are not modelled. The timing freedom they would add is covered in part by
  the master presenting a request at any cycle and a walk ending at any
  cycle.
* Walks take any number of cycles, so the walk cache, AXI master and time
  wheel are not modelled.
* One page table generation bit stands for the mapping of partition 0,
  page 0 (generation 1 is writable, generation 0 read-only), and a response
  records how many remaps old it is.
* A hit in the decision stage keeps only its port and partition, which is
  all that the reservation reads.

Differences from the RTL
------------------------

.. list-table::
   :header-rows: 1

   * - RTL (specification)
     - pipeline model
   * - Every port registers the result lanes, its release bit and the drain
       request at its inputs, and acts one cycle later
     - the port acts at the edge after the lane register (A+8 for a WALK,
       WAIT or RETRY, against A+9). Every input of the port passes the same
       register, so their order at the port is kept, and only the time from
       a result to the port's next miss is one cycle shorter.
   * - Two-level arbiter with its fairness bounds and budgets
     - every eligible miss granted while a lane is free
   * - The fill unit prepares each partition's fill for at least two
       cycles, reading one set a cycle, and restarts after a clear
     - a fill may be granted in any cycle after its request, except in the
       invalidation's grant and clear cycles and, for an affected partition,
       the cycle after the clear
   * - When misses of two partitions could both start their walkers, the
       partition owed a start since the earlier cycle starts first, and
       pipe A's when neither is owed one
     - pipe A always starts first. The runs recorded here were made before
       the owed order was added, and the model was not run with it
   * - No grant at all in the invalidation's grant and clear cycles
     - the same for lookups; a fill is held in the clear cycle only while
       ``MASK_FILLS_AT_INVAL`` is set, so that the original rule can still
       be checked

The message model has no cycle timing and is not affected by the pipeline's
timing, except that its micro-TLB fill follows the RTL.

Passed-over bound
-----------------

The bounded invariant allows two walks of another port while a port waits,
where the model before the decision stage allowed one. Both come from the
RTL's rules and not from a fault. A pipe B miss whose walker is free gets
RETRY when pipe A starts another walker in the same cycle, and is not a
candidate for the reservation. Its replay can then meet a miss of the other
port in the same cycle, which pipe A decides first and which starts the
walk. The pointer can still stand before the other port at the next release,
so that port is chosen once more. The pointer then moves past it, so the
waiting port is chosen at the release after that. This is the bound of K + 1
walks of the specification's section Wait bound, with K = 1.

What the cut-down models leave out
==================================

The first versions of both models did not finish in five minutes. The full
pipeline model (micro-TLBs of two entries, write requests on both partitions,
any number of remaps and a way-mask rewrite) had explored 59 million states
with 17 million still queued after ten minutes, and the full message model 37
million with 12 million queued after five. The models run by ``make model``
are cut down as follows, and the list is what the checks do not cover.

.. list-table::
   :header-rows: 1

   * - left out
     - pipeline
     - messages
   * - micro-TLB entries (port 0, port 1)
     - one, none
     - two, none
   * - write requests
     - partition 0 only
     - port 0, partition 0 only
   * - partition 1 traffic
     - reads of page 0 only
     - reads of page 0 only
   * - remaps of partition 0, page 0 (each followed by an invalidation)
     - one
     - one
   * - remaps of other pages
     - none
     - none
   * - way-mask rewrites (replace way no longer in the mask, empty mask)
     - none
     - none
   * - budget stalls of a port's miss
     - none
     - not applicable
   * - invalidation scopes
     - all, page
     - all, page
   * - masters that hold a response
     - port 0 (port 1's master takes each response at once)
     - port 0 (port 1's master takes each response at once)
   * - liveness properties
     - none
     - none

So a page present twice in a micro-TLB is only checked at port 0 of the
message model, the drain round of both models waits on a held response at
port 0 only, the fill unit's clear of a replace way that left the mask and
its drop with an empty mask (second review case 5) are not checked by the
models, and a reservation that is lost to a second invalidation cannot occur.
The bench covers the clear in run contention and the drop in run walks.

The message model also leaves out the cycle timing of the lookup (the fill
bypass window, the valid-bit snapshot and the RETRY window), which the
pipeline model has.

Cutting the pipeline model
--------------------------

With the miss valid registered next to the arbiter and the decision stage,
the pipeline model at the size of the earlier run (both masters holding
responses, all three scopes) explored 21,071,331 states in 343 seconds, with
a build of the bench on the same host. Two cuts bring it back under the
limit, the same two that the message model makes:

* Scope partition is left out (``PARTITION_SCOPE``). In the model it clears,
  besides what scope page clears, only page 1 of partition 0, which is never
  remapped, so it adds no stale translation to look for.
* Only port 0's master holds a response (``HOLDING_PORTS``). A response held
  across the drain round is still checked at port 0, and port 1's responses
  are checked against the stale rule when they are produced.

.. list-table:: Pipeline model runs, 2 threads, unpacked state
   :header-rows: 1

   * - run
     - states
     - time
   * - both masters hold, all scopes
     - 21,071,331
     - 343 s, with a bench build on the host
   * - scope partition left out
     - 15,999,997
     - 272 s
   * - scope partition left out, port 1 takes each response at once
       (``make model``)
     - 14,277,179
     - 249 s

Cutting the message model
-------------------------

The message model of the previous run had one micro-TLB entry and writes
from port 0 only, and was still stopped at 300 seconds with about 7 million
states queued. The following changes made it finish.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - #
     - change
     - effect on the checks
   * - 1
     - The port sends its miss in the step in which it decides it, not in a
       step of its own.
     - None. The miss slot was always empty at that point, and the core
       still takes the miss at any later step.
   * - 2
     - A message to a port with an empty queue is taken in the step that
       sends it (``EAGER_PORTS``).
     - None on the outcomes, as explained in section The message model.
       The port queues hold fewer messages, and three slots are enough. The
       overflow assertion stands for no RTL check.
   * - 3
     - The sequence bit of each response and the master's expected bit were
       removed.
     - None. With one request outstanding per port and the response
       register checked for overflow, the two bits were always equal, so
       the check could not fail, but every port carried the two bits.
   * - 4
     - The generation range was cut from three values to two, and the
       command was taken out of the message record (the sequencer holds it
       while any of its messages is in flight).
     - None. With one remap only generations 0 and 1 occur.
   * - 5
     - The remembered entry of a micro-TLB permission miss was removed. A
       fill replaces the entry of the same partition and page, as the RTL's
       micro-TLB does.
     - The model follows the RTL's rule rather than the rule that finding 2
       proposed.

With these changes the model came back to two micro-TLB entries at port 0.
At that size, with both masters holding responses and all three scopes, it
finished in 277 seconds, too close to the limit, so two more cuts were made:

* Scope partition is left out (``PARTITION_SCOPE``). It affects the same
  partition and walker as scope page, and in the model it clears in addition
  only page 1 of partition 0, which is never remapped, so it adds no stale
  translation to look for.
* Only port 0's master holds a response (``HOLDING_PORTS``). Port 1 has no
  micro-TLB, and a response held across the drain round is still checked at
  port 0.

The queues are as short as the overflow assertions allow. With three port
queue slots the model runs without an overflow, and with two walker queue
slots it fails at once. The verifier is generated with ``--pack-state off``,
which uses more memory (1.7 GB here) and ran the same model in 156 seconds
instead of 176. The switch ``WRITE_ANY_PAGE`` (writes to the remapped page
only) is left at its full setting for a later cut.

.. list-table:: Message model runs, 2 threads
   :header-rows: 1

   * - run
     - micro-TLB entries
     - other cuts
     - states
     - time
   * - before the changes
     - 1
     - none
     - stopped, 36 million explored, 7 million queued
     - over 300 s
   * - changes 1 to 4, scope partition left out, port 1's master takes each
       response at once
     - 1
     - two
     - 6,184,770
     - 68 s
   * - changes 1 to 4
     - 1
     - none
     - 9,760,254
     - 102 s
   * - changes 1 to 5
     - 2
     - none
     - 21,113,433
     - 277 s
   * - changes 1 to 5, scope partition left out, port 1's master takes each
       response at once
     - 2
     - two
     - 13,485,042
     - 176 s
   * - as above, unpacked state (``make model``)
     - 2
     - two
     - 13,485,042
     - 160 s

The runs in this table were made with packed state unless noted, on the
same machine as ``make model``.

Findings
========

Three rules of the first specification's lookup core section gave
counterexamples (1 to 3), and one more change was made without one (4). All
four are in the RTL, and the specification gives them as its rules. Each case
below is the shortest trace the model found, written as a testbench case.
Cycle numbers are clock edges from the first grant, in the timing of the
pipeline model before the decision stage was added (grant at A+2, compare
and decision at A+5), in which the traces were found. Section Bench cases
gives the counterexamples of the current model.

1. A fill granted right after an invalidation
---------------------------------------------

Rule as written: an invalidation affecting p drops a held fill request "in
that cycle", with ``walk_end_nofill[p]``.

Case (pipeline model, ``MASK_FILLS_AT_INVAL``):

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - port 0 misses on partition 0, page 0 (read) and is granted on lane A
   * - 3
     - software remaps partition 0, page 0 and writes INV_CMD (scope all)
   * - 4
     - port 0 compares, misses and starts walker 0 (WALK); the invalidation
       is granted on both lanes (G = 4)
   * - 5
     - walker 0 ends, answers port 0 and raises ``fill_request[0]``; the
       sequencer clears the valid bits and pulses ``walker_inval`` (G+1)
   * - 6
     - the arbiter, which still sees ``fill_request[0]``, grants the fill; at
       the same edge walker 0 drops the request and pulses
       ``walk_end_nofill[0]``
   * - 7
     - the fill writes way 0 and pulses ``fill_done[0]`` for a walker that is
       idle; the core also takes ``walk_end_nofill[0]``, so the waiting set is
       released twice and ``walker_busy[0]`` is cleared twice

If the walk had read the old descriptor, the same timing one edge earlier (a
fill granted at G+1, decided while the invalidation sits in its grant stage)
writes the old translation into the main TLB after the clear, and it survives
completion. The message model finds the same race as a fill request that
crosses the walker's command.

Rule change: from the invalidation's grant through its clear cycle (the grant
decisions registered at G+1 and G+2) the arbiter grants no fill of an affected
partition. The walker drops its held request at G+2 as before, so no affected
fill granted after the invalidation is ever written. In the message model the
same rule is that the core drops an affected fill request that it takes
between the clear and the walker's acknowledgement of the command. The RTL
makes no grant at all in the invalidation's grant and clear cycles and
restarts the fill unit's preparations at the clear, and its walkers drop a
held request at the end of the clear cycle.

2. A main-TLB hit after a micro-TLB permission miss
---------------------------------------------------

Rule as written: after a permission miss in the micro-TLB, an ANSWER with
``cacheable = 1`` replaces the remembered entry, and otherwise a new entry
takes the victim.

This case was first found by reading the rule. The cut-down message model
with two micro-TLB entries now finds it as well (``HIT_REPLACES_REMEMBERED``,
879,244 states in 7 s). Each step below is one rule of the message model.

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1
     - ports 0 and 1 read partition 0, page 0 (read-only); port 0's lookup
       starts walker 0
   * - 2
     - the walk answers port 0, which fills micro-TLB entry 0 with the
       read-only page, and raises the fill request
   * - 3
     - port 0 writes the page, misses on permission in its micro-TLB and
       sends its miss
   * - 4
     - the core writes the fill while port 1's miss would join, so port 1
       gets RETRY and the walker is reserved for it
   * - 5
     - software makes the page writable and writes INV_CMD (scope all); the
       clear meets port 0's miss, which gets RETRY
   * - 6
     - port 1 starts walker 0, which reads the writable page and fills it
       into the main TLB; port 0's replay meets that release and gets RETRY
   * - 7
     - port 0's next replay hits the writable entry, and before INVAL
       reaches port 0 the HIT fills micro-TLB entry 1, so the page is
       present in both entries

The same case arises without an invalidation when software upgrades a
permission and relies on the permission fault to refresh it.

Rule change: after a permission miss in the micro-TLB, any result that fills
the micro-TLB (a HIT or an ANSWER with ``cacheable = 1``) replaces the
remembered entry. The RTL goes further. Every micro-TLB fill replaces the
entry of the same partition and page if there is one, and the message model
now follows that rule.

3. A port that gets RETRY is never reserved
-------------------------------------------

Rule as written: on release the walker is reserved for the first released port
at or after the pointer. A port whose join meets the release gets RETRY and is
not in the released set.

Case (pipeline model, ``RETRY_RESERVES``), with partition 0 only and its way
mask at way 0:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1 to 6
     - port 0 writes page 1 (read-only), walks it and gets a permission
       fault, so nothing is filled
   * - 7
     - port 1's read of page 0 compares, finds walker 0 idle and starts it
   * - 8
     - walker 0 ends and holds its fill request
   * - 9, 10
     - port 0's write of page 0 (read-only) and port 1's read of page 1 are
       granted
   * - 12
     - the fill of page 0 is written and releases an empty waiting set; port
       0 compares in the same cycle, sees walker 0 busy and gets RETRY, and
       nobody is reserved
   * - 13
     - port 1 compares, finds walker 0 idle and unreserved, and starts it
       (port 0 passed over once)
   * - 17
     - that walk's fill (page 1) is written; port 0's replay compares in the
       same cycle and gets RETRY again
   * - 19
     - port 1's next read of page 0 starts walker 0 again (port 0 passed over
       twice)

The pattern repeats for as long as port 1 misses, so port 0 can be starved
although the reservation was meant to prevent it.

Rule change: a port that gets RETRY because its join met a release counts as
released in that cycle, so it is a candidate for the walker's reservation.

4. A reservation taken away by a later release (not shown)
----------------------------------------------------------

Rule as written: every release reserves the walker for the first released
port at or after the pointer.

The models keep a held reservation instead (``KEEP_RESERVATION``), and this
change has no counterexample behind it in the cut-down runs, so it is not
among the switches that ``make model-counterexamples`` turns back. The case it
guards against needs two invalidations: port 0 is released and reserved, and
while its replay is in flight port 1 joins and an invalidation releases the
set again, which moves the reservation to port 1. Port 1 starts the walker,
and a second invalidation in the next round can repeat this, so port 0 is
passed over once per invalidation. With one remap per run the models cannot
reach the second round.

Rule change: a release does not change a reservation that is still held. A
reservation ends only when its port's replay hits or starts the walk, and the
next release after that chooses a new port. The RTL has this rule. No bench
run yet makes two invalidations meet one reservation.

Bench cases
===========

Every counterexample of ``make model-counterexamples`` is replayed at the
ports by a sub-case of a bench run. The run's log prints the sub-case's
name, given in quotes below.

.. list-table::
   :header-rows: 1
   :widths: 20 34 30 16

   * - model and rule set back
     - stimulus
     - expected
     - bench run
   * - ``pipeline.m``, ``MASK_FILLS_AT_INVAL``
     - a walk that ends one to three cycles before an INV_CMD of its
       partition is accepted, with the fill request still held
     - no fill written after the clear, one ``fill_done`` or one
       ``walk_end_nofill`` per walk (the walker's and the fill unit's
       assertions), and no old translation after completion
     - invalidation, "command one to three cycles after a fill"
   * - ``messages.m``, ``HOLD_FILLS_AT_INVAL``
     - the same race, a fill request that crosses the walker's command
     - as above
     - invalidation, "command one to three cycles after a fill"
   * - ``messages.m``, ``HIT_REPLACES_REMEMBERED``
     - port 3 holds eight pages and then a read-only page, the page is made
       writable in memory, port 7 writes it, so that the main TLB holds it
       writable, and port 3 then writes it
     - port 3's write misses its micro-TLB and hits the main TLB, and a
       tenth page then takes the last free entry, so the eight pages, the
       tenth and the upgraded page all hit in port 3's micro-TLB
     - contention, "permission upgrade through a second port"
   * - ``pipeline.m``, ``RETRY_RESERVES``
     - port 0 misses on new pages of partition 1 one after another, and
       port 5 presents a new page at every offset from 0 to 63 cycles after
       each acceptance at port 0, so that its decision meets the release of
       port 0's fill
     - port 5 waits no longer than the bound of the specification, section
       Wait bound, and through at most K + 3 descriptor reads of its
       partition (K = 1)
     - contention, "port 5 at every offset from port 0's walks"

Each check was run once on a local build of the bench whose RTL had the
rule set back behind a plusarg. The upgrade check fails when a micro-TLB fill
takes a free entry instead of the entry of the same page (eight errors, one
for each page pushed out). The same build also kept the entry of a replace
way that has left the mask, and the contention run's check of that case
(second review case 5) failed on it, because the page still hit after its
fill. The retry case does not fail. A probe on the waiting sets saw port 5
sent to RETRY by a release twice in the contention run, so the landing is
reached, but with the RETRY port left out of the reservation the run still
passes. The model's starvation needs the port's replay to meet the next
release as well, and at the ports a walk with its fill takes longer than a
replay, so the second meeting does not come. The two invalidation cases were
not run with their rules set back.

The rule kept without a counterexample (``KEEP_RESERVATION``, a reservation
under two invalidations) has no bench case. The review run cancels a walk
while a second port waits on it, with one invalidation.
