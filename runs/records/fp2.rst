Trial FP7: supply pins at fixed places, no strap across a macro or halo edge
=============================================================================

Review findings FR3-11 and FR-10. The floorplan generator at commit c57ed1b
places the five pinned strap pairs at fixed places and the other TopMetal1
straps off every macro and halo edge, and stops when a strap crosses one
(Chugach-TDEC floorplan, Power grid). Commit 5b6954a then drops the ECO's
removal of overlapping TopVia1 arrays. This trial ran the generator, placed
the block on the tile's early views, and measured the grid. Threads: 4 for
make, 1 for each measurement. Build folder: ``/var/cache/tdec/grid``.

The check seen to fail
----------------------

``tests/cases/checks/floorplan_straps_fr3_11.json`` holds the die, core,
macros and straps that the generator of commit 5a378b7 writes at
``LANES`` = 8 on the locked outline and the fixture statistics. They are the
straps of runs R9 to R11 (compared equal with R11's ``floorplan.json``).
``python3 flow/floorplan.py check tests/cases/checks/floorplan_straps_fr3_11.json``
exits 1::

    floorplan.py: 4 fault(s) in the TopMetal1 straps: the VDD strap at
    x = 1245.38 um (28 um wide, 1231.38 to 1259.38 um) crosses the east halo
    edge of tdec_lane * 1 at 1235.36 um; the VDD strap at x = 1245.38 um ...
    crosses the east halo edge of tdec_lane * 5 at 1235.36 um; the VSS strap
    at x = 2203.74 um (28 um wide, 2189.74 to 2217.74 um) crosses the east
    edge of RM_IHPSG13_1P_256x64_c2_bm_bist *cbook* 0 at 2190.40 um; the VSS
    strap at x = 2203.74 um ... crosses the east halo edge of
    RM_IHPSG13_1P_256x64_c2_bm_bist *cbook* 0 at 2210.40 um

On the same plan from run R11's build folder it gives the same four faults.
During the work the generator's own run stopped on real plans with the same
check: at ``LANES`` = 6 (the 28 um VSS strap at x = 2,083.73 um across the
codebook's west edge and halo edge) and at 10 (a VDD strap at 744.72 um
across the sample buffer's west halo edge). Pin pairs that would cross an
edge now move as a whole when the outline comes from the utilisation.
``floorplan.py check`` on this trial's plan passes: 54 straps clear of the
52 macro and halo edges of 13 macros, and 4.5 um or more apart.

The generator at each ``LANES``
-------------------------------

On the fixture statistics (run R8's synthesis), outline from the
utilisation but at 8, where it is the locked outline (both give the same
plan):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Straps, this trial
     - TopMetal1 width VDD / VSS (um)
     - Straps, commit 5a378b7
     - Width, commit 5a378b7
   * - 6
     - 47
     - 320 / 330
     - 49
     - 340 / 330
   * - 7
     - 52
     - 350 / 350
     - 50
     - 340 / 340
   * - 8
     - 54
     - 360 / 360
     - 52
     - 350 / 350
   * - 9
     - 52
     - 360 / 340
     - 53
     - 360 / 350
   * - 10
     - 52
     - 350 / 350
     - 54
     - 360 / 360

At 8 the VDD pins are centred at x = 212.03, 700.10, 1,188.16, 1,676.22 and
2,164.29 um, VSS 64 um east of each. At 6, 9 and 10 the grid has two or three
straps fewer than before; no layout at those counts has been placed.

Placement
---------

``make floorplan FLOW_CORES=4``, then ``TILE_VIEWS=early make place-lane
views-lane place-top FLOW_CORES=4``: 12 min 46 s. The block's plan is byte
for byte the generator's output on the fixture statistics.

- ``scripts/check_floorplan.py tdec_top build/tdec_top/placed.odb ...``:
  12 passed, 1 failed. ``supply straps``: 54 planned TopMetal1 straps, each
  drawn over the full height. ``supply pins``: 5 of each net on the north
  edge. The failed item is ``SRAM pins on the router's gcells``: a placed
  database stores no global-routing grid, and the check fails it by design.
- ``signoff run signoff/tdec_top.toml --early build/tdec_top/placed.odb
  --out /var/cache/tdec/grid/signoff_early_top``: SIGNOFF PARTIAL, lock,
  constrained, sdc and exceptions passed (29 s). This is the best verdict of
  an early run.
- TopVia1 arrays of one net that overlap, counted on the database after
  pdngen (``2_4_floorplan_pdn.odb``) with the loop of the removed ECO step,
  read-only: 0 of 5,373 arrays. On run R11's ``placed.odb``: 4 of 5,224, all
  on the VSS strap at x = 2,189.74 to 2,217.74 um, y = 990 to 1,083 um,
  where R11's first ECO round removed 4.
- Metal5 to TopMetal1 via arrays over each macro, per net: every tile and
  SRAM has as many as on R11's ``placed.odb`` or more (tiles 78 to 117 VDD
  and 84 to 112 VSS; each SRAM 32 of each net; R11's codebook had 28 VSS).
- Pictures: ``runs/img/tdec_top_grid_fp7.png`` (the whole block) and
  ``runs/img/tdec_top_grid_fp7_codebook_east.png`` (x = 2,100 to 2,300 um,
  y = 940 to 1,220 um), ``scripts/layout_picture.py`` on the placed
  database's DEF. The 28 um VDD strap lies inside the codebook, the VSS
  strap 3.89 um east of its halo edge.

IR estimate
-----------

``flow/scripts/ir_estimate.tcl`` (placement parasitics, input activity 0.2,
typical corner, each tile drawing 3.342 mW at its instance, R11's sign-off
tile figure), on this trial's placed block and on run R11's. This is an
estimate for comparing the two grids, not sign-off's ``ir``:

.. list-table::
   :header-rows: 1

   * - Placed block
     - Cells
     - VDD worst drop
     - VSS worst drop
   * - trial FP7
     - 50.45 mW
     - 10.9 mV (0.91%)
     - 10.4 mV (0.87%)
   * - run R11
     - 50.74 mW
     - 10.5 mV (0.87%)
     - 10.6 mV (0.88%)

Both are under the block's share of 1.2%. The worst VDD point moved to
x = 1,442 um, y = 525 um, between the third and fourth pin pairs.

Open
----

- No route, DRC or sign-off ``ir`` on this grid yet: the release run will
  show the TopVia1 markers gone without the ECO step.
- A strap that crosses the end of a tile's Metal5 pins (9.60 um inside the
  tile's sides) is not checked. In this plan only the west strip's strap at
  x = 17.93 um does, with 3.73 um of it over the pins; in run R11's plan
  that one and the pinned VDD strap at x = 1,245.38 um did.
