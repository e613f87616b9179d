Run R29: make signoff to its end at ec83a94
===========================================

Setup
-----

``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of ec83a94
(``/work/r29``) with an empty build folder (``/var/cache/tdec/r29``) and an
empty HOME, from 21:01 UTC on 2026-12-28. Commit ec83a94 holds the RTL of
6cdce5c, the block synthesis with the "30k" wire-load table (72dde3a) and
the ECO's answer to GRT-0183 (9060e21): the layout of run R28, built in one
run from nothing. Nothing was restarted or changed during the run. Main's
later RTL (the alias step from the 8-sample step and the tile's gates open
in reset, from 8036d0e to 8724285) is not in this run.

Flow
----

- Tile: synthesised, placed, clock tree (-0.079 ns), routed; its ECO took
  setup from -0.269 ns to +0.075 ns by the flow's extraction (hold
  +0.020 ns). Block synthesis at 21:02, floorplan 21:11, placement done at
  21:19 (-5.490 ns before repair), routing done at 22:29.
- The block's ECO rounds, worst setup by the flow's extraction: routed
  -2.312 ns, round 1 -1.916 ns, round 2 -2.379 ns, round 3 -2.247 ns,
  round 4 (shift) +2.149 ns, hold +0.047 ns. These are R28's figures to the
  last digit: the flow repeats.
- Round 1 met ``[ERROR GRT-0183] Net net10671`` in its incremental global
  route, as in R28 and as reported. The round warned FLW 120, ran
  ``-end_incremental`` once more and checked each changed net's guides
  against its pins: no net was listed, so no second pass ran (no FLW 79 or
  80). Its detailed route ended without violations; 561 nets rerouted,
  164 new or resized cells. Rounds 2 to 4 met no stop.
- Fill and GDS of the block done at 23:46 (the GDS written in 343 s).

Sign-off (``scripts/signoff_all.sh``, 18 steps)
-----------------------------------------------

- Step 1, ``tdec_lane``: SIGNOFF PASS, 29 passed (``--record``): setup
  +0.084 ns, hold +0.020 ns, 6.8615 mW, 4,851 cells.
- Step 2, ``tdec_top``: SIGNOFF OPEN, 27 passed; open (each on the pending
  list): ``slack``, ``electrical``, ``gatesim``.

  - ``slack``: setup -2.2702 ns at the slow corner in functional mode,
    ``u_mf.u_line.gen_column[7].entry_q[12][2]`` to
    ``u_mf.g_segment[0].u_segment.sum_row_q[3]``; 14 of 13,092 endpoints
    miss, 10.51 ns in all. Hold +0.047 ns.
  - ``electrical``: slew at the slow corner, 3 pins over in functional and
    shift mode, worst ``wire6212/A`` and ``ANTENNA_112/A`` at 3.357 ns
    against 2.507 ns.
  - ``gatesim``: 14 of 24. The final netlist fails 10 of 12 tests from
    seed 2 (test ``clean``: word 1 wrong) and passes from seeds 1 and 3 and
    all ones; the synthesised netlist passes from all four. The cause is
    the tile's phasor registers behind closed gates, which keep their start
    values when the core reset is low from time 0 (README, Open items);
    main's tile mends it, this run's does not have the mend.
  - Passed among the 27: ``drc`` (1,680 s), ``lvs``, ``equiv`` (6 of 6),
    ``rtl``, ``mutants``, ``ir`` (0.797%, 9.56 mV), ``power``
    (115.902 mW at peak load), ``clocks``, ``crossings``, ``routing``,
    ``antenna``. Wire length 3.681 m.
- Steps 3 to 11, 14, 15 and 17 pass: decap 4.91%, hold buffers 2.49%,
  spare distance 145.9 um (178 groups), floorplan 10 and 14 of 14,
  four-state check of the RTL 5 of 5, scan simulation of the final
  netlists, tdo cone (``_36642_/A1``), memory test 6 of 6, strict antenna
  deck 0 shapes, the tile's inputs against a 2,000 um wire 0 shapes, the
  reset bench on the final netlists (823 s).
- Steps 12, 16 and 18 pass: IR sum 0.855% (block 0.797% with each tile at
  6.861 mW, tile 0.058%; limit 1.6%), IR at the tiles' pins (worst VSS
  0.706% at tile 5), four-state check on the final netlists (3 of 3, the
  bench without reset failing as it should).
- Step 13, flat timing: FAIL at the slow corner in functional mode, setup
  -2.270 ns on the same matched-filter path, hold +0.133 ns; the fast
  corner (+2.455 ns, +0.020 ns) and shift mode (+2.160 and +2.543 ns,
  hold +0.133 and +0.047 ns) pass; no pin misses in flat timing that the
  tile's view passes.
- ``scripts/signoff_all.sh``: 17 passed, 1 failed (step 13). ``make
  signoff`` ended at 00:55 on 2026-12-29 with exit 2 (3 h 54 min), because
  step 13 fails.

Result
------

``make signoff`` ran from a clean clone and an empty folder to its end, past
GRT-0183, with every design's sign-off run: ``tdec_lane`` SIGNOFF PASS and
``tdec_top`` SIGNOFF OPEN (``slack``, ``electrical`` and ``gatesim`` on
the pending list). It exits 2 while the block's setup miss fails flat
timing, the project's step 13. Its block figures are recorded in
``runs/signoff.csv`` (``--record``) in place of release 1.4's, and equal
run R28's to the last digit shown. Picture: ``runs/img/tdec_top_final_r29.png``
(tiles as abstracts). Excerpts: ``runs/excerpts/r29_signoff.txt``.
