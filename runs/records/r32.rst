Run R32: make signoff of main's RTL, the block's ECO past GRT-0183
==================================================================

Setup
-----

``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of bf43710
(``/work/r32``) with an empty build folder (``/var/cache/tdec/r32``) and an
empty HOME, from 02:57 UTC on 2026-12-30. Commit bf43710 holds main's RTL
(the alias step from the 8-sample step, the tile's gates open in reset,
the delay line's tap register), the outline 2,366.88 x 1,580.04 um, and
the block ECO's first answer to GRT-0183: after the stop, the changed
nets' guides from a full global route of the round's database in an
OpenROAD process of its own. CI-like run C46 passed 35 of 35 steps at
the same commit beside it (51 min 19 s on 3 pinned cores).

A run R31 at 7f7ef6b, started at 02:46, was stopped at 02:55 after its
tile ECO, once bf43710 was written; its tile figures equal R32's.

First part (bf43710)
--------------------

- Tile: 4,915 cells by synthesis; placed -1.738 ns, after its tree
  -0.076 ns; ECO -0.260 ns before, +0.003 ns after by the flow's
  extraction, hold +0.034 ns (run R30's figures).
- Block: 32,761 cells, 55.49% by the floorplan's rule; placed -16.621 ns,
  hold -0.483 ns (R30's figures). Routed at 04:10 (detailed route 14,023
  violations in its first iteration, 0 in its last).
- After the clock tree (``4_cts.odb``, placement parasitics, propagated
  clocks), the project's timing of the tracker's path: -0.356 ns from
  ``u_track.step[1]`` into ``u_track.u_cordic.y[21]``. The launch and
  capture clocks arrive at 3.733 and 3.722 ns from the same root, so the
  path is not one of skew: ``step[1]``'s output (an sg13g2_sdfrbpq_2)
  drives 0.148 pF with 0.705 ns of delay, the alias select's nand2 drives
  0.128 pF, and a ripple of 14 nand2/nor2 pairs (3.2 ns, the CORDIC's
  start-cycle negation of the selected vector) ends at ``y[21]``.
- ECO round 1: 140 new or resized cells, 433 nets to route; the guide
  patch of ``fanout6683/A`` on ``net6684`` (FLW-0128), as in R30; setup
  -0.308 ns by the flow's extraction (TNS -0.315 ns), hold +0.021 ns.
- ECO round 2 met ``[ERROR GRT-0183] Net net12974: heap underflow during
  3D maze routing`` with 216 nets to route, as R30's did. The round took
  3,126 guides for the 216 nets from the full global route (the block's
  capacity margins, overflow allowed; 4 s); one net, ``_04359_``, still
  missed ``fanout6357/A`` and got a guide patch. The detailed route went
  1,092, 260, 265, 1, 0 violations. The round ended at -2.551 ns by the
  flow's extraction (TNS -125.986 ns), hold +0.028 ns: ``_37392_``, an
  sg13g2_a22oi_1, drove 0.417 pF with 5.3 ns of slew ahead of
  ``cancel_rd_data[40]``. The full route had detoured the new nets: their
  guides ran to 43,265 um against 29,859 um of half perimeters
  (``net12974`` 2,887 um for 547 um).
- The run was stopped at 04:57 in round 3.

Trials on the first part's databases
------------------------------------

- T32a, on the written round-2 database (``full_guides_1.odb``), global
  routes only, the 216 nets' guides by length: capacity margins 43,265 um;
  no margins 42,178 um; infinite capacity 31,514 um, no net far over its
  half perimeter.
- T32b, round 2 again at 53aa2cb (every changed net on the
  infinite-capacity route's guides), 3 threads: 2,222 guides, two guide
  patches; the detailed route went 899, 435, 377, 350, 336, 332, 326, 326
  violations and was stopped. Guides on each net's shortest tree leave the
  detailed router no room where the block is full.
- The rule of fe1b939, on the same database: each changed net takes the
  capacity-aware route's guides unless they run over 1.5 times its
  shortest tree's and over 50 um; 15 of 216 nets then take the shortest
  tree (``net12974`` 806 um for 2,887 um) and every net has guides.

Second part (53aa2cb, bb33480, fe1b939, the same clone and folder)
------------------------------------------------------------------

- 04:57: the clone was moved to 53aa2cb and ``make signoff`` started
  again. The Makefile counted ``eco_full_guides.tcl`` among the inputs of
  both levels' placement, so the tile's placement started again and its
  flow folder was removed; the run was stopped at once. bb33480 moves the
  script to the late scripts.
- The block's placement stamp was then written with ``stamp.py`` for
  bb33480's list of inputs. bf43710's list, computed again, gave the
  stored stamp to the digit, so the placement's true inputs had not
  changed. The tile's route stamp was removed, so that the tile was routed
  again into its new flow folder.
- The tile was placed, routed and taken through its ECO again with the
  same figures; its views came out different by content, so the block was
  placed again (05:02 to 05:15), to the same database: its route stamp
  held, and ``routed.odb`` of the first part was kept. The block's flow
  folder had been removed by that placement, with the route stage's SDC
  (``5_route.sdc``), which the flow's fill step and final report read and
  sign-off does not: it was written again from ``3_place.sdc`` and the
  tree hook's constraints on ``routed.odb`` (reference pins may differ
  from the flow's).
- The ECO rounds started at 05:16; round 1 ran with 53aa2cb's script (the
  path after GRT-0183 is the only change), rounds 2 to 4 with fe1b939's,
  pulled at 05:29.

- ECO round 1 (05:16 to 05:48): 140 new or resized cells and 433 nets,
  the same guide patch; its detailed route went 898, 811, 54, 0
  violations (the first part's: 1,092 in its first iteration), and its
  antenna repair found 10 nets (the first part's: 1) and routed them
  clean; setup -0.308 ns by the flow's extraction (TNS -0.315 ns), hold
  +0.021 ns, the first part's figures.
- ECO round 2 (from 05:51) met GRT-0183 on ``net12974`` again. With
  fe1b939's rule 15 of the 216 changed nets took their shortest trees'
  guides; the detailed route went 1,458, 563, 657, 320, 308, 285, 275,
  271, 265, 265, 264, 264, 260 violations, and the run was stopped at
  06:02 in its thirteenth iteration. Eight of the 15 shortest trees
  crossed a tile or an SRAM on Metal4: the route with infinite capacity
  passes over the macros as if they were free.

Trials on the second part's round-1 database (12 threads)
---------------------------------------------------------

- T32c, round 2 with no capacity margins in the incremental route (all
  four layers at 0): the same GRT-0183 on ``net12974``. The margins are
  not its cause. ``net12974`` joins a new sg13g2_buf_2 (``fanout12975``)
  to eight gates of the band's south row, y = 417 to 425 um, beside the
  tiles' row, and one at y = 591 um; run R28's ``net10671`` lay on the
  same row.
- T32d, round 2 with the rule of fe1b939 less the shortest trees that
  cross a macro (7 nets on their shortest trees): the detailed route went
  1,228, 276, 290, 13, 0; two antenna nets were repaired and routed clean
  after the stop; setup -2.336 ns by the flow's extraction (TNS
  -23.419 ns), hold +0.028 ns, slew violations 2. The worst path ends in
  ``_00079_``, a two-pin net of 460 um from ``_37392_`` (a22oi_1) to
  ``cancel_rd_data[40]``: the capacity-aware full route gave it 2,239 um
  of guides (597 um after the stop; its shortest tree crosses
  ``u_sbuf.gen_mem[3]``), 0.398 pF of wire.
- T32e, round 2 with full routes' guides only for the changed nets that
  no guide reaches after the stop (the others keep theirs, each reaching
  every pin; 623693d): 82 nets took full routes' guides (1,414 guides; 3
  on their shortest trees: ``net12975``, ``_18798_``, ``net12981``), one
  guide patch (``_04359_``); the detailed route went 1,175, 304, 288, 1, 0
  violations; two antenna nets repaired and routed clean; setup -0.991 ns
  by the flow's extraction (TNS -16.334 ns), hold +0.028 ns, slew and
  capacitance violations 0. The worst path runs from ``mbist_busy``
  through ``fanout12976``, ``fanout7622`` and ``fanout12975`` (an
  sg13g2_buf_2 into 0.537 pF: ``net12974``, 2,887 um of capacity-aware
  guides for a half perimeter of 547 um, its shortest tree across
  ``u_sbuf.gen_mem[3]``) to ``u_sbuf.gen_mem[0]``'s ``A_DIN[27]``.
- A fresh OpenROAD process on the written round-2 database, with
  ``global_route -start_incremental``, one pin of each of the 216 changed
  nets disconnected and connected again, and ``-end_incremental``:
  returned in 11 ms and left all 82 unguided nets without guides. Touching
  a pin marks no net for the incremental route there.

- T32f, rounds 3 and 4 by hand on T32e's output, with the Makefile's
  settings for each (``top_eco``: sign-off's extraction of the round
  before, the trim settings for round 3, the shift constraints and the
  last round's settings for round 4), 12 threads, 06:28 to 07:03:

  - Round 3 (trim): 19 cells upsized, 25 nets routed (324, 138, 136, 0
    violations), no GRT-0183; setup -0.255 ns by the flow's extraction,
    hold +0.031 ns, no slew or capacitance violation. The trim took the
    path through ``net12974`` from -0.991 ns to +0.217 ns in its own view
    (``fanout12976`` to sg13g2_buf_16, ``fanout7622`` to sg13g2_buf_4).
  - Round 4 (hold in shift mode, last mends): 10 hold buffers, 0 nets over
    their slew limit at its start, 30 antenna diodes at gate pins over 0.9
    of the kit's ratio; their route went 1,518, 171, 129, 0 violations;
    the antenna repair then added 5 diodes on 2 nets, routed clean.
  - Sign-off's checks on the round-4 database (``signoff run ... --only
    parasitics,slack,electrical -D stage=eco4``): hold met at every corner
    and mode (worst +0.031 ns, fast corner); setup -1.229 ns at the slow
    corner in functional mode, 9 of 14,368 endpoints: 8 of
    ``u_cancel.queue_data[1][*]`` (-1.229 to -0.637 ns) through
    ``net7758``, and ``u_track.u_cordic.y[21]`` at -0.254 ns; slew 11 pins
    over (worst ``_48936_/S`` 3.379 ns against 2.507 ns) and capacitance 2
    pins over (``fanout7759/X`` 524.5 fF, ``_48883_/Y`` 474.2 fF against
    300 fF). Both nets over their limits carry a diode of the last round
    (``net7758``: ``eco_last_diode_4``; ``_21714_``: ``eco_last_diode_13``):
    the last round removes a net's wires to add its diode, and the
    incremental route took these nets far around: ``net7758`` had 548 um
    of wire after round 3 and 2,129 um after round 4, ``_21714_`` 583 um
    and 2,145 um. Every other endpoint
    and corner passes; shift mode's setup reads +2.157 ns.
- T32g, T32f's round 4 again with no diodes ahead of the antenna check
  (``TDEC_ECO_LAST_ANTENNA_MARGIN`` = 0: 0 diodes; the router's antenna
  check then finds 0 nets): sign-off's checks on its database read hold
  met (+0.031 ns), setup -0.255 ns at one endpoint of 14,368, the
  tracker's ``u_track.u_cordic.y[21]``, and no pin over a slew or
  capacitance limit (``electrical`` fails only on its pending row, which
  nothing fails under). The kit's strict antenna deck was not run on it.

Result
------

R32 did not finish: no final database, GDS or sign-off of main's RTL. It
shows that the block's ECO goes on past GRT-0183 with guides that reach
every pin (623693d), and, in trial T32f, what the four rounds leave on
main's RTL: hold met; setup -1.229 ns and slew and capacitance misses, all
on nets to which the last round added antenna diodes, and the tracker's
CORDIC at -0.254 ns; without those diodes (trial T32g) only the CORDIC
endpoint misses, by 0.255 ns. R29 (ec83a94) stays the last finished layout.
