Slot reclaim ECO
================

The slot reclaim revision was laid out by ``make eco-layout-reclaim
ROUTE_TIME_LIMIT=1500`` on the final database of layout run 56, the base,
on 2 threads. The stage reached GDS, but its layout is not usable: the
patch is more than six times the goal, the route did not close, and the
arbiter's loop misses the clock by far. The revision is not signed off.

Patch
-----

The revision's netlist differs from the base layout at 212 register and
output inputs, and it has the four ``reclaim`` bits that the base lacks::

    eco_patch: 212 changed inputs, 4 new registers
    eco_patch: attempt 1: 1941 new gates, 429 gates reused, 2 register inputs wrong in the check
    eco_patch: attempt 2: 2571 new gates, 357 gates reused, 0 register inputs wrong in the check

The changed inputs are the grant, pointer and budget registers of the
arbiter (``upper``, ``remaining``, ``miss_grant``, ``allow_one``,
``allow_two``, ``turn``), the request registers of both pipes, which the
grants select, and bit 1 of the register read data. The RTL change itself
is small (the second search, two request flags per partition and about
twenty selects), but it changes the grant select that feeds both pipes'
request multiplexers, and the base layout has no net for the grants
where a patch could rewire them. The revision's synthesis builds the
select and the multiplexers anew, and repair has taken 896 of the
arbiter's 1,974 synthesized gates out of the base layout, so only 357
layout gates of the same kind could take new inputs. In an earlier state
of the patch script, which reused no layout gate, 1,264 of its 2,382 new
gates went to the two pipes' request registers and about 1,000 to the
arbiter's. The check on a third draw found two registers wrong
after the first attempt, whose inputs were then copied whole from the
revision's netlist, back to registers.

The four bits took the spare flops ``spare_faults_dfrtp_3``, ``_7``, ``_6``
and ``_2`` beside the fault queues, which lie nearest the loads of the bits
as the new gates were first placed. The arbiter's own spare flops were
not taken. After the patch 2,408 cells drove nothing and were removed.

Route
-----

About 3,050 nets were routed again. The global route crowded the arbiter::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 296% near (1062.6, 1255.8) um.

The detailed route ended its time limit with violations left, and the
antenna stage's route did no better::

    [WARNING DRT-9910] 33446 violations are left after 9 rounds; this call does not close the route.
    [WARNING DRT-9910] 60196 violations are left after 2 rounds; this layout does not close.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Layout run 56
     - Reclaim ECO
   * - Setup at ss, flow's extraction (ns)
     - +0.158
     - -42.321
   * - Hold, flow's extraction (ns)
     - +0.124
     - +0.099
   * - Arbiter loop slack at ss, placement wires (ns, reserve 2.5)
     - +3.102
     - -11.834
   * - Cells
     - 126,929
     - 127,436
   * - Router DRC markers after the final check
     - 0
     - 60,208
   * - Wiring faults
     - 0
     - 17
   * - Pins over an antenna ratio before the antenna stage
     - 
     - 348

The setup figure is read on a route with open and shorted nets and says
little beyond that. The arbiter loop was measured by ``make arbiter-check
CLOCK_DEF=...`` on both layouts in the same way, with wires estimated from
the placement (run 56's 2.622 ns in the README is on sign-off's
extraction). The worst loop path of the revision runs from
``request[16]`` through a hold buffer and 17 gates of the patch to
``turn[0]``, and the patch's gates are the synthesis's, never repaired,
since the routed repair worked on broken wires.

Disturbance, by ``signoff run signoff/mmu.toml -D revision=reclaim
--only frozen,goals``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - ``cells_added``
     - 2,923
   * - ``cells_removed``
     - 2,416
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 15,871
   * - Added and moved (goal at most 400)
     - 2,923, failed and listed in ``signoff/pending``

The frozen items ports, pins, pin order, outline and met5 passed. The
goals check was run with frozen alone, so its other goals, whose figures
come from other checks, could not be judged there.

Checks
------

``make eco-check-reclaim`` passes: the four bits hang on the leaf
``clock_tree_1_3_3_0_1``, between 24 and 66 um from its buffer, with 14
registers on it, and they sit in a chain of ``clk``. The sign-off
command's design and bench checks pass on the revision's variant, with
the reclaim run in place of the sets run (``--only design,bench``, 12
runs).

``make eco-equiv-reclaim`` fails: eqcheck ends INCONCLUSIVE (exit 2)
with seven register inputs that differ and no trace that parts the
designs::

    diagnosis: points that differ, with registers paired by name or behaviour (7): _50540_[0]:data, _50540_[1]:data, _50540_[2]:data, _50546_[0]:data and 3 more
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Like the overflow revision's first patch, this one was built on nets that
random words showed equal, and it needs the whole copy too.

Not run: the scan shift through the revision's chains and every sign-off
check of its layout but frozen, design and bench. With the route open
they could not pass.

What would close it
-------------------

A patch of the size that the specification foresees needs points in the
base layout where the grants can be rewired: ``grant_a``, ``grant_b``
and the lead, follow and double flags of each partition as nets of their
own. Keeping the arbiter's ports in the base synthesis, or copying the
revision's logic whole back to registers as the overflow patch does, and
legalizing it over the freed sites of the removed cells, are the next
trials. Either means a new base layout run.
