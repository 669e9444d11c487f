====================
Design review record
====================

The architecture of Parnassus-MMU was reviewed twice before design work, by
reviewers who had no part in it and who worked concrete cases through it step
by step. The first review covered ordinary operation, limits, errors and mode
changes, and the budgets, and found eleven faults. The second review, of the
revised architecture, found six more cases. Every fault below was accepted,
and the specification states its fix.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Utilization was taken as cells over core less macros, which gave a
       2,610 x 2,088 um core. A row of four 512x32 macros (2,732 um) does
       not fit the 1,810 um between the port bands, and every macro face with
       pins needs a channel.
     - high
     - Utilization is cells plus macros over core, which gives about
       8.0 mm2. Rows of three macros and a full-width spine (specification,
       section Floorplan).
     - First floorplan and placement with the congestion map, CI floorplan
       check
   * - 2
     - With ``pN_rsp_ready`` registered, a response that transfers at edge E
       is still on the pins at E+1 and is taken twice. A registered
       ``axi_arready`` lets a second AR of the same ID through, and its beat
       is taken as the next level's descriptor.
     - high
     - ``pN_rsp_ready`` and ``axi_arready`` drive their output registers'
       enables directly.
     - Every bench run, with random stalls and the handshake checker, the
       port's assertion that a response is never presented again after its
       transfer, sign-off port timing
   * - 3
     - A fill takes pipe B's cycle on port 0. A partition whose walks hit the
       walk cache takes up to 4 of 32 grants of a wheel turn from whichever
       partition would have had them.
     - high
     - A fill is a request of its own partition and takes one grant and one
       unit of that partition's budget.
     - Bench run budgets, the arbiter's assertion that every grant is
       charged to its own partition
   * - 4
     - A walker releases its waiting set at cycle 200 and its fill is written
       at 202. A lookup of the same page compares at 201, misses, and learns
       this only after the release, so it waits for nothing or walks the page
       again. The walked port was in the waiting set too and is answered
       twice.
     - high
     - A port joins the waiting set at the compare stage, the fill's write
       releases the set including a port that joins in that cycle, the bypass
       covers fills from the macro read through the compare, and the walked
       port is never in its own walker's set.
     - Protocol models (pipeline model), bench run review (lookups landing
       around a fill)
   * - 5
     - Page X of partition 0 is filled at t, invalidation of partition 0
       clears the valid bits at t+2, and a lookup granted at t+2 hits X
       through the bypass and fills a micro-TLB after completion.
     - high
     - The invalidation clears the bypass entries of affected partitions
       with the valid bits.
     - Protocol models (pipeline model), bench run invalidation
   * - 6
     - A read of ID 1 is outstanding when ``rst_n`` pulses. Walker 1 then
       issues a new read of ID 1 and takes the old beat as its answer. A
       pending AR also drops ``axi_arvalid`` without a handshake.
     - high
     - The AXI master is in the ``rst_n`` domain and the interconnect's port
       must be reset with ``rst_n`` (integration notes, section Resets). A
       beat with no read outstanding is dropped and counted in ``STRAY_R``.
     - Bench run core_reset, bench run axi_errors
   * - 7
     - Walker 0 loads the AR register in slot 0, ``axi_arvalid`` is first
       seen in slot 1 and the register is still full there, so partition 1
       loses its slot with ``axi_arready`` always high.
     - high
     - The register is loaded at the edge that begins the owner's slot, may
       be reloaded at the edge of its acceptance, and lost slots are counted
       per partition in ``LOST_SLOTS``.
     - Bench run budgets, the AXI master's assertion that an AR is loaded
       in its owner's slot
   * - 8
     - Way 1 holds page P read-only and way 0 is invalid. A write to P misses
       on permission, the walk finds P writable, and the fill writes P into
       way 0, so the set hits in two ways. A walk that faults also filled.
     - medium
     - The lookup carries the way and the micro-TLB entry that hit, and the
       fill replaces exactly those. A walk that faults fills nothing.
     - Protocol models (no page twice), bench run review (permission
       upgrade after a read)
   * - 9
     - ``reg_rst_n`` asserts between the two synchronizer stages of a write
       request, and the ``clk`` side performs the write with reset values on
       the bus.
     - medium
     - The crossing's address and data flops have no reset and are captured
       when the request is first seen, and the first access after reset
       waits for the old acknowledge to fall.
     - Bench run register_reset
   * - 10
     - The reclaim ECO adds a 16-input any-request term and a select in
       series with the first grant, about 2.0 ns at ss, against a 1.0 ns
       reserve in a loop that must stay one cycle.
     - medium
     - The base loop closes with at least 2.5 ns of slack at ss, with spare
       cells on the grant nets.
     - Arbiter loop slack in every placement and sign-off run record, reclaim
       ECO sign-off
   * - 11
     - A micro-TLB entry needs about 125 cells, not 100, and the valid and
       owner store about 12,300, so 16 entries may overshoot 90,000 placed
       cells.
     - low
     - The cell table is rebuilt per entry, and the entry count is set by
       the sizing rule after the first placement.
     - First synthesis and placement counts in the run table

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fill writes set 17, way 2 through port 0 at the edge at which pipe A
       samples set 17 through port 1. The macro returns a mix of old and new
       bits, so the lookup may hit on a tag made of both entries. The walk
       cache and the fault queues have the same hazard when a read meets a
       write of the same entry.
     - high
     - A lookup ignores the macro data of a way that a fill wrote from its
       A+3 through its A+5 and uses only the bypass. A walk cache read of an
       entry written in the same cycle is a miss, and fault records are
       bypassed into the head flops.
     - Protocol models (pipeline model), bench runs review and faults, the
       fault queues' assertion that a macro word is never read in the cycle
       it is written, X checks on the SRAM models
   * - 2
     - A master holds ``pN_rsp_ready`` low with a hit of partition 1 in its
       port's response queue. Software invalidates partition 1, the broadcast
       reaches every port and busy falls, and the master then takes the old
       translation.
     - high
     - Completion also waits for a drain round, in which every port delivers
       the responses already in its response path.
     - Protocol models (message model), bench run invalidation (response
       held across the command)
   * - 3
     - The slot length was not set. With slots shorter than the
       interconnect's AR acceptance time, a read accepted late runs into the
       next slot, and its owner loses the slot without any contention.
     - medium
     - ``SLOT_CYCLES`` register (reset 4), which software sets at least to
       the interconnect's AR acceptance bound (integration notes, section
       Time wheel and the interconnect).
     - Bench run budgets (changes of ``SLOT_CYCLES`` and ``axi_arready``
       stalls)
   * - 4
     - Ports 0 and 5 wait on walker 1 for different pages. At every release
       port 0's replay reaches the compare stage first and starts the walk,
       and port 5 joins the set again, so under steady traffic from port 0,
       port 5 waits without bound.
     - high
     - Reservation by a rotating pointer at each release (specification,
       section Waiting sets, fills and bypass).
     - Protocol models (pipeline model, bounded wait), bench run contention,
       which measures the longest wait against the bound of the
       specification, section Wait bound.
   * - 5
     - Walker 2 raises its fill and software then clears ``WAY_MASK[2]``. The
       fill is dropped at its grant without a release, so the ports in
       partition 2's waiting set wait for ever. An invalidation that drops a
       held fill does the same.
     - high
     - Every walk or pending fill that ends for any reason releases the
       waiting set in that cycle: invalidation, an empty mask at the grant,
       and a replace way that has left the mask (which still clears the
       entry).
     - Protocol models (pipeline model, invalidation only), bench runs
       walks (an empty mask), invalidation and contention (a replace way
       that has left the mask, with a second port waiting on the walk).
   * - 6
     - Three levels of 512 descriptors cover only IPA[38:0], so IPA[39] is
       left out of the walk and an IPA with bit 39 set gets the translation
       of the same IPA with bit 39 clear.
     - medium
     - Level 1 is indexed by IPA[39:30], with 1,024 descriptors in an 8 KB
       aligned root.
     - Bench runs walks and review, reference model
