Run R28: the block's ECO stop at GRT-0183, and its mend
========================================================

Setup
-----

``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of 9dfdfe4
(``/work/r28``) with an empty build folder (``/var/cache/tdec/r28``) and an
empty HOME, from 14:36 UTC on 2026-12-28. The run went on in the same
folder after each of two mends to ``flow/scripts/eco.tcl``: the clone was
moved to the mend's commit and ``make signoff`` started again. The build
redoes a stage when the content of its inputs changes; each mend changed
``eco.tcl`` alone, so the tile's ECO ran again (same ``final.odb``, same
views) and the block's stages up to ``routed.odb`` were kept.

Part 1: the reported stop (9dfdfe4)
-----------------------------------

- Tile built by 14:43; block placed at 14:49 and routed at 15:49
  (detailed route ends at 0 violations).
- The block's first ECO round stopped in its incremental global route:
  ``[ERROR GRT-0183] Net net10671: heap underflow during 3D maze routing``,
  ``eco.tcl`` line 687, ``Makefile:405``: the stop that was reported, on
  the same net. ``make signoff`` ended with exit 2 and no sign-off.
- ``net10671`` runs from a max-cap buffer (``max_cap10672``,
  ``sg13g2_buf_8`` at (676.8, 614.1) um) to an ``o21ai`` (``_31551_``)
  and two diodes at the band's south row, y = 410 to 414 um. OpenROAD
  issue 10273 describes the fault: the 3D search of the incremental
  global router finds no free edge inside the small region that it
  reroutes, and the router stops.

Part 2: a full reroute after the stop (b39f5e6), stopped
--------------------------------------------------------

- b39f5e6 caught GRT-0183, removed every signal net's wires and guides and
  routed the whole block globally and in detail. The first round's
  detailed route went from 13,469 violations to 0 in 21 min.
- Each antenna pass after it then routed the whole block again: pass 1
  found 76 nets over the ratio and added 140 diodes, and its detailed route
  started at 78,754 violations and ended at 0; pass 2 then found 109
  nets. The part's round log was overwritten by part 3; these figures were
  read from it during the run. The loop did not converge, and the run was stopped at
  18:18 in pass 2's detailed route.

Trials on R28's round-1 input
-----------------------------

Both read ``routed.odb`` and the round's sign-off extraction, 7 threads
each, with a scratch copy of ``eco.tcl``:

- T1, ``-infinite_cap`` on the incremental global route: the same
  GRT-0183 on ``net10671``.
- T2, ``-end_incremental`` once more after GRT-0183: the second call
  returns, every changed net has guides, and the detailed route starts at
  7,643 violations (1,173 and 1,091 after two iterations), an incremental
  route. Stopped after those iterations, once the mend below was written.

Part 3: the mend (9060e21)
--------------------------

After GRT-0183 the round runs ``-end_incremental`` once more, which closes
the incremental session. Each changed net's guides are then checked against
its pins: a guide of the net, widened by one global-routing cell (7.2 um),
must hold each pin's centre. On R28's routed block all 42,254 nets with two
pins or more pass, and on the tile all 6,205; without the widening 5,788
of the block's would fail, since the router takes some pins into the next
cell. A net with its guides cleared and a net with a cell moved 30 um are
both listed. A listed net gets a second incremental pass; a net still
listed, or a second GRT-0183, stops the round.

``make signoff`` from 18:30 with the clone at 9060e21:

- The tile's ECO ran again with the same result; the block's stages to
  ``routed.odb`` were kept.
- Round 1: GRT-0183 on the same net, then ``-end_incremental`` once more;
  no changed net was listed; the detailed route ended at 0 violations in
  about 9 min (596 s into the round); the antenna pass found 7 nets.
  Round written at 18:50.
- Rounds 2, 3 (trim) and 4 (hold in shift mode, the last round): no
  GRT-0183, no net listed by the guide check. Written at 19:06, 19:36 and
  19:56; round 3's trim took 19 min of its 28. Round 4 added 18 diodes at
  gate pins near the ratio. Fill and GDS followed.

Worst setup slack by the flow's extraction (the ECO's constraints; round
4 reads shift mode):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After routing
   * - 1
     - -2.312 ns (``scan_en`` into a tile)
     - -1.916 ns
   * - 2
     - -1.916 ns
     - -2.379 ns
   * - 3 (trim)
     - -2.379 ns
     - -2.247 ns
   * - 4 (shift mode)
     - +2.154 ns
     - +2.149 ns

Among each round's worst paths after routing are a recovery path from
``u_dft.u_sync_core_reset.last_stage`` to the ingest FIFO's gray-code
synchronisers, ``scan_en`` into a tile, and a matched-filter segment path
(``u_mf.u_line`` entries into ``u_mf.g_segment[0]``'s sum row). The
tracker's multiplier, R27's worst path, is not among them.

Tile sign-off beside the run
----------------------------

``signoff run signoff/tdec_lane.toml -j 3 --out /var/cache/tdec/r28_lane_signoff``
in R28's clone at 9060e21, on the tile built in part 3: **SIGNOFF PASS**,
30 passed (setup +0.084 ns, hold +0.020 ns, 6.861 mW, 4,851 cells; the
``record`` check passes its 16 figures against ``runs/signoff.csv``).

Layout picture
--------------

``runs/img/tdec_top_final_r28.png``: the block's ``final.odb`` after the
four ECO rounds and fill (tiles as abstracts, grid straps drawn), written
by ``scripts/layout_picture.py`` from its DEF. It is not a signed-off
layout.

Sign-off (scripts/signoff_all.sh, from 20:10)
---------------------------------------------

- Step 1, ``tdec_lane`` with ``--record``: **SIGNOFF PASS**, 29 passed;
  the figures it wrote into the clone's ``runs/signoff.csv`` equal main's
  rows.
- Steps 3 to 7 pass: decap 4.91%, hold buffers 2.49%, spare distance
  145.9 um (178 groups; R27 150.3 um), both floorplan checks (10 and 14).
- Step 2, ``tdec_top``, as read at 20:28 while it ran: 22 checks passed
  (among them equiv, crossings, clocks, power, routing, IR and LVS);
  ``slack`` fails at -2.2702 ns at the slow corner in functional mode,
  ``u_mf.u_line.gen_column[7].entry_q[12][2]`` to
  ``u_mf.g_segment[0].u_segment.sum_row_q[3]``, 14 of 13,092 endpoints,
  10.51 ns in all; ``electrical`` fails on slew at the slow corner, 3 pins
  over in functional and shift mode, worst ``wire6212/A`` and
  ``ANTENNA_112/A`` at 3.357 ns against 2.507 ns; ``gatesim`` 14 of 24,
  the final netlist fails from seed 2 as in R27 (test ``mbist`` reads the
  same wrong word).
- The run was stopped at 20:30 at this landing, before the block's DRC,
  mutants and verdict and before steps 8 to 18.
