Trials FP: the sample buffer's band at global route
===================================================

Run R1 left the block's global route with ``-allow_congestion``, its detailed
route cut at ten iterations with about 300 violations, and antenna repair
after it skipped. These trials judge floorplans of the band around the sample
buffer at global route, before any detailed route, and then take the best one
through detailed routing with the caps removed. All trials ran with 4 threads
on the tile of run R1 (its routed views, copied), on commits of branch
``s2_fp``.

Tools: ``scripts/grt_trial.tcl`` global-routes a database as the flow does
(the tiles' antenna diodes, ``pin_access``, then ``global_route`` with the
layer settings of ``flow/scripts/fastroute_top.tcl``) and writes the route;
``scripts/congestion_picture.py`` draws the router's wires per gcell over an
estimated capacity, with the overflowing gcells of a congestion report in
black. The flow's own global route (``do-grt``) judges each floorplan without
``-allow_congestion``.

What R1 really showed
---------------------

Trial R1 (global route of R1's placed database, 4 threads): zero overflow,
52 s of routing after 5 min 30 s of pin access. Trial R1cts (R1's database
after its clock tree, with the tiles' 1,944 diodes, 2 threads)::

    [INFO GRT-0102] Start extra iteration 11/30
    Metal2  305257  117283  38.42%  0 / 0 / 0
    Metal3  439624  216071  49.15%  0 / 0 / 0
    Total  1607804  515183  32.04%  0 / 0 / 0

It needed 11 extra iterations: 197 overflows in 191 gcells at the fifth, 2
at the tenth (both in the upper pin channel), none at the end. Of the 197,
130 lay in gcells with no capacity at all: the gcell rows that the four SRAMs'
pin edges cut (y = 619.2, 684.0 and 936.0 um), which an SRAM covered but for
a sliver of 0.3 to 1.3 um, with the SRAM's pins in them. R1's own flow log
agrees: its global route wrote a report at the fifth iteration (170 gcells,
142 of them without capacity) and no final report, so it too ended without
overflow. The figure of 402 overflows in R1's record comes from a debug run
on an earlier RTL's clock-tree database, not from R1's route.

Channel A (upper pair) lets 422 nets out through its two ends, 235 east and
187 west; channel B 416 (227 and 189). The westward nets climb round the
column through the 80 um west strip, which the picture shows hot along its
whole height.

R1's detailed route ended at 320 violations after ten iterations: 177 Metal1
spacing, 141 Metal1 shorts and 2 Metal2 spacing, 318 of them between a
signal pin and a supply rail, all in x = 900 to 1,500 um, y = 436 to 700 um,
at the pins of small cells (``xor2_1``, ``nand4_1``, ``nor2_1``) east of the
sample buffer's lower pair. None lies in a sample-buffer channel. At the time
the route also held 2,819 decap cells that ``insert_decap`` had put into cut
rows over other cells (removed afterwards by hand; the flow now runs
``decap_cleanup.tcl`` after ``insert_decap``).

.. image:: ../img/tdec_top_congestion_r1.png

Figure: R1's floorplan, trial R1cts (run R1's clock-tree database, commit
d09ce0a), the central band from y = 400 to 1,229 um. Colour: the router's
wires per gcell over the estimated capacity (white 0%, green 50%, yellow
80%, orange 100%, red 120%). Black: the 191 gcells that overflowed at the
fifth iteration. The SRAMs' pin edges are drawn thick.

Trial FP1: two columns, every pin edge facing open logic
--------------------------------------------------------

Commit 7a73861. The sample buffer as two back-to-back pairs, pins facing
away from each other: macros 0 and 1 centred in the west column, macros 2
and 3 in the east column above the codebook (100 um between the pair's lower
pin edge and the codebook's back), every pin edge 0.84 um inside a gcell
boundary, no soft blockage over SRAM pins.

- Placement 8 min; after the tree and repair (flow estimate) -1.124 ns setup
  and -40.7 ns TNS (worst ``u_score.a_even[0][10]``), against R1's -0.238 ns
  and -0.9 ns in the same log line.
- The flow's global route (``do-grt``, no ``-allow_congestion``): overflow
  4,438 at the fifth iteration, 138 at the tenth, 80 at the 15th, 76 at the
  20th, then the router's phase that drops clock non-default rules and routes
  again (77 at its 25th); stopped after 12 min.
- Worst spots: at the fifth iteration over the east column's upper SRAM
  (x = 2,200 to 2,370 um, y = 921 to 1,044 um, vertical traffic forced over
  the macro); from the 15th on, horizontal overflow at the west end of the
  east column's upper region (x = 1,500 to 1,700 um, y = 1,000 to 1,200 um),
  where macro 2's pins and the north tiles' nets leave westward together.

Diagnosis: a column of three SRAMs (485 um tall) closes the east end of the
band to vertical traffic, and the region above it must carry a pin edge and
two tiles' nets through 173 um. The codebook, moved from the band's middle to
its lower part, left the scorer 149 um of height, and the scorer's paths
lost 0.9 ns. FP1 is worse than R1 on both counts and is dropped.

Trial FP2: R1's column on the gcell rule, wider west strip
-----------------------------------------------------------

Commit e16d4b7. R1's one column of two face-to-face pairs and its soft
blockages stay. From the top down each SRAM moves down until its pin edge
lies 0.84 um inside a gcell boundary (so no channel shrinks), then the column
moves by whole gcells to the band's middle: pin channels 63.12 um (60 before),
gap between the pairs' backs 23.32 um (20), region above the column 67.2 um
(71.5) and below it 65.2 um (70.5), each with the 24 um row channel. The west
strip grows from 80 to 120 um for the nets that leave the channels westward.

- Placement 8 min, setup -3.995 ns placed (R1: -5.161 ns). After the tree
  and repair (4 min 10 s with spares, flow estimate) -0.284 ns setup, -2.0 ns
  TNS, hold +0.051 ns (R1: -0.238 ns, -0.9 ns, +0.051 ns in the same log line).
- ``check_floorplan.py`` on the placed database: 11 passed, 0 failed. On R1's
  placed database the new item fails (pin edges covering 5.14, 6.86, 5.90 and
  6.10 um of their gcells) and the other ten pass.
- The flow's global route (``do-grt``, no ``-allow_congestion``), 5 min 12 s
  with 4 threads: pin access 171 s, global route 23 s::

      Took 23 seconds: global_route -congestion_report_file .../congestion.rpt
        -congestion_iterations 30 -congestion_report_iter_step 5

  408 overflows at the fifth iteration, every one in a gcell over an SRAM
  that a net crossed (x = 300 to 400 um over the sample buffer, x = 2,100 to
  2,300 um over the codebook); no report at the tenth iteration and none at
  the end, so zero overflow. None lies at an SRAM's pin edge. Antenna repair
  after global routing: 119 violations, 109 jumpers and 55 diodes, then 0.
- Estimated usage from the route (``congestion_picture.py``'s capacity
  model), against trial R1cts: pin channels' 90th percentile 83 to 87%
  (90%), highest gcell 100% (107 to 110%); west strip's vertical usage 63% on
  average (79%). The channels' east ends carry 239 and 236 wires (248 and
  254).

.. image:: ../img/tdec_top_congestion_fp2.png

Figure: trial FP2 (commit e16d4b7), the same window and colours as R1's
picture. Black: the 408 gcells that overflowed at the fifth iteration, all
over SRAMs, all cleared by the tenth.

Detailed route of FP2
~~~~~~~~~~~~~~~~~~~~~

The flow's ``do-5_2_route`` on FP2's global route, 4 threads, with no
iteration cap and antenna repair after it (flow/tdec_top/config.mk at commit
6529d36). Decap before it: 3,599 cells (39,592 um2, 5.00%) inserted, then
2,873 removed by ``decap_cleanup.tcl``.

==========  ============  ============
Iteration   FP2           R1
==========  ============  ============
0           21,867        22,254
1           8,968         10,118
2           8,013         9,460
3           126           1,135
4           26            596
5           7             503
6 to 7      7             424 to 367
8 to 13     2             338 to 320 (R1 stopped after 10)
14          0             -
==========  ============  ============

The detailed route took 48 min 36 s (3,124 s)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The last faults from the fifth iteration on lay at one spot, (1,480.6,
999.5) um, Metal2 spacing and shorts between ``clknet_3_6_1_core_clk_regs``
and ``u_cfg.addr[3]``, 566 um east of the sample buffer. Antenna repair then
found 56 violations, added 117 diodes and routed again: 2,432, 294, 233, 0
violations; the second check found 7 nets, added 15 diodes and routed
again: 390, 17, 5, 0; the third found 1 net, added 2 diodes and routed
again: 46, 1, 1, 0. The last check::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The route stage took 1 h 15 min 8 s in all, and ``5_route_drc.rpt`` is
empty. Fill cells followed (``do-5_3_fillcell``); the routed database is
``build/tdec_top/orfs/results/ihp-sg13g2/tdec_top/base/5_route.odb`` in
folder ``/var/cache/tdec/b2_fp``.

Trial FP6: the router's gcell grid read back (review FR-9)
----------------------------------------------------------

``scripts/check_floorplan.py`` at commit 876ea52 on run R8's block
databases (read in place, R8's ``floorplan.json`` and ``config.mk``), one
thread each. The item ``SRAM pins on the router's gcells`` reads the grid that
the database stores after global routing (dbGCellGrid), from the checked
database or from ``--grid``.

.. list-table::
   :header-rows: 1

   * - Database
     - Stored grid
     - Item
     - Check
   * - ``routed.odb``
     - 338 x 226 gcells, rows 7.2 um from y = 0
     - PASS: 5 SRAMs, each pin edge 0.84 um into its gcell
     - 13 passed, 0 failed
   * - ``final.odb``
     - the same
     - PASS, the same figures
     - 13 passed, 0 failed
   * - ``placed.odb``
     - none
     - FAIL: stores no global-routing gcell grid
     - 12 passed, 1 failed
   * - ``placed.odb``, ``--grid`` of its global route below
     - 338 x 226, rows 7.2 um from y = 0
     - PASS, 0.84 um
     - 13 passed, 0 failed
   * - ``routed.odb``, rows moved to 3.6 um + 7.2 um steps
     - 338 x 225
     - FAIL: 5 of 5 SRAMs cover 4.44 um
     - 12 passed, 1 failed
   * - ``routed.odb``, rows of 6.3 um (15 Metal3 pitches)
     - 338 x 258
     - FAIL: 3 of 5 SRAMs cover 2.64 to 5.34 um
     - 12 passed, 1 failed

The moved grids were written by ``resetGrid`` and ``addGridPatternY`` on a
copy of ``routed.odb``. In each case the item on the generator's 7.2 um
constant passed, so only the read-back sees a moved grid. One failure line::

    FAIL  SRAM pins on the router's gcells: build/fp6/moved.odb's grid: 338 x
    225 gcells, rows 7.2 um from y = 3.6 um; 5 of 5 SRAMs off the rule of 0.4
    to 2.0 um: u_cbook.u_mem.u_macro: south pin edge at y = 999.96 um covers
    4.44 um of its pins' gcell; ...

The placed database gets its grid from a global route: ``grt_trial.tcl``
(``pin_access``, ``global_route -allow_congestion`` with
``fastroute_top.tcl``) on R8's placed database, 2 threads, took 5 min 44 s
(63 s of global route, no overflow, 0.67 GB) and stored the routed
database's grid. CI runs that step before the block's floorplan check.

What the trials leave open
--------------------------

- R1's 320 remaining violations lay outside the sample buffer's channels, on
  Metal1 at small cells' pins, with the overlapping decap of R1 still in
  place. FP2's route ran with ``decap_cleanup.tcl`` after ``insert_decap``
  (which R1's route did not), so the drop from 1,135 to 126 violations at the
  third iteration cannot be put down to the floorplan alone.
- ``decap_cleanup.tcl`` removed 2,873 of the 3,599 decap cells: the block's
  decap before routing is about 1.0% of its cells' area, against the 4% aim
  (closure item 8).
- The ECO stage in the Makefile still global-routes the block with
  ``TDEC_GRT_ARGS=-allow_congestion``.
- FP2's timing after the tree is as R1's (-0.284 ns); its routed timing,
  the ECO, GDS and sign-off were not run.
- FP6 read R8's grid only. R9's layout (tile 412.02 um high, codebook at
  y = 985.56 um) has not been checked against its router's grid, and CI's new
  global-route step has not run in CI.
