Two TLB rows around one spine, routed, and the first whole sign-off runs
=========================================================================

Runs 34 to 41. The flow, settings and RTL are those of the commits that
each run names below; every figure here comes from the run that it names.

Cause
-----

Run 31 routed the three-row floorplan with 160,959 router markers left,
after a global route that overflowed on 21% of the die, mostly across the
spine. The congestion maps of runs 29 and 31 showed three causes: the valid
and owner store (about 34,000 cells, 13,600 of them o21ai_0 in its read
multiplexers) packed at the placement density of 0.50; the buses that
reach all sixteen ports crossing macro rows to the ports placed above and
below them; and the walk unit's, register file's and fill unit's wires
crossing the TLB rows through narrow channels.

Trials at global route
----------------------

Each trial changed the floorplan alone and stopped after global route.
Short edges are gcell edges where global routing asks for more tracks than
there are.

====  ==============================================  ========  ===========  ==========
Run   Floorplan                                       Overflow  Short edges  WNS (ns)
====  ==============================================  ========  ===========  ==========
34    two TLB rows, north macros in pairs, 0.36       9%        2,054        -0.75
35    as run 34 at a density of 0.30                  7%        535          -0.27
36    all ports at the spine's ends, bands of 520 um  4%        1,680        not kept
37    as run 36, row 2 channels in shares 2:5:2       3%        459          -0.888
38    as run 36, shares 1:4:1 and bands of 560 um     3%        2,314        not kept
39    as run 37, with the foot of row 2's centre      7%        not kept     -1.24
      channel blocked 80 um into the spine
====  ==============================================  ========  ===========  ==========

Run 37 was kept. Its detailed route, on the earlier machine, stopped at
about 300 markers at the foot of row 2's centre channel; run 39 tried to
clear that foot of cells and made the global route worse, so it was taken
back.

Routed runs
-----------

Run 40 is run 37's floorplan as committed in 2b7db72, from synthesis to
GDS on 8 threads. Detailed routing ended with 0 router violations after 21
minutes. On the extracted route: setup -0.594 ns (TNS -64.5 ns), hold
-0.051 ns, 120,524 cells, 4,646,476 um2 of cells and macros.

Its whole sign-off run found two faults of the flow. The clock tree named
each buffer's output net after the buffer, which a netlist may not do, so
the netlist could not be read and the rtl, structure, equiv, crossings,
gatesim, power, ir and parasitics checks stopped with an error. DRC found
nine npc.2 spacings, each where an and2_0 abuts an o21ai_0 on its left.
Commit bc7ab44 mends both: the nets take a ``_net`` suffix and and2_0 gets
the tie cell's one-site padding.

Run 41 is commit bc7ab44 from the floorplan on. Global route: 3% overflow,
271 short edges. Detailed route: 0 router violations after 3 minutes. On
the extracted route: setup -0.178 ns (TNS -2.2 ns), hold -0.080 ns,
121,386 cells, 4,632,718 um2.

Sign-off of run 41
------------------

One whole ``signoff run signoff/mmu.toml --record`` on run 41's layout, in
func and shift at every corner, took 45 minutes. Excerpt of its summary::

    FAIL  antenna      0 of 1 items passed
    OPEN  electrical   9 of 19 items passed
    FAIL  slack        38 of 45 items passed
    OPEN  clocks       13 of 16 items passed
    FAIL  routing      6 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL mmu (not signed off): 24 passed; failed: routing, antenna,
    slack; open: clocks, electrical

The failing classes, their counts and the first diagnosis:

- slack: setup -0.190 ns at ss in func, 32 endpoints, worst from the
  arbiter's fill grant to a row 2 SRAM's address pins; hold -0.086 ns at
  ff, -0.138 ns at tt and -0.058 ns at ss on five scan-data pins of the
  fill unit's before_data. The flow repairs timing on global-route
  parasitics alone, and hold at the fast corner alone.
- electrical: 863 pins over the 0.75 ns slew limit at ss (worst 3.75 ns),
  308 at tt, 146 at ff, and 14 pins over their capacitance limit at ss.
  No repair follows the detailed route yet.
- clocks: port skew 0.685 ns against 0.5 ns at ss (143 of 2,716 port
  registers); clock slew 732 ps against 150 ps at tt on 8,596 of 25,401
  register clock pins.
- antenna: 186 nets over the ratio, mostly met4 runs from the north
  edge's input pins (axi_rdata, scan_in) to their input buffers (worst
  5,477 against 2,774). The router's own antenna check found none.
- routing: the only failing item is the pending row for router rules,
  under which nothing fails any more; the row is removed.

The project's own clock check on run 41's tree at ss_100C_1v60: insertion
4.474 ns against 4.0 ns and skew 0.933 ns against 0.6 ns, both missed;
at tt_025C_1v80 2.618 ns and 0.561 ns, and at ff_n40C_1v95 1.829 ns and
0.409 ns, all within.

Each miss stands in ``signoff/pending`` with its figure.
