=============
Parnassus-MMU
=============

Parnassus-MMU is a stage-2 system MMU for sixteen bus masters of a
mixed-criticality SoC. Every master translates 40-bit IPAs through its own
micro-TLB, misses share a 2,048-entry main TLB, and four walkers, one per
partition, read descriptors over an AXI4 read master in their own slots of a
time wheel. Per-partition budgets, way masks and wheel slots keep the four
partitions from disturbing each other's worst-case timing. The block is one
flat level, ``mmu``, on sky130hd at 104 MHz, with twelve SRAM macros and about
90,000 cells.

The documents are:

Specification
   The design, its units and data flow, pipeline and latency, the
   translation format, arbitration, invalidation, the AXI master, the
   memories, floorplan, clocking, power grid, scan and the verification plan.

Interface specification
   Every pin and register, the register port protocol, the response rules,
   the outcome where requests meet on one address or resource, and what each
   reset does.

Integration notes
   What the SoC must provide: clocks, resets, pin sides, timing budgets, the
   time wheel's bound and the power grid values to match.

Design review record
   The faults found by the reviews of the architecture, with their fixes and
   the runs that cover them.

Protocol models
   The two Murphi models of the lookup core, walkers and sequencer, how to
   run them, what they check and leave out, and the rules they changed.

Release notes
   What each release delivers, the commit and sign-off runs it rests on,
   and what stays open.
