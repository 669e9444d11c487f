Setup correlation with sign-off
===============================

The flow times the routed layout on one extraction of its own, made by the
router with the layout platform's rules (``rcx_patterns.rules``), and uses
those wires at all three corners. Sign-off extracts the same layout with
OpenRCX on the kit's calibre rules, the max rules for ss and the min rules
for ff, and times each corner in OpenSTA. Both read
``constraints/mmu.sdc``, so the 5% derates, the 10% on the SRAMs and the
0.3 ns of setup uncertainty are the same in both.

On layout run 50 the final stage read setup at ss as +0.158 ns, and
sign-off read -0.017 ns on an SRAM capture path of lane A
(``u_lookup_core.u_ram.data_a[148]`` to ``u_pipe_a.lane_valid``). This
record compares the two on that layout and sets the flow's extraction and
the routed repair's margins by what it found.

Method
------

Run 50's final layout (``6_final.odb`` and ``6_final.def``) and its sign-off
SPEF files and reports were timed in func mode at ss_100C_1v60 and
ff_n40C_1v95 in these steps, each changing one input:

#. The router as the final stage runs it (``flow/setup.tcl``,
   ``open_stage 6_final``, ``time_routed_wires``).
#. OpenSTA in openroad on the DEF, one corner, with the router's extraction
   written as SPEF, in the flow's own mode and then in func mode, with the
   run-time SRAM views and then with the kit's.
#. OpenSTA on sign-off's SPEF with each net's resistance, or each net's
   capacitance, scaled to the router's totals for that net.
#. OpenSTA on sign-off's SPEF, read in the order that sign-off reads it.
   This run gave sign-off's slack at every one of the 60,453 setup and
   60,374 hold ends to within 0.1 ps.

The 50 worst setup ends at ss and the 50 worst hold ends at ff of sign-off
were then reported end by end in the router and in OpenSTA, and each
path's difference was split into launch clock, data, capture clock,
reconvergence credit and library check. The scripts of this comparison were
kept outside the repository.

========================================================  ============  ==========
Timing of run 50's final layout                           Setup ss      Hold ff
                                                          (ns)          (ns)
========================================================  ============  ==========
Router, own extraction, three corners                     +0.158        +0.076
OpenSTA, router's wires, flow's mode, run-time views      +0.158        +0.076
OpenSTA, router's wires, func mode, kit views             +0.158        +0.076
OpenSTA, sign-off's wires with the router's resistance    +0.063        +0.050
OpenSTA, sign-off's wires with the router's capacitance   +0.083        +0.075
OpenSTA, sign-off's wires (sign-off)                      -0.017        +0.048
========================================================  ============  ==========

On the same wires the router's timer and OpenSTA agree on the 100 ends to
2.3 ps at setup and 1 ps at hold, the mode changes no end's slack, and the SRAM views
with and without the dropped slew limit give the same slack everywhere.
The whole difference is in the wires.

Cause
-----

Over all nets the two extractions hold nearly the same capacitance
(sign-off's max rules 0.997 times the router's), but sign-off's is 14%
lower on nets under 5 fF and its resistance is 24% higher, 35% on nets
over 150 fF. Long clock and signal wires are therefore slower at sign-off.
About half of sign-off's capacitance on these nets is coupling, which its
timing grounds.

=======================================  ========  ========  ========  ========  ========
Flow slack minus sign-off slack (ns)     Ends      Mean      Max       Of it, R  Of it, C
=======================================  ========  ========  ========  ========  ========
Setup, SRAM capture to lane A            21        +0.185    +0.221    +0.071    +0.109
Setup, walk return to the ports          24        +0.182    +0.240    +0.163    +0.013
Setup, into SRAM address pins            2         +0.181    +0.219    +0.057    +0.134
Setup, other core paths                  3         +0.103    +0.169    +0.046    +0.053
Setup, all 50                            50        +0.179    +0.240    +0.113    +0.060
Hold, port inputs                        42        +0.030    +0.056    0.000     +0.031
Hold, scan data                          8         +0.001    +0.008    0.000     0.000
Hold, all 50                             50        +0.025    +0.056    0.000     +0.026
=======================================  ========  ========  ========  ========  ========

The R and C parts are the slack moved by giving sign-off's wires the
router's resistance or capacitance alone. Together they come within
0.01 ns of the whole difference in every class.

Of the setup difference on the 50 ends, sign-off has the launch clock
0.259 ns later, the capture clock 0.171 ns later and the data path
0.081 ns longer, on average. The reconvergence credit and the library
setup times differ by under 0.02 ns, and only where the two timers chose
another startpoint. At ff the router's wires are heavier than those of the
min rules, so both clocks arrive about 0.055 ns later in the flow, and the
port input nets make their data 0.023 ns slower. Hold then reads better in
the flow, by 0.030 ns on average on the port inputs. Their budgets count
from a reference register that the constraints choose when they are read,
which in the flow is before extraction. On the max rules below, that choice
moved hold on the port inputs by up to 0.011 ns.

The SRAM capture class holds the worst end, and of the large classes it
differs most in capacitance. Its launch registers (``data_a``, which take
the SRAM read data) hang at the end of the clock branch
``clock_tree_1_1_3_3``, whose leaf net sign-off reads 22% heavier, half of
it coupling, and 31% more resistive. The last two stages of that branch add
0.097 ns to the launch clock at sign-off, where the last two of the capture
branch into ``u_pipe_a`` add 0.009 ns. The data then runs through six
long-wire buffers, which add 0.167 ns, and the short nets of the logic
after them give back 0.08 ns::

    Sign-off, worst path at ss (cap in fF)
    15  389.0309    0.5931    0.6245    3.7399 ^ clock_tree_1_1_3_3/X (sky130_fd_sc_hd__clkbuf_16)
     7   44.1476    0.1056    0.5710    4.3109 ^ clock_tree_1_1_3_3_11/X (sky130_fd_sc_hd__clkbuf_16)
     1  130.6249    0.4138    0.6388    6.0230 ^ load_slew136564/X (sky130_fd_sc_hd__buf_6)
                                       -0.0174   slack (VIOLATED)

    Flow, same path (cap in pF)
    15    0.3411    0.5215    0.5884    3.5442 ^ clock_tree_1_1_3_3/X (sky130_fd_sc_hd__clkbuf_16)
     7    0.0435    0.1036    0.5098    4.0541 ^ clock_tree_1_1_3_3_11/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.1158    0.3672    0.5513    5.6948 ^ load_slew136564/X (sky130_fd_sc_hd__buf_6)
                                        0.1713   slack (MET)

=============================  ==========  ==========  ==========  ==========
Net (driver)                   Flow C      Sign-off    Flow R      Sign-off
                               (fF)        C (fF)      (ohm)       R (ohm)
=============================  ==========  ==========  ==========  ==========
``clock_tree_1``               188         217         232         330
``clock_tree_1_1``             147         173         300         417
``clock_tree_1_1_3_3``         223         271         526         690
``load_slew136563``            122         135         1,068       1,449
``load_slew136564``            113         128         879         1,229
``load_slew218553``            156         160         1,089       1,468
=============================  ==========  ==========  ==========  ==========

The walk return paths to ports 12 and 13 run long wires, and there
resistance gives most of the difference. Over all 833
setup ends with sign-off slack under 1 ns, the flow read core logic up
to 0.188 ns worse than sign-off as well, so no single setup margin on the
old rules matches sign-off.

Fix
---

The router cannot extract a second corner in one pass, so the flow now
extracts with the kit's max rules (``RCX_RULES`` in the Makefile), those
of sign-off's slow corner, in the routed repair and in every later
timing. The same layout was timed again with the router on each of the
kit's rules, and OpenSTA on the router's SPEF gave every end's slack.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Router's rules         Worst       Setup       Setup sd    Setup max   Hold        Hold max
                       setup (ns)  mean (ns)   (ns)        (ns)        mean (ns)   (ns)
=====================  ==========  ==========  ==========  ==========  ==========  ==========
Platform (before)      +0.158      +0.056      0.129       +0.308      +0.012      +0.086
Kit nominal            +0.252      +0.177      0.168       +0.557      +0.009      +0.068
Kit max (after)        -0.126      -0.097      0.088       +0.046      +0.014      +0.104
Kit min                not used    not used    not used    not used    +0.005      +0.050
=====================  ==========  ==========  ==========  ==========  ==========  ==========

Setup columns are flow slack minus sign-off slack over the 833 ends with
sign-off setup slack under 1 ns at ss, and hold columns over the 27,643
ends with sign-off hold slack under 0.3 ns at ff. A positive figure is a
flow that reads better than sign-off.

On the max rules the flow reads run 50 at -0.126 ns, 0.108 ns worse than
sign-off, and reads no setup end more than 0.046 ns better. The routed
repair now aims at a setup margin of its own (``eco_setup_margin``,
0.05 ns) in place of the 0 of the earlier repairs. At ff the max rules make
the flow's hold up to 0.104 ns better than sign-off's on the port inputs,
and the reference register adds up to 0.011 ns there, so
``eco_hold_margin`` rises from 0.05 to 0.12 ns. The flow's pessimism at
setup (0.097 ns on average) will cost repair area where paths are close.

Not run or not checked
----------------------

- The flow was not run again with the new rules and margins, since the
  routed stage before the repair (``5_2_route``) of run 50 was not at
  hand. Whether the repair closes at the new margins, and the area and hold
  buffers that it spends, are not known.
- The repair's own extraction inside ``repair_routed_timing`` is selective
  and was not compared with sign-off. Only the exact extraction of the
  final stage was.
- Run 49's layout was not timed here. Every figure above is from run 50.
- The tt_025C_1v80 corner, the shift mode, recovery and removal were not
  compared. The router warns that the SRAM Liberty of the typical corner
  was read before, so the flow's typical corner may time the macros
  without their views. That was not looked into.
- With the max rules the router still reads 4% more capacitance and 5%
  less resistance than OpenRCX does on the same rules.
