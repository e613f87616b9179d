Run R6: clean build from an empty folder, the release candidate
================================================================

Run R6 started ``make FLOW_CORES=12`` on both levels' final databases and the
block's filled GDS in a clean clone of commit 4d001f6 (``/work/r6``; code of
e8793bf) with an empty build folder (``/var/cache/tdec/r6``), at 2026-12-25
02:12 UTC. Two commits were pulled into the clone while it ran, before the
stage that reads them:

- 9c4bf0d (03:25, during the block's detailed route): ``eco.tcl``'s antenna
  repair aims 30% under each ratio. Only the block's ECO reads it in this
  run; the tile's ECO had run at 4d001f6 and entered no antenna round (0
  violations after its route), so the change does not touch its result.
- 4f2f9e9 (03:29): the bench's SCAN steps (trial GS2) and the pending list,
  which only sign-off reads.

Every other stage ran on its inputs at 4d001f6; the stamps of those inputs
are the same at 4f2f9e9. Sign-off ran as ``scripts/signoff_all.sh`` (the
recipe of ``make signoff``) with ``-o`` on the tile's ECO stamp, since
``eco.tcl``'s hash changed after the tile's ECO had run (below).

Tile
----

- Synthesis: 6,930 cells, 133,205 um2 with the tile's buffers and ties.
- Floorplan: 598.08 x 400.68 um, 6,538 cells, logic density 64.75% of the
  free area by the floorplan rule.
- Placement: setup -2.110 ns before repair, hold -0.296 ns. Tree stage:
  setup +0.106 ns, hold +0.052 ns (flow).
- ECO: before -0.079 ns; after +0.358 ns by the flow's extraction, hold
  +0.049 ns; 0 antenna violations, no antenna round.

These are R5's and trial P1's figures to the picosecond: the tile's inputs
did not change since d6bd28f.

- Sign-off (``signoff run signoff/tdec_lane.toml -j 3 --record``, 05:56 to
  06:05, started once the tile's database was final, while the block's ECO
  ran): **SIGNOFF PASS tdec_lane**, 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record. Setup +0.1245 ns and hold +0.0307 ns
  (func, slow and fast corners), shift hold +0.0331 ns; IR drop 0.029%
  (0.35 mV); 0 DRC; gatesim 24 of 24 with the bench of trial GS2; mutants
  86.7% and 75.0% by the design's own bench alone (bars 85% and 70%). The
  recorded figures equal R3b's and R4's (``runs/signoff.csv`` unchanged).

Block
-----

- Synthesis: 44,096 cells, 1,087,252 um2 with the tiles as black boxes.
- Floorplan: die 2,440.32 x 1,629.18 um, 34,759 cells, utilisation 55.8%
  by the floorplan rule.
- Placement: setup -5.633 ns before repair, hold -0.294 ns (as P1).
- Tree stage (12 threads, 14 min): ``clkbuf_0_tck_regs`` split into 2
  groups; repair ended at setup +0.002 ns; 129 and 17 hold buffers.
- Global route (12 threads): no overflow; the repair began at -0.278 ns on
  185 endpoints and ended at -0.093 ns on 10 endpoints in ``u_track``'s
  CORDIC, TNS -0.211 ns; 63 hold buffers (as P1).
- Detailed route (12 threads, 03:13 to 04:20): 0 violations; three
  antenna rounds of 157, 13 and 1 diodes, 0 pin and 0 net antenna
  violations at the end; ``routed.odb`` at 04:20, byte for byte the same file as trial P1's
  (``cmp``): the flow repeats exactly at a pinned thread count.

ECO (12 threads, ``build/tdec_top/eco.log``)
--------------------------------------------

- Before, on sign-off's extraction of the routed block and the
  implementation constraints (scan enable free): setup -49.132 ns on scan
  enable's paths (``scan_en$_DFF_NN0_/Q`` at fanout 713), 726 slew and 9
  capacitance faults; hold +0.031 ns.
- ``repair_design``: 211 buffers on 97 nets, 15 cells resized. Setup repair
  (0.25 ns margin) to +0.072 ns by sizing and pin swaps, then +0.199 ns with
  65 buffers, in the repair's own view; no hold fault. 375 new or resized
  cells, 0 cells moved, 758 nets to route. All as in P1.
- Detailed route: 0 violations at 4,817 s from the ECO's start (P1: 4,128
  s; this run shared the machine with CI-like run C16 and a tile sign-off).
  Its first iteration reported 31,246 violations, as the block's own
  detailed route did (31,495): the router's first pass rips up and routes
  every net in each of its regions, so the ECO's route costs as much as a
  full route. OpenROAD has no ECO router (its maintainers' words in
  OpenROAD issue 6773); the ECO's global route is incremental, its detailed
  route is not.
- Antenna repair, round 1: 57 nets, 101 diodes, the same count as P1's
  without the margin: ``repair_antennas -ratio_margin`` sizes the repair of
  a net that breaks the rule, and adds nothing to a net under it. The margin
  did not save the round it was meant to save.
- Antenna repair, round 2: 8 nets, 17 diodes, as in P1. Five of the eight
  (``net12012``, ``net11958``, ``fanout_split_net_40110560``,
  ``fanout_split_net_33710496``, ``u_sbuf.gen_mem[1].u_mem.dout[34]``)
  had diodes from round 1 and still broke the rule on Metal4 after the
  reroute; the other three were new. Each round's nets are in the ECO's log
  (``check_antennas -verbose``).

Trial IR6: static IR drop on R6's routed block
----------------------------------------------

With 14 cores idle while the ECO's router worked one region on one core,
sign-off's ``grid``, ``power`` and ``ir`` ran on R6's routed database
(``-D stage=routed``, 07:05). ``grid`` failed and ``ir`` could not run:
90,482 supply pins of cells that the route stage added (its antenna diodes,
among others) were on no supply net; the ECO's ``global_connect`` joins
them. A copy of ``routed.odb`` with ``global_connect`` alone
(``build/tdec_top/trial_gc.odb``; no other change) then gave, by
``signoff run signoff/tdec_top.toml -D stage=trial_gc --only grid,power,ir
-j 8``:

- ``grid`` 7 of 7; ``power`` 91.113 mW at the peak workload, each tile
  counted with its own run's 3.351 mW;
- static IR drop, ideal supplies at the 5 + 5 TopMetal1 pins: VDD 0.66%
  (7.90 mV), VSS 0.75% (8.97 mV), against 1.2% for the block. R3c: VSS
  2.80% (33.6 mV) in the west strip. The strip's restored VSS straps
  (d6bd28f) are the change.
- Sign-off's own verdict on the item: "nothing fails under the pending row
  tdec_top:ir: remove the row". The rows ``tdec_top:ir`` and
  ``tdec_top:goals:ir_drop_pct`` are removed on this run.
- ``check_ir_sum.py`` on this report and the tile's sign-off report: PASS,
  0.777% (block 0.748% + tile 0.029%) against 1.6%.

The same database, ``--only clocks,routing,antenna -j 8`` (07:14 to 07:18):

- ``antenna`` PASS (the tiles' inputs not checked: the abstract has no
  ANTENNAGATEAREA).
- ``routing``: no short, and sign-off asked for the pending row's removal.
  The row stays: R3c's short came from the ECO's antenna reroute, and the
  final database has not been checked.
- ``clocks`` 14 of 16: 1 of 5,735 clock pins at 164.2 ps at the typical
  corner against 150 ps (``mf_rd_data[6]$_DFF_P_/CLK``), func and shift;
  R3c had 6 of 5,727 at 228.6 ps.

And ``--only equiv,crossings,structure,placement,macros -j 8`` (07:20 to
07:21): all five pass; ``equiv`` 6 of 6 with ``sg13g2_sdf*/SCE`` and
``_54461_/A1`` held at 0 (the tdo select's pin of this synthesis),
``crossings`` 11 of 11 (R3c: 11 of 12).

Picture: ``runs/img/tdec_top_routed_r6.png`` (the routed block before the
ECO, the tiles drawn as their abstracts) and
``runs/img/tdec_lane_routed_r6.png`` (the final tile).

The database is the routed block before the ECO: the ECO adds 276 buffers,
118 diodes and resizes 131 cells of about 56,000, and leaves the grid as it
is. The final database's IR figure did not run in this session.

Trial SE1: scan enable before routing
-------------------------------------

On R6's tree database (``4_cts.odb``), with the functional constraints and
both corners (3 threads, 1 min): 714 slew faults, all on scan enable's net
(``scan_en$_DFF_NN0_/Q`` at fanout 713), which the tree stage's
``repair_design`` leaves alone because the functional constraints hold it
at 0 by case analysis (``post_cts_top.tcl`` lifts only ``test_mode``'s).
With both lifted, ``repair_design -slew_margin 10 -cap_margin 10`` inserted
129 buffers on that one net and left 0 slew and 0 capacitance faults. The
flow was not changed: lifting scan enable's case analysis there as well is
the next step, and it would take from the ECO the net that set its 211
buffers and most of its rerouted nets.

State at landing
----------------

At the session's landing the block's ECO was in antenna round 2's detailed
route, in iteration 5 (79 violations), which ran on one core from about
06:35 to 07:45, when the run was stopped for the landing: one region that
the router could not settle. Fill, the block's GDS and its
sign-off had not run. The tile's sign-off passed. A clean ``make signoff``
from any commit since 9c4bf0d rebuilds R6: its stages repeat exactly at
``FLOW_CORES=12``.
