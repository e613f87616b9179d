Run R9: the tile at 1.25, five ECO rounds
=========================================

Run R9 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 36b9c62 (``/work/r9``) with an empty build folder
(``/var/cache/tdec/r9``), from 2026-12-25 13:35 to 16:08 UTC (2 h 33 min).
Nothing was pulled into the clone while it ran. Against run R8 it carries:

- the tile sized with 1.25 for tree, repair and ECO (R8 measured 1.221;
  the project's floorplan check of R8's tile read 65.9% against 65%): the
  tile is 598.08 x 412.02 um (R8: 400.68 um), each tile row 11.34 um
  closer to the band;
- the ECO of commit 2ad654d (fitted RC, macro-pin buffers) and four
  functional rounds at the block, each on sign-off's extraction of its
  input, then a hold-only round under the shift mode's constraints.

CI-like run C21 (commit 833ae01) ran beside it from 14:09 to 14:41 on 3
pinned cores.

Tile
----

Floorplan 598.08 x 412.02 um, logic density 64.78% planned. Placed
-2.541 ns before repair; tree stage +0.048 ns, hold +0.047 ns. ECO: before
+0.035 ns, after +0.378 ns by the flow's extraction, hold +0.047 ns. The
tile's views were written 8 min 39 s after the start of the run.

Sign-off: **SIGNOFF PASS tdec_lane**, 29 passed; setup +0.22112 ns, hold
+0.033777 ns; mutants 86.7% and 75.0% by the block's bench alone (the bars
85% and 70%). The project's floorplan check of the final tile: logic
density 63.4% of its free area against 65% (R8: 65.9%), 10 of 10 passed.

Block
-----

Placement: target density at the least routing congestion 0.6866, the
least feasible 0.67; -4.939 ns before repair (R8: -5.830 ns). Tree stage
4 min 5 s: the first repair after the tree ended at -0.609 ns with 466
buffers, 245 of them chained rebuffer cells, which were removed; the second
repair reached +0.001 ns by the placement estimate. Global route 6 min
32 s, no overflow, without ``-allow_congestion``; its repair ended at
-0.076 ns (flow) on ``u_track.cordic_magnitude[9]``. Detailed route 27 min
20 s to 0 violations; 0 antenna faults. Routed at 14:30 (55 min from the
start).

ECO rounds (``build/tdec_top/eco1.log`` to ``eco5.log``), 12 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (sign-off's extraction)
     - Repair
     - Own view after repair
     - After (flow's extraction)
     - Round time
   * - 1
     - -0.610 ns
     - 6 trunk registers buffered; 123 new or resized cells, 390 nets
     - -0.204 ns
     - -0.012 ns
     - 673 s
   * - 2
     - -0.182 ns; 1 capacitance fault
     - 1 wire buffer; 82 new or resized cells, 214 nets
     - -0.203 ns
     - -0.009 ns
     - 599 s
   * - 3
     - -0.180 ns; 1 capacitance fault
     - 10 new or resized cells, 98 nets
     - -0.166 ns
     - -0.077 ns
     - 385 s
   * - 4
     - -0.255 ns; 1 capacitance fault
     - 0 new or resized cells (pin swaps), 58 nets
     - -0.140 ns
     - -0.009 ns
     - 411 s
   * - 5 (hold, shift)
     - hold +0.034 ns in shift
     - nothing under the 0.03 ns margin; no route
     - hold +0.034 ns
     - hold +0.031 ns
     - 44 s

Sign-off (15:23 to 16:08, with the project's checks and flat timing):
**SIGNOFF OPEN tdec_top (not signed off)**, 28 passed; open: slack and
electrical, each on its pending row (``runs/excerpts/r9_signoff.txt``).

- Setup -0.18937 ns at the slow corner on 1 of 13,988 endpoints:
  ``u_track.u_cordic.y_step[0]`` to ``u_track.cordic_magnitude[9]``. The
  path holds 23 chained ``sg13g2_buf_1`` rebuffer cells in series
  (``rebuffer11615`` to ``rebuffer11638``, 4 to 7 fF each, 2.8 ns in all),
  made by the second repair after the tree, after the first chains had been
  removed: 40 chained cells stood after the tree and 127 after the repair at
  global route. The ECO cannot take them out of a routed block (GRT-0703,
  trial E7), and no round mended the path.
- Capacitance: one pin, ``_71210_/Y`` (an ``sg13g2_inv_1`` driving one
  ``o21ai_1`` and a diode over a long wire), 304.9 fF against 300 fF in
  both modes. Rounds 2 to 4 saw it in their own view; ``repair_design`` left
  it.
- Hold +0.034278 ns at its worst; the sample port's shift hold is met
  (R8: +0.000949 ns; trial E12: -0.000481 ns).
- Every other check passes: lock, design, size, placement, bench, antenna,
  grid, structure, parasitics, corners, crossings, macros, coverage, equiv,
  constrained, clocks, sdc, exceptions, gatesim, power (90.254 mW), ir,
  routing, mutants, lvs, rtl, drc, levels, goals.

The project's checks on the final databases: decap 4.95% with the tiles,
hold buffers 1.77%, spare distance 128.9 um, floorplan checks of both
levels (tile 63.4%, block 55.8% by the floorplan's rule), IR sum 0.818%
(block 0.784% and tile 0.035%, limit 1.6%), four-state check, scan
simulation, tdo cone and memory test on the final netlists: all pass. Flat
timing passes in shift at both corners and in functional mode at the fast
corner; functional mode at the slow corner fails at -0.189 ns, as the
block's own view does.

What followed
-------------

- Commit d6e1a07 takes out the chains that the second repair after the
  tree leaves, and the repairs after it (a third after the tree, the one at
  global route) do not buffer.
- Commit 84b149c gives a cell's output over its capacitance limit after the
  ECO's repair a buffer midway to its loads. Trial E14 ran a functional
  round with it on R9's fourth-round database (2 threads, 23 min):
  ``_71210_/Y`` got an ``sg13g2_buf_4`` at (707.9, 626.5) um, 55 nets were
  routed again, and the flow's extraction after it reads 0 capacitance
  faults (setup -0.084 ns there). No sign-off ran on E14.
- Run R10 (``runs/records/r10.rst``) takes both into the block from its
  tree on.
