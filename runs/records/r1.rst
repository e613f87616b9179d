Run R1: both levels to GDS and sign-off
=======================================

Run R1 built commit d09ce0a from an empty build folder with ``make route-top
FLOW_CORES=8``: synthesis, floorplans, the tile through placement, clock tree,
routing, ECO, fill and GDS, its views, then the block. It is the first run
past placement. Two later scripts changes were made during the run, and their
effect is stated where it matters: spares.tcl (commit 7687df1) gives a group
to a cell that has no free point near it, and eco.tcl (commit 77374b4) keeps
decap. The block's clock tree and routing were started from its placed
database with the flow's own ``do-cts do-route`` targets, after the first
attempt stopped in spares.tcl (below).

Tile
----

=================================  ==========  ================  =========
Stage                              Cells       Setup WNS / TNS   Hold WNS
=================================  ==========  ================  =========
synthesis                          7,039       -                 -
placed (flow estimate)             -           -2.451 / -        -0.357
clock tree and repair (estimate)   -           -0.115 / -1.00    +0.051
routed, sign-off's extraction      -           -0.365 / -8.44    -0.012
ECO, flow's extraction             -           +0.092 / 0        +0.047
sign-off                           7,039       -0.143 / -0.43    +0.043
=================================  ==========  ================  =========

Scan stitching gave one chain of 527 flops. Spares: 12 groups. Decap before
routing: 5,298 um2, 5.00% of 106,026 um2. The ECO resized 74 cells, swapped
pins on 38 and added 5 hold buffers, then routed the tile again: 0 router
violations, 1 antenna fault repaired.

``signoff run signoff/tdec_lane.toml --record`` gave SIGNOFF FAIL with 28
checks passed and one failed, ``slack``::

    fail setup/func/slow_1p08V_125C: -0.14259 ns (at least 0),
      broadcast_valid_q$_DFF_PN0_/Q to u_rotate.sum_q[16]$_DFF_P_/D;
      8 of 1661 endpoints miss, by 0.4303 ns in all

It is now listed in ``signoff/pending``. Routing, DRC, LVS, antenna, equiv,
rtl, gatesim (24 of 24), crossings, electrical, power (3.31 mW at the
peak-load workload) and IR (0.33 mV, 0.03% of the supply, against the tile's
0.4% share) passed. The figures are in ``runs/signoff.csv``.

The project's own checks on the tile's final database: hold buffers 2.76% of
cell area (limit under 10%), farthest cell 98.2 um from a spare group (limit
150 um), and decap 0.00% (limit at least 4%). The ECO had used
``remove_fillers``, which also takes the decap placed before routing. Commit
77374b4 takes out fill cells only; the same ECO on the same routed tile then
kept 4.97% (run outside the build, ``/tmp``) with setup +0.100 ns and hold
+0.048 ns by the flow's extraction. R1's tile was not rebuilt with it.

What the ECO needed
-------------------

The ECO stage was written in this run and failed four ways before it worked:

- Rerouting only the touched nets left opens on hold buffers at the inputs
  (DRT-0206), and the router could not read back its own off-grid access to
  the bank's pins (DRT-1010, "Unsupported non-orthogonal wire"). Every signal
  net is now routed again.
- Extraction after the last detailed route dropped the router's minimum-area
  patches: the first tile sign-off found 6,008 Metal2, 831 Metal3 and 261
  Metal4 minimum-area faults (M2.d, M3.d, M4.d). The database is now written
  before extraction.
- The repair crashed in the global router (``addDirtyNet``,
  ``getPinGridPositions``) when the session held no global routes. The ECO
  now takes the wires out and routes globally first, then reads sign-off's
  extraction of the routed database for the repair.
- The flow's extraction (the platform's rules) read 0.45 ns more setup slack
  than sign-off's (the kit's rules with 20 ohm a via cut). The repair
  therefore starts from ``signoff run --only parasitics -D stage=routed``.

Block
-----

Global routing on the block's first clock-tree database (debug run, earlier
RTL) overflowed 4,492 times with the tile's layer adjustments (0.65 and 0.5 on
Metal2 and Metal3), over the sample buffer's stack of four 785 um wide SRAMs,
whose two pin channels each carry about 300 nets. With adjustments of 0.3,
0.15, 0.1 and 0.1 it overflowed 402 times, all at macro pin edges, in 17 s
against 3 min. flow/scripts/fastroute_top.tcl holds those values, and the
block's global route leaves that overflow to the detailed router.

Correction (trial R1cts, ``records/fp.rst``): both figures above are from the
debug run on an earlier RTL. R1's own global route ended with no overflow,
after 197 at its fifth iteration.

The first attempt at the block's clock tree stage in R1 stopped in
spares.tcl: a cell in a pin channel at (488.8, 838.7) um had no point outside
every macro keep-out near it (``FLW-0020``). With commit 7687df1 its group
stands where the cell stands; the tile's run never reached that branch.

After its clock tree and repair (flow estimate, slow corner, placement
parasitics) the block reads -0.286 ns worst setup slack and -0.600 ns TNS,
with hold +0.052 ns: within the placed-timing aim of -0.37 ns. Design area
3,192,835 um2 with the tiles as macros. Spares: 96 groups; fanout split: 10
buffers; diodes at the tiles: 1,944; decap before routing 39,585 um2, 5.00%.

The block's detailed routing fell from 22,254 violations to about 300 in ten
iterations and then took 7 min an iteration for a few fewer, so it was
restarted and stopped at ten iterations, without antenna repair after it (now
in flow/tdec_top/config.mk). The filler's placement check then failed: 2,643
overlaps and 37 cells off the site grid, every one with a decap cell that
``insert_decap`` had put into the block's cut rows. flow/scripts/decap_cleanup.tcl
removed 2,819 decap cells from the routed database by hand in R1; the flow now
runs it right after ``insert_decap``. Fill, the final report and the GDS then
followed in the flow's base variant. The block's ECO was not run in R1 for
lack of time.

``signoff run signoff/tdec_top.toml --record`` (29 min, DRC 29 min of it)
gave SIGNOFF FAIL: 17 checks passed; size, equiv, rtl, structure, crossings,
routing, antenna, drc, lvs, slack, clocks and electrical failed; levels open
(the tile is OPEN). Main lines::

    fail cells: 34254 cells (at most 30000), buffers and ties aside; 20000 planned
    fail setup/func/slow_1p08V_125C: -3.598 ns, u_score.d_high_first[31]$_DFF_P_/Q
      to second_value[1]$_SDFFE_PP0P_/D; 740 of 19609 endpoints miss
    fail hold/shift/slow_1p08V_125C: -4.1461 ns, u_dft.request_tck$_DFFE_PN0P_/Q
      to u_dft.u_sync_request.stage1$_DFF_PN0_/D
    fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 251.800 1624.180 um
    fail shorts: VDD [tile_diode_1681/VDD] with VSS [tile_diode_1681/VSS]  (lvs)
    fail rule/M2Fil.h: 24 (and the global density rules, Slt.c.TM1: 10)
    PASS  ir  (0.705%, 8.46 mV at 89.9 mW)

Figures: 34,254 logic cells, 43,834 synthesised cells, 87,326 at all levels,
die 3,975,721 um2, power 89.9 mW at the peak-load workload. The project's
own checks on the final databases with the tiles: hold buffers 1.69% (pass),
farthest cell 130.7 um from a spare group (pass), decap 0.49% (fail), IR sum
0.757% (pass), floorplan 10 of 10 (pass, after the check set spare flops and
decap apart). Flat timing (``scripts/flat_timing.sh``): func slow setup
-3.598 ns and hold -2.569 ns; func fast hold -1.208 ns; shift slow hold
-4.183 ns; shift fast hold -1.927 ns. Scan simulation of the final netlists:
9,840 flops, 29 of 29 checks for each seed. Memory test of the final
netlists: 6 of 6 runs as expected, 1,336 samples dropped, equal to the RTL.

Not run: the block's ECO, a second round of the tile's ECO, and ``make
signoff`` as one command from an empty folder (R1 ran its stages as above).
