Runs
====

Each row is one run of the flow on the full design, in the order they were
made, with its figures at the last stage it reached. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95, with the 5% derates (10% on the
SRAMs) and 0.3 ns of setup uncertainty. Runs 1 to 5 stop at placement or
global route with ideal clocks. From run 6 on the flow builds the clock
tree and repairs timing before global route, so their timing is on
propagated clocks and global-route parasitics. Overflow is the share of the
die where global routing asks for more tracks than detailed routing can
fill. DRC counts the router's markers after detailed routing. Area is cells
and macros as placed, and cells are counted without taps, fill and macros.

====  =====================  ==========  ===========  ==========  ===========  ========  ===========  =========  ==============================
Run   Stage reached          WNS (ns)    TNS (ns)     Hold (ns)   Overflow     DRC       Area (um2)   Cells      Record
====  =====================  ==========  ===========  ==========  ===========  ========  ===========  =========  ==============================
1     placement              -10.081     -26,404      +0.008      not run      none      5,254,006    209,123    `place_buffers.rst`_
2     placement              -15.630     -19,838      +0.057      not run      none      4,808,061    about      `place_buffers.rst`_
                                                                                                      139,000
3     placement              -15.863     -20,293      +0.114      not run      none      4,546,716    not        `place_regions.rst`_
                                                                                                      counted
4     global route           -6.416      -15,648      +0.105      18%          none      4,546,716    109,178    `place_regions.rst`_
5     global route           -6.699      -14,745      +0.047      31%          none      4,583,017    about      `place_store.rst`_
                                                                                                      113,000
6     global route           -10.561     -2,814       +0.168      18%          none      4,739,840    not        `synth_speed.rst`_,
                                                                                                      counted    `groute_spine.rst`_
7     global route           -2.733      -2,794       +0.169      14%          none      4,741,881    not        `groute_spine.rst`_
                                                                                                      counted
8     global route           -3.122      -1,421       +0.169      11%          none      4,719,931    not        `groute_row2_open.rst`_
                                                                                                      counted
9     global route           -2.375      -616         +0.171      11%          none      4,764,516    not        `groute_density.rst`_
                                                                                                      counted
10    global route           -3.705      -384         +0.097      8%           none      4,776,384    not        `groute_spine_height.rst`_
                                                                                                      counted
11    global route           -4.856      -3,598       +0.167      8%           none      4,772,150    not        `groute_spine_height.rst`_
                                                                                                      counted
12    global route           -6.303      -14,258      +0.168      13%          none      4,779,039    not        `groute_spine_height.rst`_
                                                                                                      counted
13    detailed route         -5.419      -107,353     +0.169      5%           0         4,780,556    126,341    `clock_tree.rst`_,
                                                                                                                 `route_first.rst`_
14    detailed route,        -2.982      -5,444       -0.075      7%           338       4,730,418    124,391    `route_ci.rst`_
      stopped
15    global route           -2.817      -6,836       -0.383      12%          none      4,777,329    125,900    `route_ci.rst`_
16    global route           -2.016      -4,164       +0.030      12%          none      4,876,224    133,243    `route_ci.rst`_
17    global route           -2.016      -4,164       +0.030      12%          none      4,876,224    133,243    `route_ci.rst`_
18    global route           -3.576      -3,338       -0.938      9%           none      4,858,788    132,286    `route_ci.rst`_
19    synthesis              not run     not run      not run     not run      none      4,108,038    96,624     `place_reserve.rst`_
20    placement              +0.811      0            +0.108      not run      none      4,521,035    109,273    `place_reserve.rst`_
21    clock tree             +0.070      0            +0.150      not run      none      4,577,900    113,824    `place_reserve.rst`_,
                                                                                                                 `clock_quarters.rst`_
22    clock tree             +0.018      0            +0.149      not run      none      4,645,059    119,994    `clock_quarters.rst`_
23    clock tree             -0.013      -0.013       +0.150      not run      none      4,619,740    118,560    `clock_quarters.rst`_
24    clock tree             +0.347      0            +0.149      not run      none      4,588,070    113,712    `clock_quarters.rst`_
25    clock tree             +0.123      0            +0.149      not run      none      4,599,296    114,366    `clock_quarters.rst`_
26    clock tree             +0.019      0            +0.143      not run      none      4,726,172    138,650    `clock_quarters.rst`_,
                                                                                                                 `reset_tree.rst`_
27    clock tree             +0.120      0            +0.150      not run      none      4,597,201    114,703    `clock_quarters.rst`_
28    clock tree             +0.313      0            +0.150      not run      none      4,599,089    115,487    `clock_quarters.rst`_,
                                                                                                                 `reset_tree.rst`_
29    global route           -1.347      -94          +0.096      21%          none      4,642,452    116,723    `route_spine.rst`_
30    global route           -0.905      -181         -0.069      29%          none      4,734,473    128,982    `route_spine.rst`_
31    detailed route,        -1.247      -66          +0.026      21%          160,959   4,642,452    116,723    `route_spine.rst`_
      stopped
32    clock tree             +0.046      0            +0.150      not run      none      4,592,963    121,941    `clock_quarters.rst`_
34    global route           -0.75       not kept     not kept    9%           none      not kept     not kept   `route_rows.rst`_
35    global route           -0.27       not kept     not kept    7%           none      not kept     not kept   `route_rows.rst`_
36    global route           not kept    not kept     not kept    4%           none      not kept     not kept   `route_rows.rst`_
37    global route           -0.888      -154         not kept    3%           none      not kept     not kept   `route_rows.rst`_
38    global route           not kept    not kept     not kept    3%           none      not kept     not kept   `route_rows.rst`_
39    global route           -1.24       not kept     not kept    7%           none      not kept     not kept   `route_rows.rst`_
40    GDS                    -0.594      -64.5        -0.051      3%           0         4,646,476    120,524    `route_rows.rst`_
41    GDS, sign-off          -0.178      -2.2         -0.080      3%           0         4,632,718    121,386    `route_rows.rst`_
42    GDS, sign-off subset   +0.036      0            +0.074      0%           0         4,638,105    123,679    `eco_antenna.rst`_
43    global route,          -0.758      not kept     not kept    not kept     none      not kept     not kept   `eco_antenna.rst`_
      stopped
44    detailed route,        -1.682      not kept     not kept    4%           219,519   not kept     not kept   `eco_antenna.rst`_
      stopped
45    GDS, sign-off subset   +0.035      0            +0.053      0%           0         4,640,690    120,116    `eco_antenna.rst`_
46    GDS, sign-off          +0.039      0            +0.081      0%           0         4,660,133    122,210    `eco_antenna.rst`_
47    GDS                    +0.036      0            +0.107      0%           0         4,660,135    122,212    `eco_antenna.rst`_
48    global route,          +0.126      0            +0.148      congested    none      4,673,287    123,634    `eco_antenna.rst`_
      stopped
49    GDS, sign-off          +0.007      0            +0.080      0%           0         4,653,295    120,926    `eco_antenna.rst`_
50    GDS, sign-off          +0.161      0            +0.076      0%           0         4,659,844    121,451    `eco_antenna.rst`_
      stopped
51    GDS, sign-off subset   +0.062      0            +0.122      0%           0         4,664,109    123,618    `clock_closure.rst`_
52    antenna, stopped       +0.165      0            +0.121      0%           0         not kept     not kept   `clock_closure.rst`_
53    GDS, sign-off subset   +0.078      0            +0.128      0%           0         4,662,551    124,838    `clock_closure.rst`_
54    global route,          -2.977      -67.7        not kept    0%           none      4,646,232    129,590    `clock_closure.rst`_
      stopped
55    GDS, sign-off subset   +0.033      0            +0.111      0%           0         4,645,368    120,529    `spares.rst`_
56    GDS, sign-off          +0.158      0            +0.124      0%           0         4,672,382    126,929    `clock_closure.rst`_
57    GDS, sign-off          +0.221      0            +0.120      0%           0         4,675,220    127,278    `clock_closure.rst`_
58    GDS, sign-off          +0.210      0            +0.120      0%           0         4,675,235    127,279    `clock_closure.rst`_
59    closing stage,         -0.648      -2.7         +0.049      6%           0         4,709,975    129,762    `port_band.rst`_
      stopped
60    global route           not kept    not kept     not kept    6%           none      not kept     not kept   `port_band.rst`_
61    global route           not kept    not kept     not kept    0%           none      not kept     not kept   `port_band.rst`_
62    antenna, stopped       +0.019      0            +0.120      3%           0         4,729,627    135,895    `port_band.rst`_
63    routed repair          +0.220      0            +0.121      0%           0         4,723,938    133,545    `port_band.rst`_
64    GDS, sign-off timing   +0.183      0            +0.121      0%           0         4,737,260    135,448    `port_band.rst`_,
                                                                                                                 `channel.rst`_
65    GDS, sign-off          +0.116      0            +0.098      0%           0         4,745,726    134,173    `channel.rst`_
66    GDS, sign-off          +0.146      0            +0.120      0%           0         4,746,133    134,274    `channel.rst`_
67    final, four closing    +0.235      0            +0.121      0%           0         4,740,855    133,175    `clock_leaves.rst`_
      stages
68    GDS, sign-off          +0.100      0            +0.121      0%           0         4,724,961    131,709    `clock_leaves.rst`_
69    GDS, sign-off          +0.174      0            +0.120      0%           0         4,771,396    138,537    `fills.rst`_
70    closing stage,         +0.155      0            not kept    0%           0         4,771,972    138,665    `slew_mend.rst`_
      stopped
71    GDS                    +0.173      0            +0.104      0%           0         4,771,959    138,663    `slew_mend.rst`_
72    GDS, sign-off          +0.174      0            +0.120      0%           0         4,771,399    138,537    `slew_mend.rst`_
73    GDS                    -0.092      -1.222       +0.121      0%           0         4,754,292    137,311    `clock_root.rst`_
74    GDS                    -0.120      not kept     +0.109      0%           not kept  not kept     not kept   `clock_root.rst`_
75    GDS                    -0.102      -1.476       +0.092      0%           0         4,752,538    137,328    `clock_root.rst`_
76    GDS                    -0.033      -0.053       +0.092      0%           0         4,752,598    137,340    `clock_root.rst`_
77    GDS, sign-off          -0.055      -0.350       +0.092      0%           0         4,752,573    137,335    `clock_root.rst`_
====  =====================  ==========  ===========  ==========  ===========  ========  ===========  =========  ==============================

Runs 1 and 2 were made on earlier states of the RTL (103,900 and 101,199
synthesized cells) and runs 3 to 5 on one netlist of 94,802 cells. From run
6 on, synthesis builds for speed at high effort. The lookup core's RTL was
being restructured during runs 6 to 18, so runs 6, 7, 8, 10, 14, 15 and 18
each start from a netlist of their own (94,104, 95,720, 97,000, 94,741,
97,104, 98,088 and 98,668 cells). Runs 9, 11, 12, 13, 16 and 17 reuse the
netlist of the run before, to compare settings on equal terms.

Runs 19 to 29 start from the RTL with about 200 clock gates and 10
micro-TLB entries. Run 19 is a synthesis alone, and its figures are those
of synthesis. From run 20 on, synthesis builds for the clock with the
arbiter reserve, and placement repairs setup. Runs 21 to 28 show the
figures of the stage after the clock tree, on placement parasitics with
propagated clocks. Runs 20 to 28 share one netlist of 88,515 cells.

Up to run 13 the stages after the clock tree read the constraints without
the tree, so the timing of runs 6 to 13 at global route and after routing is
on ideal clocks. Run 13's DRC count is the router's at the end of detailed
routing. Run 14's detailed route was stopped after 24 minutes with 338
markers left after its last iteration, and its figures are those of its
global route. Runs 17 and 18 were made by the flow as committed before run
19, and runs 29 and 31 by the flow as it stands. Run 30 fenced the walk
unit north of row 3 and was taken back. Run 31 was routed with
``ROUTE_CONGESTED=1`` although its global route overflows, and its figures
are those of the routed and extracted layout. Run 32 tried a finer step
for the clock tree's delay cells and was taken back, and run 33 rebuilt
the committed flow to global route with the figures of run 29. Runs 34 to 41 are on the two-row floorplan: runs 34
to 39 stop after global route, and runs 40 and 41 reach GDS, with the
figures of their extracted routes. Run 41 had the first whole sign-off run
that read its layout through. From run 42 on the flow repairs timing on the
routed wires and buffers the gates of long antenna runs. Runs 42 and 45
were checked by the sign-off command's slack, electrical, clocks and
antenna checks alone, and runs 46 and 49 by a whole sign-off run. Run 47
redid the antenna and final stages of run 46 with the taps kept in place,
run 48 tried a new clock tree and was stopped after global route, and run
49 is the first layout of the RTL after its fix of the register file. Run
50 added repeaters to the reset tree, and its sign-off run was stopped at a
setup miss, so the change was taken back. Its final layout was then
timed end by end against its sign-off (`setup_correlation.rst`_), which
set the extraction rules and margins of the repair on routed wires. Runs
51 to 54 and 56 rebuilt the clock and reset trees (`clock_closure.rst`_),
and run 55 added the spare cells beside them, from the flow of commit
c93f0b1 (`spares.rst`_). Run 56 is the flow of commit 90e1f2a and had a
whole sign-off run. Runs 57 and 58 add the closing stage on the routed
layout (commits a9a4fbb and 4f5513a), and both had a whole sign-off run;
run 58 is the signed-off base. The
TNS of runs 43, 44 and 48 is that of their global route.

Runs 59 to 64 lay out the present RTL (`port_band.rst`_), and run 64's
layout was read by the sign-off command's timing checks alone. Run 65 widens
TLB row 2's centre channel and gives every constant load a tie cell of its
own (commit dff626d), and run 66 redoes run 65 from its antenna stage with
the closing stage's clock repeaters (commit 86d9970). Both had a whole
sign-off run with the release bars; run 65's was stopped in its DRC, after
its electrical check had failed (`channel.rst`_). Runs 67 and 68 lay
out the RTL with the owed order of the waiting sets: run 67's closing
stage was tried four times, and run 68 is the whole flow of commit 7ff1673
on the RTL of commit d80543c (`clock_leaves.rst`_). Run 68 and each ECO revision laid out
on its final database had a whole sign-off run with the release bars.
Run 69 is the whole flow of commit 7ff1673 on the RTL of commit 9ebf879,
in which each partition's fill is prepared on its own (`fills.rst`_). Its
figures are those of the flow, and its sign-off runs are in its record.
Runs 70 to 72 redo run 69's closing stage and what follows it, to mend one
pin over the slew limit at sign-off: runs 70 and 71 with one more pass of
the design repair, and run 72, the flow of commit 8910d03, with a stronger
driver on that pin's net (`slew_mend.rst`_).

Runs 73 to 77 lay out the RTL of commit 90f3a20, whose arbiter grants a
lookup beside a leading fill (`clock_root.rst`_). Run 73 is the whole flow
from synthesis. Run 74 is run 73's placement with a new tree stage, made
in a folder of its own, whose figures at the end of its closing stage are
those given. Runs 75 to 77 start from its antenna stage's database and
redo its closing stage and what follows it. Run 77 had a whole sign-off
run with the release bars. Their clock and arbiter figures are in the
record.

The two functional ECOs of releases 1.0 and 1.1 were laid out on the final
database of the earlier base, run 58, and are not rows of the table (`eco_overflow.rst`_,
`eco_reclaim.rst`_). The sign-off runs of release 1.0 are in
`release.rst`_.

.. _place_buffers.rst: place_buffers.rst
.. _place_regions.rst: place_regions.rst
.. _place_store.rst: place_store.rst
.. _synth_speed.rst: synth_speed.rst
.. _groute_spine.rst: groute_spine.rst
.. _groute_row2_open.rst: groute_row2_open.rst
.. _groute_density.rst: groute_density.rst
.. _groute_spine_height.rst: groute_spine_height.rst
.. _clock_tree.rst: clock_tree.rst
.. _route_first.rst: route_first.rst
.. _route_ci.rst: route_ci.rst
.. _place_reserve.rst: place_reserve.rst
.. _clock_quarters.rst: clock_quarters.rst
.. _reset_tree.rst: reset_tree.rst
.. _route_spine.rst: route_spine.rst
.. _route_rows.rst: route_rows.rst
.. _eco_antenna.rst: eco_antenna.rst
.. _setup_correlation.rst: setup_correlation.rst
.. _spares.rst: spares.rst
.. _clock_closure.rst: clock_closure.rst
.. _eco_overflow.rst: eco_overflow.rst
.. _eco_reclaim.rst: eco_reclaim.rst
.. _release.rst: release.rst
.. _port_band.rst: port_band.rst
.. _channel.rst: channel.rst
.. _clock_leaves.rst: clock_leaves.rst
.. _fills.rst: fills.rst
.. _slew_mend.rst: slew_mend.rst
.. _clock_root.rst: clock_root.rst
