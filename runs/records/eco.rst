ECO: reroute only what the repair changes
=========================================

Run R1's ECO (``flow/scripts/eco.tcl`` at commit 77374b4) took out every
signal wire and routed the level again. This record covers the incremental
ECO that replaces it (commits 321ab0a and a70e700), its trials on R1's routed
tile and block, and the tile's sign-off with it. All trials start from R1's
``routed.odb`` of each level and sign-off's extraction of it
(``signoff run ... --only parasitics -D stage=routed``). Threads: 4 (the
tile's make run) or 2 (trials run beside another job).

What the ECO does now
---------------------

1. Reads the routed database, the SDC, and both corners of sign-off's SPEF.
   A placement estimate goes under the SPEF, so that a net that the repair
   changes has an estimate.
2. Takes out the fill cells (``sg13g2_fill_*``) and keeps the decap.
3. ``global_route -start_incremental`` on the routed database. The router
   builds its grid and counts the existing wires as used; from then on its
   netlist callbacks record each net that the repair touches.
4. ``split_fanout.tcl``, ``repair_design``, ``repair_timing -setup`` with
   ``-sequence sizeup,swap,clone,split`` and a margin of 0.25 ns,
   ``repair_timing -hold`` with a margin of 0.03 ns. Since trial T3
   (``t3.rst``), the ECO also runs ``eco_wire_buffers`` between its two
   setup passes. That step adds one buffer after the driver of a long
   fanout-1 wire on each of the 4 worst endpoints still under the margin.
5. Every cell that kept its master is set LOCKED; ``detailed_placement``
   legalises the new and resized cells only; the others go back to PLACED.
6. Each net whose pin list changed (buffers, pin swaps, new nets) or that
   touches a new, resized or moved cell loses its wire
   (``odb::dbWire_destroy``). Their names are written to ``eco_nets.txt``.
7. ``global_route -end_incremental`` routes those nets globally;
   ``detailed_route`` then routes them around the wires that stay. The block
   keeps its cap of 10 detailed-routing iterations.
8. Antenna check and repair, fill, ``global_connect``, the database written
   before extraction, then the flow's extraction for the log's ``after``
   figures.

Trials on the tile
------------------

=====  ==========================================  ===============================================
Trial  Change                                      Result
=====  ==========================================  ===============================================
E1a    ``sta::max_fanout_violation_count``         signal 11 in ``sta::CheckFanouts::check``;
                                                   replaced by ``report_check_types -max_fanout``
E1b    incremental start, full move sequence       ``[ERROR RSZ-0074] Failed to build tree from
                                                   global routes for pin '_08222_/Y' and net
                                                   '_01831_' at grid (126000, 147600): found route
                                                   to 1 pins, expected 2``
E1c    ``-skip_buffering``                         same RSZ-0074
E1d    all guides cleared before the start         same RSZ-0074; then, with the sequence below,
                                                   the detailed router held 38 violations (Metal1
                                                   spacing, Metal2 shorts) for 15 min, likely
                                                   because the neighbours, left without guides,
                                                   could not be ripped up. Stopped.
seq    sequences tried on the repair alone         ``unbuffer,...``: RSZ-0074.
                                                   ``sizeup,swap``, ``sizeup,swap,clone`` and
                                                   ``sizeup,swap,clone,split``: no error
E2     guides kept, margin 0.05 ns                 216 nets routed, 0 router violations, 0
                                                   antenna faults, decap 475 cells kept; 2 min
                                                   52 s. Setup -0.125 ns by sign-off.
E4     margin 0.25 ns                              353 nets routed, 0 violations; setup +0.017 ns,
                                                   hold +0.030 ns by sign-off's extraction
=====  ==========================================  ===============================================

Before the repair, with sign-off's SPEF: setup -0.365 ns (TNS -8.435 ns),
hold -0.012 ns, no slew or capacitance faults. E2 resized 79 cells up,
swapped pins on 32 and added 4 hold buffers; E4 resized 133 and swapped 55,
with the same 4 hold buffers.

What the router changed. The routing of each net in R1's ``routed.odb`` and
in the trial's output was compared from DEF (``scripts/route_diff.py``).
E2 (before the list was written): 276 of 8,373 nets changed, against 216
nets to route. E4: 452 nets changed, 349 of them on the list (the 353 listed
less the 4 new nets), and 103 neighbours that the router ripped up to clear
a fault. R1's ECO
routed all 8,378 nets again.

Runtimes on the tile. R1's ECO, 8 threads: detailed route 2 min 8 s
(12 min 41 s of CPU), then 34 s more for one antenna fault, about 4 min for
the stage. E2, 4 threads: detailed route 1 min 55 s (6 min 22 s of CPU;
38 s of it the router's pin access over the whole tile), 2 min 52 s for the
stage. At the tile the router's pin access and its sweep over every worker
cost about as much as the routing, so the incremental route saves CPU more
than wall time.

Setup margin. The repair times a changed net by the flow's layer RC, which
reads optimistic against sign-off's extraction. With a margin of 0.05 ns the
repair ended at 0.000 ns against its margin and sign-off found -0.125 ns
(trial E2, and the first make run on commit 321ab0a, which gave the same
log); with 0.25 ns, +0.017 ns (E4). 0.25 ns is now the default
(``TDEC_ECO_SETUP_MARGIN``).

The faults of run R1
--------------------

- Global-router crash (``addDirtyNet``, ``getPinGridPositions``): R1's
  repair ran with no global-router state (no ``-start_incremental``), so a
  pin swap reached a router that held no nets. With
  ``global_route -start_incremental`` ahead of the repair the router holds
  every net, and pin swaps on 32 to 174 cells ran without a crash (E2, E4,
  block B1). Pin swaps are back in the repair; no ``global_route`` ahead of
  the repair is needed.
- RSZ-0074 (new here): unbuffering and rebuffering build a tree from the
  global router's routes, and on the routed database the route of net
  ``_01831_`` reached one of its two pins. Not solved at its cause: the repair
  leaves those two moves out. ``repair_design`` inserted 139 buffers on
  326 nets of the block without the fault.
- DRT-1010 ("Unsupported non-orthogonal wire") was not met in any trial:
  every detailed route here read R1's routed wires at the bank's pins, which
  the same router wrote, and routed the changed nets beside them. R1's tool
  line was not kept, so its case could not be replayed.
- DRT-0206 (opens on hold buffers at the inputs) was not met: the hold
  buffers' nets are on the ECO's list, get guides at ``-end_incremental`` and
  are routed; the router reported 0 violations and sign-off's routing and LVS
  checks passed (tile, make run below).
- Minimum-area patches: the database is still written before extraction.

The tile through make
---------------------

``make route-lane FLOW_CORES=4 -o build/tdec_lane/routed.odb`` on commit
321ab0a (margin 0.05 ns) gave the same ECO log as E2.
``signoff run signoff/tdec_lane.toml -j 4`` on it: every check passed but
``slack``: setup -0.125 ns at slow_1p08V_125C, 10 of 1,661 endpoints, the
same path as R1's (``broadcast_valid_q`` into ``u_rotate.sum_q[16]``).
Routing, DRC, LVS, antenna, equiv, electrical, IR and power passed.

The same make command on commit a70e700 (margin 0.25 ns, ``FLOW_CORES=2``)
gave the E4 log: 122 new or resized cells, 353 nets routed, 0 router
violations, 0 antenna faults, the database written 275 s after the start
on 2 threads, then fill and GDS. ``signoff run signoff/tdec_lane.toml -j 2`` (11 min) on it:

- 27 checks pass, among them routing, drc, lvs, antenna, equiv, rtl,
  gatesim (24 of 24), electrical, power (3.33 mW) and ir.
- Timing by sign-off: setup +0.017 ns at slow_1p08V_125C (R1: -0.143 ns),
  hold +0.190 ns at slow and +0.030 ns at fast (func and shift).
- ``slack`` fails only on its pending row: "nothing fails under the pending
  row tdec_lane:slack: remove the row". ``record`` fails because the setup
  figure moved: "setup_slack_ns: 0.016954, recorded as -0.14259". Both are
  bookkeeping (signoff/pending and a ``--record`` run), left to their owner;
  the verdict line reads SIGNOFF FAIL until then.

The project's own checks on this final.odb: decap 4.96% of standard-cell
area (5,298 of 106,870 um2; R1's final tile: 0.00%), hold buffers 2.74%.

The block (trial B1)
--------------------

``flow/scripts/eco.tcl`` at commit 321ab0a (setup margin 0.05 ns) on R1's
routed block, run by hand with the Makefile's settings for the top
(``fastroute_top.tcl``, ``-allow_congestion``, cap of 10 iterations) on 2
threads, with sign-off's extraction of the routed block (143 s on 2 threads).

Before, timed on sign-off's SPEF: setup -3.598 ns (TNS -412.9 ns), hold
-0.167 ns (TNS -9.57 ns), 294 slew and 128 capacitance faults; the same
setup, slew and capacitance figures as R1's sign-off.

The repair, in its own view (sign-off's SPEF, changed nets estimated):
split_fanout 196 buffers; ``repair_design`` cleared 201 slew, 147
capacitance and 7 fanout faults with 139 buffers and 22 resizes, without
RSZ-0074; setup repair from -3.598 to -0.582 ns (338 cells resized, pin swaps
on 174); hold repair from -0.494 to +0.030 ns with 211 hold buffers, most at
the sample buffer's SRAM inputs (``A_DIN``). 870 cells new or resized, 50,110
locked; legalisation moved them by up to 157 um. 2,064 nets on the ECO's list.

Runtimes: repair 75 s, ``-end_incremental`` 166 s, the router's pin access
5 min 40 s, its first iteration 13 min 16 s. That iteration ended at 39,444
violations (shorts on Metal2 to Metal5, 22,000 of them) and 4.47 m of wire,
against 3.76 m in R1's routed block: the router did far more than route
2,064 nets. R1's full route of the block had 22,254 violations after its
first iteration.
Later iterations: 10,368 after the second (9 min 13 s), 10,464 after the
third (7 min 19 s), 6,301 after the fourth (7 min 20 s). The trial was stopped
in its fifth iteration, 52 min after its start, at this task's deadline.

Control (trial RB): the same routed block, read back and given to
``detailed_route -droute_end_iter 1`` with no change at all, saw 117
violations after its first iteration (Metal1 and Metal2 spacing, 4 min 8 s
on 2 threads, pin access 6 min 51 s). So the router reads R1's routed block
cleanly, and the spread in B1 comes from what the ECO changed.

Global router (trial GR): to see whether it added nets, a scratch session resized 40
NAND2 cells of the routed block between ``-start_incremental`` and
``-end_incremental`` (with and without ``-infinite_cap``): 80 nets lost their
wires in both cases, and no other. The global router stays within the changed
nets; the spread is in the detailed router. Its cause was not found in the
time given. The control rules out R1's leftover faults. Suspects: the 196
buffers that ``split_fanout.tcl`` put on the routed block, each of which
splits a net of more than 8 loads, so that whole high-fanout nets are routed
again; and the 211 hold buffers in the sample buffer's pin channels, where
global routing already overflowed (R1: 402 overflows at macro pin edges).

Trial B2 (commit a70e700's script, setup margin 0.25 ns, ``split_fanout.tcl``
left out, 2 threads): ``repair_design`` inserted 158 buffers on 350 nets;
setup repair to -0.617 ns in its own view (510 cells resized, pin swaps on
243); 226 hold buffers; 838 new or resized cells; 2,150 nets to route.
``-end_incremental`` took 8 s here against 166 s in B1. The router's pin access took 5 min 34 s,
its first iteration 5 min 58 s, and ended at 11,736 violations and 3.85 m of
wire (R1's routed block: 3.76 m; B1: 39,444 and 4.47 m). B2 was stopped in its
second iteration at the deadline.

So most of B1's spread came from ``split_fanout.tcl`` on the routed block:
its 196 buffers split nets of more than 8 loads, and the whole of each such
net was routed again. B2 still leaves far more than the block's 300 faults
after one iteration, from the 2,150 changed nets, many of them at the SRAM
pin channels. Next step, not taken here: leave ``split_fanout.tcl`` out of
the block's ECO (``repair_design`` found and cleared 9 fanout faults itself
in B2), and run B2 to its end with the block's 4 threads, then sign-off's
extraction.

Sign-off's figures after the block's ECO were not taken: the trial did not
reach its end.

What the slack report says about the RTL
----------------------------------------

Sign-off's worst tile path (make run on 321ab0a): ``broadcast_valid_q``
(clock-to-Q 0.47 ns) drives a tree of six buffers (``fanout1005``,
``fanout1004``, ``fanout1001``, ``fanout963``, ``fanout961``,
``fanout960``), 1.35 ns before the first gate of the multiplier, then 31
gates to ``u_rotate.sum_q[16]``, whose last NAND drives 60 fF. The ECO closes
it by sizing alone in E4, by 0.017 ns. If a later change eats that margin, the
report justifies a registered copy of the valid per multiplier group (the
same flop duplicated, each copy with its group's loads), which takes most of
the 1.35 ns of buffer tree off the path. No RTL was changed.

Open
----

- RSZ-0074 keeps buffering out of the setup repair.
- The block's ECO did not finish within the time given (B1 and B2 stopped),
  so it has no after-figures by sign-off's extraction. Its setup after
  sizing stays near -0.6 ns in the repair's own view (B1 -0.582 ns, B2
  -0.617 ns, ``u_peak.candidate_value[1]``): the ECO alone won't close the
  block.
- ``flow/scripts/split_fanout.tcl`` in the ECO spreads the block's reroute
  (B1 against B2); it added no buffer at the tile.
- signoff/pending still holds the tile's setup row, which sign-off reports as
  an error once setup passes ("nothing fails under the pending row"); that
  file is not edited here.
