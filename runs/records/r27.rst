Run R27: revision B with the alias step at every lane count, the twin order and a select a row
==============================================================================================

Run R27 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 6cdce5c (``/work/r27``) with an empty build folder
(``/var/cache/tdec/r27``), from 02:52:56 UTC on 2026-12-28, with an empty
``HOME``. Its RTL adds to run R26's the alias step at every lane count and
spacing with its guard and image sweep (specification, Track, Alias; design
review RB6), the scorer's twin order (specification, Score) and a tap select
for each row of the delay line. The tile's views carry the on-chip derates
that sign-off applies inside the tile. The outline is 2,321.28 x 1,549.80
um (55.66% by the floorplan's rule); the tile is 568.32 x 378.00 um. The
clone was not moved during the run. CI-like run C39 (3 pinned cores) ran
beside it.

Stage times (file times in the build folder)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
   * - synthesis, both levels
     - 02:53:42
   * - tile: placement and tree; routing; ECO, fill, GDS; views
     - 02:55:23; 02:59:11; 03:03:33; 03:04:59
   * - block: placement
     - 03:13:16
   * - block: tree, global and detailed route
     - 04:11:02
   * - block: ECO, two functional rounds, the trim round, the last round
     - 04:29:09, 04:43:29, 04:58:35; fill and GDS to 05:34:22
   * - sign-off, tile (step 1) and block (step 2)
     - 05:39:53 and 06:12:57 (3 h 20 min after the start)
   * - ``make signoff``'s last step
     - 06:54:51 (4 h 2 min in all)

Results
-------

- Step 1, ``tdec_lane``: **SIGNOFF PASS**, 29 passed. Setup +0.084 ns,
  hold +0.020 ns, 6.861 mW in the power window, 4,851 cells, die 214,825
  um2. Run REL27L, ``signoff run signoff/tdec_lane.toml --release`` in R27's
  clone with the tile's figures that step 1 wrote into ``runs/signoff.csv``:
  see ``excerpts/rel27_lane_release.txt``.
- Step 2, ``tdec_top``: **SIGNOFF FAIL**. Failed ``slack`` and ``gatesim``;
  see ``excerpts/r27_signoff.txt`` for every group.

  - ``slack``: setup -2.5546 ns at the slow corner,
    ``u_track.factor_b[8]`` to ``sine_product[17]`` (the tracker's shared
    multiplier into its product register); 6 of 13,092 endpoints miss, by
    8.213 ns in all. Hold passes.
  - ``gatesim``: 14 of 24 passed. The synthesised netlist passes every
    test from all four starts. The final netlist passes from seed 1, seed 3
    and all ones, and fails 10 of 12 tests from seed 2. In test ``clean``
    the first window's pass 1 reports lane 4 with peak 0x355DA where lane 3
    with 0x51DB9 is expected, and pass 2 reports the same ID again. So the
    difference lies before the peak unit (matched filter, broadcast or a
    tile), not in the tracker's alias step. ``equiv`` (6 of 6) proves the
    final netlist equal to the synthesised one, register for register; the
    two netlists start from different random values. Not explained in this
    run.

- Step 5, spare distance (own check): FAIL, farthest cell 150.3 um from a
  spare group against 150 um (``wire6196`` to group g40; 94,893 cells, 177
  groups).
- Step 13, flat timing of the block with the tiles' netlists: FAIL at the
  slow corner in functional mode, setup -2.555 ns on the same multiplier
  path; hold +0.153 ns; fast corner +2.450 ns and +0.020 ns; shift mode
  passes (setup +2.233 and +2.582 ns, hold +0.153 and +0.035 ns). At every
  corner and mode no pin misses in flat timing that the view passes: at the
  tiles' inputs, flat less view is a median -0.004 ns for setup at the slow
  corner (R26: -0.127 ns by the views without derates). R26's miss at
  ``bist_data`` is gone.
- ``make signoff``: 15 of 18 steps pass (steps 2, 5 and 13 fail). Steps 3,
  4 and 6 to 11 pass: decap 4.91%, hold buffers 2.45%, both floorplan
  checks (10 and 14 of 14), four-state check of the RTL (5 of 5), scan
  simulation on the final netlists (both seeds unload the same 62,751
  bits), tdo cone (held pin ``_44567_/A1``), memory test on the final
  netlists (6 of 6). Step 12, IR sum: 0.936% (block 0.878% with each tile
  at 6.861 mW, tile 0.058%; by rail VDD 0.936%, VSS 0.839%) against 1.6%.
  Steps 14 and 15 pass: strict antenna deck 0 gate shapes over 200; the
  tile's inputs against a 2,000 um wire, 0. Step 16, IR at the tiles' pins:
  worst VDD 0.759% (9.108 mV) and VSS 0.704% (8.443 mV), both at tile 5.
  Steps 17 and 18 pass: reset bench and four-state check (3 of 3) on the
  final netlists.
- Figures of the block by sign-off: 37,296 cells in the synthesised netlist
  (29,507 logic cells), 5,376 registers, 44,509 placed cells, die 3,597,520
  um2, standard-cell area 755,199 um2, wire 3.688 m, 116.013 mW in the power
  window (8 tiles at 6.861 mW), IR 0.878%, clock slew 38.8 ps, DRC and
  router violations 0; mutants 96.7% and 75% (survivors 25, 92, 94, 99 and
  104).

The ECO by rounds
-----------------

Worst setup slack by the flow's extraction before each round and after it:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - The round's own view
     - After routing
   * - 1 (functional)
     - -1.866 ns
     - -0.627 ns
     - -1.884 ns
   * - 2 (functional)
     - -1.884 ns
     - -0.863 ns
     - -1.859 ns
   * - 3 (trim)
     - -1.859 ns
     - -1.808 ns
     - -2.470 ns
   * - 4 (hold and the last round)
     - the test-mode view
     - \-
     - \-

Every round's worst path is the shared multiplier into ``sine_product``.
Run R26's block read no such path among its worst. The path's gates lie
along the band's south row (y = 408.2 um) from x = 562 to 1,009 um, with
wires of 0.06 to 0.075 pF on its XOR gates. Each round's sizing and wire
buffers held in the round's own view and were lost when the round routed.

The cause found after the run
-----------------------------

The kit's Liberty selects ABC's wire-load table by the level's area.
Run R27's block gives ABC 216,912 um2 of gates, past the edge of 190,512 um2
into the "50k" table; run R26's gave 188,693 um2, in "30k". Under "50k"
ABC reported a delay of 88.9 ns (R26: 45.8 ns), buffered 7,786 nets (R26:
2,111), and mapped the multiplier otherwise. By placement parasitics and
ideal clocks, the path into ``sine_product[17]`` reads +0.646 ns on R26's
placed block and -0.132 ns on R27's.

Trial T27w (``/work/t27w``, ``/var/cache/tdec/t27w``, 3 threads,
``make place-top TILE_VIEWS=early``) gives ABC a run-time copy of the
Liberty with the "30k" table as the default (commit 72dde3a, main since):
29,522 cells without synthesis's buffers (R27: 29,523), 2,409 buffers,
utilisation 55.65%, and the multiplier path +0.515 ns at placement; worst
setup -5.571 ns and TNS -1,453 ns at placement (R27: -4.929 ns and -1,846
ns, R26: -5.633 and -1,006 ns). No layout has run with it.

The tile's views
----------------

``write_timing_model`` leaves out the SDC's on-chip derates, so run R26's
views gave the block nominal checks at the tile's inputs: at ``bist_data``
setup 0.291 ns and hold 0.540 ns at the slow corner where the derated tile
needs 0.474 and 0.693 ns; over the tile's inputs the block read a median
0.127 ns more setup slack by the views than flat timing did. R27's views
raise each check by the derated minus the nominal slack (commit 7298e01).
On R26's databases those views put the block's reading at ``bist_data``
at -0.121 ns against -0.125 ns flat, and no pin misses in flat timing that
the view passes. The double hold delay on ``bist_data`` is two real
repairs in series: the tile's against a minimum input delay of 0 ns, the
block's for its own SRAMs' ``A_BIST_DIN`` on the shared trunk ahead of the
fan-out (hold9127 and hold9128, inserted in the block's post-tree repair).
