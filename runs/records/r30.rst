Run R30: make signoff of main's RTL with the line's tap register
================================================================

Setup
-----

``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of cc82b89
(``/work/r30``) with an empty build folder (``/var/cache/tdec/r30``) and an
empty HOME, from 03:21 UTC on 2026-12-29. Commit cc82b89 holds main's RTL:
the alias step from the 8-sample step, the tile's gates open in reset and
the delay line's tap register (7cc4611), in the outline 2,366.88 x
1,580.04 um, and the block ECO's slew mend in its last round (cc82b89).
CI-like run C44 passed 35 of 35 steps at the same commit beside it.

First part (cc82b89)
--------------------

- Tile: synthesised (4,915 cells), placed and its tree built by 03:23,
  routed by 03:27, ECO, fill and GDS by 03:29: setup -0.260 ns before the
  ECO, +0.003 ns after it by the flow's extraction, hold +0.034 ns.
- Block: synthesis 32,761 cells; floorplan 55.49% by the floorplan's rule,
  band 69.8% of its free rows with 1.273 for tree and repair (ceiling 71%);
  placement -16.621 ns before repair (the delay line's shift and select
  nets unbuffered).
- After the clock tree and its repair (placement parasitics, propagated
  clocks; ``4_cts.odb``): taps +0.014 ns, segment trees +3.345 ns (run R29
  at the same stage: -0.086 ns on segment 0), tracker -0.356 ns
  (``u_track.u_cordic.y[21]``). The global route's repair ended at
  -0.450 ns on the same CORDIC endpoint (R29: -0.245 ns).
- ECO round 1 stopped at 04:38 with ``[ERROR FLW-0080] eco: 1 nets still
  with a pin that no guide reaches: net6684``; ``make signoff`` exited 2
  after 3 h 17 min. The round had resized ``fanout6683`` from
  sg13g2_buf_8 to sg13g2_buf_16, whose A pin lies at the cell's other end;
  both incremental global routes ended the net two gcells short of it.
  Trials on the routed database with the round's own inputs (reconnecting
  every pin of the net, moving the instance and back, running pin access
  again) left the same guides. Commit 66fee89 patches the guides of such a
  pin (``flow/scripts/eco.tcl``, ``eco_patch_guides``); with a limit of 0
  gcells the patch stops the round on the same pin (FLW-0127), as it should.

Second part (66fee89, the same clone and folder)
------------------------------------------------

The clone was brought to 66fee89 and ``make signoff FLOW_CORES=12
CORES=12`` started again at 05:16. The stages redo what their inputs'
content changed: the tile's ECO, fill and GDS (``eco.tcl`` is an input;
the same figures, +0.003 ns and +0.034 ns) and its views, then the block
from its ECO on. Synthesis, floorplan, placement, clock tree and routing
of the block were kept from the first part.

- ECO round 1: the guide patch covered (1,324.8, 424.8) to (1,346.4,
  432.0) um for ``fanout6683/A`` on ``net6684`` (FLW-0128); the round
  routed 433 nets and ended at -0.308 ns by the flow's extraction (TNS
  -0.315 ns), hold +0.021 ns, in 28 min.
- ECO round 2 met ``[ERROR GRT-0183] Net net12974: heap underflow during
  3D maze routing`` in its incremental global route (216 nets to route).
  The round ran ``-end_incremental`` once more (FLW-0120); 82 changed nets
  then had a pin that no guide reached, and the second pass gave none of
  them a guide (FLW-0079, FLW-0126). ``_04359_`` had no guide at all, so
  the patch of 66fee89 stopped the round (FLW-0129), and ``make signoff``
  exited 2 at 05:52 (36 min after the restart). R30 therefore ends in the
  block's second ECO round: no final database, no GDS, no sign-off of this
  layout.

Round 2 again (trials T30g, T30h and T30i)
------------------------------------------

The trials ran round 2 on R30's round-1 database and round-2 extraction,
with the Makefile's settings, 12 threads; neither change is kept.

- T30g: a net with no guide got guides of its own, Metal1 in each pin's
  gcell and Metal2 to Metal4 over the box of its pins' gcells. The same
  GRT-0183 on ``net12974``; 82 nets given guides (the largest box 460.8 x
  288.0 um); the detailed route then stalled: 1,903, 574, 514, 251 and 239
  violations in its first five iterations, 169 to 261 from the 14th to the
  22nd, where the trial was stopped (R30's round 1 reached 0 in its fifth).
- T30h: the whole block routed globally again in the same process after
  the incremental route's stop: ``[ERROR GRT-0172] Invalid index for
  position (85, 82)``. After GRT-0183 the router's state in that process
  serves neither an incremental nor a full route.
- T30i: the database written after the stop, globally routed in an
  OpenROAD process of its own (``read_db``, the flow's layer adjustments,
  ``global_route -congestion_iterations 30``), its guides to be read back:
  the route ended at once with ``[ERROR GRT-0116] Global routing finished
  with congestion``, with no iteration reported; not studied further.

Sign-off's checks on the round-1 database
-----------------------------------------

``signoff run signoff/tdec_top.toml --only parasitics,slack,electrical -D
stage=eco1`` on R30's ``eco1.odb`` (not a sign-off of the layout; the
layout has not finished its ECO):

- ``slack``: setup -0.308 ns at the slow corner in functional mode,
  ``u_track.step[1]`` to ``u_track.u_cordic.y[21]``, 2 of 14,368 endpoints,
  -0.315 ns in all; the five worst functional endpoints are the tracker's
  (``u_cordic.y[21]`` -0.308, ``x[21]`` -0.007, ``fine_im[11]`` +0.018,
  ``y[24]`` +0.036, ``y[23]`` +0.043 ns). Hold in shift mode misses at 7 to
  9 endpoints behind the sample input ports (-0.070 ns at the fast corner),
  which the last round's hold repair in shift mode takes on.
- ``electrical``: no pin over a limit after round 1 (the last round, with
  its slew mend, did not run); the check fails only on its pending row,
  which nothing fails under.
- The project's own timing of the same database with the same extraction
  (OpenSTA, slow corner): taps +0.326 ns, half taps +0.547 ns, segment
  trees +3.520 ns, half trees +3.962 ns, ``bc_sum`` +2.543 ns,
  ``bc_half`` +1.351 ns; the tracker -0.197 ns.

Result
------

R30 did not finish: no final database, GDS or sign-off of main's RTL. It
shows the line's tap register closing the matched filter (run R29's
-2.270 ns path), and leaves the tracker's CORDIC at
-0.308 ns after ECO round 1. The block's ECO cannot go on past GRT-0183
when the stop leaves changed nets with no guide. R29 (ec83a94) stays the
last finished layout.
