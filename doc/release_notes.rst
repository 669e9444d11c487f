=============
Release notes
=============

Release 1.0
===========

Release 1.0 delivers the ``mmu`` level on sky130hd at 104 MHz in two
revisions, each signed off by a whole run of the sign-off command with the
release bars:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Revision
     - Layout
     - Sign-off with the release bars
   * - Base
     - Layout run 58 (flow of commit 4f5513a, RTL of commit 85899ac)
     - SIGNOFF PASS
   * - Queue overflow
     - The base's layout with the overflow patch (``eco/overflow.patch``)
       laid out by ``make eco-layout-overflow``
     - SIGNOFF PASS

The slot reclaim revision is not part of release 1.0. Its RTL patch
(``eco/reclaim.patch``) and testbench run are complete, but its layout
patch is not yet signed off (see Open items).

Release 1.0 is the commit that declares it in these notes and in the
README. A clean checkout of commit 1c32aa0, whose RTL, constraints, flow,
settings and base sign-off configuration are those of release 1.0, was
rebuilt with ``make signoff SIGNOFF_FLAGS=--release`` (with an empty HOME):
the flow gave layout run 58's final DEF byte for byte, and the whole
sign-off run with the release bars ended SIGNOFF PASS (30 classes, lock compared). The commits
after it change only the ECO stage's scripts, records and documents, and
the overflow revision rebuilt with release 1.0's scripts gives the
signed-off overflow layout byte for byte. The later changes to the ECO
scripts for the reclaim revision leave the overflow patch unchanged byte
for byte, and the overflow layout rebuilt with them gives the same final DEF, byte for byte, as release 1.0's scripts from the same base layout
(``runs/eco_overflow.rst``). ``make signoff-overflow
SIGNOFF_FLAGS=--release`` signs the overflow revision off after the base.
The sign-off runs are recorded in ``runs/release.rst``.

Deliverables
------------

For each released revision, ``make views REVISION=NAME`` builds the
hand-off views from its routed database: GDS, LEF abstract, netlists, SPEF
for each RC corner, SDC for each mode and a Liberty timing model for each
corner. The integration notes describe them, with the insertion delay and
skew, the met5 strap pitch and offset, the IR drop and power figures and
the reset rules. The block is delivered without metal fill.

The ECO revisions are delivered with their RTL patches, the patch builder
``scripts/eco_patch.py`` and the ECO layout stage ``flow/eco_layout.tcl``.

Open items
----------

- The core clock's insertion delay and skew at ss (4.319 ns and 0.740 ns on
  the base, against 4.0 ns and 0.6 ns) miss the project's own clock check,
  as listed in ``signoff/pending``. tt and ff are within both limits.
- The slot reclaim revision's layout (``runs/eco_reclaim.rst``). Its
  fourth layout is proved equal to the revision's RTL and its chains shift,
  but setup misses by 4.87 ns at ss and it adds and moves
  459 cells against the goal of 400. Its cut at the budget flags
  puts the new logic in series with the base's lane assignment; the patch
  has to join the base's logic at the lane flags instead.
