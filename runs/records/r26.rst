Run R26: revision B with every mend, from a clean checkout
==========================================================

Run R26 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 36c734a (``/work/r26``) with an empty build folder
(``/var/cache/tdec/r26``), from 20:12:48 UTC on 2026-12-27, with an empty
``HOME``. Its RTL has the four mends at the ports (design review RB4), the
flush mend (RB4-2), the alias step above 8 lanes (RB5; not generated at 8),
the sample buffer's matched-filter grant without ``mbist_busy`` and the delay
line's tap selects in eight groups. The outline is 2,292.96 x 1,530.90 um,
the one that 56% gives this netlist (55.75%); the tile is 561.12 x 381.78 um.
The clone was not moved during the run.

Stage times (file times in the build folder)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
   * - synthesis, both levels
     - 20:13:18
   * - tile: placement and tree; routing; ECO, fill, GDS and views
     - 20:14:22; 20:17:04; 20:20:03
   * - block: placement
     - 20:28:29
   * - block: tree, global and detailed route
     - 21:45:01
   * - block: ECO, two functional rounds, the trim round and the hold round
     - 22:07:10, 22:20:14, 22:38:44; the hold round and fill to 22:56:32
   * - block: GDS
     - 23:01:47
   * - sign-off, tile (step 1) and block (step 2)
     - 23:06:21 and 23:38:13

Results
-------

- Step 1, ``tdec_lane``: **SIGNOFF PASS**, 29 passed. Setup +0.033 ns,
  hold +0.027 ns, 6.793 mW in the power window (one decode of case ``peak``),
  IR 0.070%, 4,851 cells.
- Step 2, ``tdec_top``: **SIGNOFF FAIL**, 28 passed; failed ``slack`` and
  ``clocks``. DRC, LVS, antenna, routing, electrical (19 of 19), crossings
  (12 of 12), gatesim (24 of 24), equivalence, ``rtl``, mutants (survivors
  25, 93, 98, 102 and 109, as R24's), power and IR pass.

  - ``slack``: setup -0.046 ns at the slow corner, one of 12,626 endpoints:
    ``u_mf.u_line.gen_select[1].select_q[2]`` to
    ``u_mf.g_segment[0].u_segment.sum_row_q[1]``. Hold +0.041 ns.
  - ``clocks``: 211.96 ps of clock slew against 150 ps at the typical corner
    at ``u_ingest.pin_user``'s clock pin, in both modes.

- Step 13, flat timing of the block with the tiles' netlists: FAIL at the
  slow corner, setup -0.125 ns. Two tile inputs miss in flat timing and pass
  by the tile's view: ``gen_lane[7].u_lane/bist_data`` (view +0.070 ns, flat
  -0.125 ns) and ``gen_lane[0].u_lane/bist_data`` (+0.177 ns, -0.031 ns).
- The other 16 steps pass: decap 4.91%, hold buffers 2.55%, spare distance
  136.3 um, both floorplan checks (10 and 14 of 14), four-state check of the
  RTL (5 of 5), scan simulation (8,714 flops), tdo cone, memory test on the
  final netlists (6 of 6), IR sum 0.872% (step 12), strict antenna deck (0
  gate shapes over 200), the tile's inputs against a 2,000 um wire (0), IR
  at the tiles' pins (worst 0.738% on VDD at tile 5, 0.698% on VSS at tile
  6), reset bench and four-state check (3 of 3) on the final netlists.
  ``make signoff`` ended at 00:22:18 UTC, 4 h 9 min in all, 16 of 18 steps.
- Figures of the block by sign-off: 27,869 cells, 5,143 registers, die
  3,510,292 um2, standard-cell area 707,068 um2, wire 3.639 m, 113.559 mW in
  the power window (8 tiles at 6.793 mW), IR 0.802% of VDD at the block, so
  0.872% with the tile's against 1.6%.

``runs/excerpts/r26_signoff.txt`` holds each step's verdict lines.
``runs/signoff.csv`` holds the tile's figures of R26, whose sign-off passed;
its block rows stay release 1.4's.

The ECO by rounds
-----------------

Worst setup slack by sign-off's extraction before each round and after the
last, against run R24 (whose ECO ran four functional rounds):

.. list-table::
   :header-rows: 1

   * - Database
     - R24
     - R26
   * - routed
     - -0.807 ns
     - -1.641 ns (``scan_en`` into tile 0, a tree of ``sg13g2_buf_1``)
   * - after round 1
     - -0.653 ns
     - -0.147 ns
   * - after round 2
     - -0.232 ns
     - -0.174 ns
   * - after the trim round
     - -0.370 ns (after rounds 3 and 4)
     - +0.008 ns
   * - final (sign-off, after the hold round and fill)
     - -0.419 ns
     - -0.046 ns

The trim round upsized 15 cells on the tap selects' buffers and the
tracker's fine sum. Between it and sign-off the hold round and fill took
0.054 ns (R24: 0.049 ns), which the trim round's margin of 0.1 ns, in its own
view, did not cover.

Causes and what follows
-----------------------

- The setup miss is the tap select's fanout again: select bit 2 of group 1
  drives 36 AND gates through three buffers. The eight groups halved it and
  took the miss from 0.419 to 0.046 ns; the rest is the last rounds' loss.
- The clock miss: ``u_ingest.pin_user`` stands at x = 1,353 um, between its
  port on the west edge and its loads near x = 1,900 um, on a leaf net whose
  other five flops and driver lie at the west edge. The last round looked for
  a leaf net of the same root within 150 um and found none, and left the flop
  (warning FLW-0094). Main's last round now buffers such a flop midway along
  its wire (commit 436f5ea; trial T26a below).
- The flat-timing miss is the memory test's data into the tiles at the
  ends of the rows: the tile's view gives ``bist_data`` 0.195 ns (tile 7)
  and 0.208 ns (tile 0) more slack than the flat netlists. In the flat
  path from ``u_mbist.element[0]`` to tile 7's ``A_BIST_DIN[31]``, two hold
  delay cells at the block (1.40 ns) and three in the tile (hold1059 to
  hold1061, 2.31 ns) lie on the one path: both levels' hold repairs delayed
  it. No timing exception covers the memory test's data.
- Both sign-off misses stay in ``signoff/pending`` until a run signs them off. The block has
  no release run and no hand-off views from R26.

Trial T26a
----------

Trial T26a (``runs/excerpts/t26a.txt``) ran the block's last round of commit
436f5ea, which gives a far flop with no leaf net a clock buffer midway along
its wire, on R26's round-3 output with R26's own settings, and then one more
trim round (20 moves, margin 0.1 ns) on its output, with ``signoff run
--only slack,clocks`` on each. The databases are unfilled; 8 threads.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (sign-off)
     - ``clocks``
   * - R26 final (last round of 36c734a, filled)
     - -0.046 ns
     - 14 of 16 (212 ps at ``u_ingest.pin_user``)
   * - T26a, last round of 436f5ea
     - -0.046 ns
     - 16 of 16 (``sg13g2_buf_8`` at (812.4, 880.8) um)
   * - T26a, then a trim round
     - -0.321 ns (the same endpoint; its own view -0.007 ns)
     - 16 of 16

The new last round mends the clock miss. A trim after it does not mend the
setup miss: the rerouted nets of its 8 upsized cells lose 0.3 ns. Main keeps
R26's order of rounds. The setup miss needs another change at the tap
selects, such as a copy of each select for every row, and a new layout.
