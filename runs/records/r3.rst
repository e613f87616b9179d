Runs R3 and R3b: the block routed without overflow
===================================================

Run R3 rebuilt both levels with ``make signoff FLOW_CORES=8`` in a clean
clone of commit 2df6cbe (``/var/cache/tdec/r3src``, build folder
``/var/cache/tdec/r3``): the codebook at the band's top, the horizontal
layers' adjustments of trial G2, the repair at global route with a 0.3 ns
setup margin, antenna repair at global route, no ``-allow_congestion``.

Run R3b is R3 with the codebook 240 um from the band's east end instead of
60 um (commit eb1878b, ``/var/cache/tdec/r3bsrc``, ``/var/cache/tdec/r3b``,
``FLOW_CORES=6`` to global route). Its tile and the block's synthesis were
copied from R3 (the same commit content for both) and kept with make's
``-o``; the block ran from its floorplan.

Block, to global route
----------------------

==============================  =====================  =====================
Step                            R3 (60 um east)        R3b (240 um east)
==============================  =====================  =====================
placed, before repair           -5.136 ns, TNS -2,533  -5.372 ns, TNS -2,851
after the tree (repair's own)   not read               +0.002 ns, 0 endpoints
global route, first pass        0 overflow             0 overflow
repair_design at global route   297 buffers, 197 nets  286 buffers, 197 nets
repair_timing (its own view)    -0.256 ns, 83 left     +0.068 ns, 12 under margin
hold buffers at global route    58                     70
largest legalising move         369.5 um               173.3 um
antenna repair                  0 left (124+4 diodes)  0 left (68 diodes)
flow's report after the stage   -2.76 ns, TNS -13.70   +0.02 ns, TNS 0.00
global-route stage              9 min 2 s              8 min 24 s
==============================  =====================  =====================

Every incremental route of both stages ended without overflow. R3's worst
paths are trial G3's: the report unit in the 60 um strip east of the
codebook, where the nets of lane 3's shadowed pins also pass. With 240 um
there, R3b's global route reads timing met with the 0.3 ns margin nearly
kept. R3 was not continued.

Both detailed routes then stopped at once on ``DPL-0033`` ("Placed in rows
check failed", 434 and 420 cells): the decap step filled the rows under the
hard blockage over the codebook. Commit 8541e27 keeps decap out of hard
blockages; on R3b's global-routed block the step then placed 5,099 cells
(5.00%) and ``check_placement`` passed. R3b's detailed route was resumed from
its global route (the flow's ``do-5_2_route`` onward, 10 threads), with the
clone at 8541e27; its clock tree and global route were not run again.

The tile in R3b
---------------

At 8541e27 the clone also holds trial T3's ECO step (wire buffers), which
changes the tile's timing views by up to 4.8 ps on 9 pins (runs/records/t3.rst).
The tile is rebuilt in R3b's build folder at 8541e27 (3 threads, beside the
block's detailed route), and the block's ECO and sign-off read its new
views. The block's placement, tree and global route read the views before
T3 (R3's tile).

R3b: detailed route, ECO, fill
------------------------------

Detailed route (the flow's ``detail_route.tcl``, 10 threads, no iteration
cap): decap 5,099 cells (5.00% of 816,338 um2 of standard cells), then
30,721, 16,688, 14,358, 650, 73, 1, 1 and 0 violations. Antenna repair after
it: 71 violations, 158 diodes, and the reroute went to 0; the flow's last
check found 0 net and 0 pin violations. 41 min 11 s for the stage; 4.33 m of
wire (Metal2 0.93 m, Metal3 1.87 m, Metal4 0.65 m, Metal5 0.88 m).

ECO (``flow/scripts/eco.tcl``, on sign-off's extraction of the routed block):

- before: setup -0.497 ns, TNS -3.415 ns, hold +0.024 ns (R2: -7.060 ns,
  TNS -299.5 ns, hold -0.479 ns);
- ``repair_design``: 11 slew, 9 fanout and 29 capacitance faults, 13 buffers,
  3 resized; setup repair: 231 endpoints, 93 cells sized up, pin swaps on 71;
  the wire-buffer step put a buf_8 after ``_53027_`` (xor2_1 into 172.4 fF
  over 633 um, endpoint ``u_cancel.part_im_a[7]``, -0.038 ns before); the
  second pass 15 buffers, 4 resized, 5 swaps; 1 hold buffer;
- 121 new or resized cells, 411 nets to route (R2: 3,108); the incremental
  detailed route went 4,937, 698, 653, 31, 25, 2, 1, 1, 0 in 439 s; antenna
  repair 4 nets, 13 diodes, then 0; 17 min 11 s for the ECO;
- after, by the flow's extraction: setup -0.092 ns, TNS -0.092 ns, hold
  +0.025 ns.

Fill of the GDS (``flow/scripts/fill.py``, the kit's fill rules): 768,413
shapes from Activ to TopMetal2 in 267 s.

R3b: sign-off
-------------

``make signoff FLOW_CORES=10`` in the clone at 28ef568 (the block's placed
and routed databases kept with ``-o``), sign-off 1.6d, 10 threads.

Tile: SIGNOFF PASS, 28 checks (lock not applicable in a clone outside the
project's folder). Setup +0.1246 ns, hold +0.0307 ns, power 3.351 mW,
gatesim 24 of 24, mutants 30 of 30 and 20 of 20 with the port bench (by the
block's bench alone 86.7% and 75.0%). Figures as trial T3's.

Block: SIGNOFF FAIL, 16 checks pass. Passing with a pending row still in
(so failing only on the row): antenna, routing, crossings, lvs, levels.
Passing outright: equiv (6 of 6, with the held tdo gate pin), rtl, power
(91.0 mW with the tiles at 3.351 mW each), structure, placement, macros,
corners, parasitics, sdc, constrained, exceptions, design, bench, coverage,
mutants (30 of 30, 17 of 20; three tracker survivors). The rest:

- ``slack``: func setup -0.402 ns at the slow corner, 13 of 13,973 endpoints,
  TNS -2.50 ns: the core reset from ``u_dft.u_sync_core_reset.stage2`` into
  lane 5's ``rst_n`` (the tile's view asks 1.59 ns of setup; a buf_2 drives
  384 fF on the way) and the peak unit's ``index`` into ``candidate_bin`` and
  ``candidate_value`` (-0.39 to -0.22 ns). Shift setup -28.5 ns: scan
  enable, one register into 709 fanout buffers (below). Hold passes: +0.022
  ns (fast, shift), +0.137 ns (slow).
- ``electrical``: 723 slew pins over at the slow corner, worst 57 ns at the
  fanout buffers of ``scan_en``; 6 capacitance pins (worst ``mf_rd_data[6]``
  362.6 fF against 300 fF) and in shift ``scan_en`` 7.1 pF; fanout
  ``clkbuf_0_tck_regs`` 16 against 8. The func constraints hold scan enable
  at 0, so the flow's repairs never saw its net.
- ``clocks``: 6 of 5,727 clock pins at 228.6 ps slew at the typical corner
  against 150 ps (``u_ingest.pin_data[5]`` on ``clknet_5_16_0_sample_clk``);
  the tck port skew passes.
- ``grid`` and ``ir``: 9 kept buffers of the tree stage (``sample_tap_*``,
  ``clkreach_*``) had their supply pins on no net, so ``ir`` could not run and
  the goal ``ir_drop_pct`` had no figure.
- ``drc``: every density and fill rule passes; 16 TV1.a and 52 TV1.b markers
  at four places east of the codebook (x = 2,213 to 2,216 um), where the
  28 um VSS strap at x = 2,203.74 um crosses the codebook's halo boundary and
  two grids' TopVia1 arrays overlap.
- ``gatesim``: 23 of 24; the clean run fails on the final netlist from all
  four starts, at its SCAN steps (trial GS1, ``runs/records/gs1.rst``): the
  bench expects the block's registers to act functionally on Shift-DR edges,
  which only the RTL does; the netlist shifts its chain there, as
  doc/dft.rst specifies.

The project's checks: decap 4.95% with the tiles, hold buffers 1.57%,
farthest cell 128.7 um from a spare group, the block's floorplan check
(11 of 11), four-state, scan simulation and tdo cone of the final netlists,
and the memory test on the final netlists (6 of 6) pass. IR sum failed (no
block figure). The tile's floorplan check failed one item: logic density
65.9% of its free area on the final database against 65%, a limit set for
the database after the tree and repair (59.3% there in CI-like run C11).
Flat timing: func fast and shift fast pass on hold; func slow setup
-0.593 ns and shift setup -28.640 ns (scan enable) fail; no pin misses in
flat timing that the tile's view passes.

Fixes, each in the ECO stage, so that a routed database takes them:
commit 70220f7 (the ECO reads ``tdec_top.impl.sdc``, scan enable free, and
connects kept cells' supplies; the tree stage's scripts connect them first
from now on) and commit 1d7b594 (the smaller of two overlapping TopVia1
arrays of one net goes). Run R3c is R3b's routed block through the ECO of
70220f7; run R4, a clean build, takes both.

R3c: the ECO again on R3b's routed block
----------------------------------------

R3b's routed block and tile copied to ``/var/cache/tdec/r3c``, a clone at
commit 70220f7 (``/var/cache/tdec/r3csrc``), ``make signoff FLOW_CORES=6``
with every stage up to the routed block kept (``-o``).

ECO, on ``tdec_top.impl.sdc`` (scan enable free): before, 727 slew and 9
capacitance faults, setup -45.1 ns on the scan enable's paths;
``repair_design`` 174 buffers on 65 nets (25 fanout faults), setup repair on
554 endpoints (100 sized up, 71 swaps), the same wire buffer as R3b, 15 more
buffers, 1 hold buffer; 282 new or resized cells, 589 nets routed again
(4,937 violations after the first iteration, 0 after the ninth, 1,406 s);
antenna repair to 0; 9 kept cells' supplies connected; 46 min in all. After,
by the flow's extraction: setup -0.408 ns, TNS -0.83 ns, hold +0.024 ns,
11 slew and 4 capacitance faults.

Sign-off (block): SIGNOFF FAIL, 17 checks pass. Against R3b, ``grid``
passes, shift setup passes (+2.06 ns flat), the reset path into lane 5
passes, and slew faults fall from 723 to 25. Open or failing:

- ``slack``: func setup -0.394 ns, 5 of 13,973 endpoints, TNS -1.21 ns, all
  the peak unit's ``index[0]`` into ``candidate_bin`` and
  ``candidate_value``; hold +0.023 ns.
- ``electrical``: 25 slew pins at the slow corner (worst 5.9 ns at
  ``tile_diode_1942/A``, the diodes of one tile input net), 6 capacitance
  pins (worst 356.8 fF at ``u_sbuf.gen_mem[3].u_mem.byte_miss[7]``),
  ``clkbuf_0_tck_regs`` at fanout 16; in shift ``fanout12119`` (a new scan
  enable buffer) drives 402.9 fF.
- ``clocks``: as R3b, 6 sample-root clock pins at 228.6 ps at the typical
  corner.
- ``routing`` and ``lvs``: one Metal5 short, VSS with ``net4180`` at (690.02,
  507.26) um. ``net4180`` ties ``A_BIST_BM[37]`` of sample-buffer SRAM 3 (its
  pin on the SRAM's north edge, y = 619.9 um) to a tiehi at (610.56, 472.50)
  um, south of the SRAM; the net crosses the SRAM on Metal5. The ECO's
  antenna repair added two diodes to it and routed it again; the detailed
  router reported 0 violations. R3b's route of the same net passed.
- ``drc``: as R3b, the 68 TopVia1 markers (commit 1d7b594 removes them in the
  ECO; R3c ran before it).
- ``ir``: VSS 2.80% (33.6 mV) at (86.64, 703.47) um against 1.6%, and the
  block's goal of 1.2%; the check could not run in R3b. IR sum 2.833% with
  the tile's 0.029%.
- ``gatesim``: the clean run's SCAN steps, as R3b (trial GS1).
- ``antenna``, ``crossings`` and ``levels`` pass but for their pending rows,
  which are removed.

Figures recorded (``--record``, ``runs/signoff.csv``): block power 91.05 mW,
cell area 830,752 um2, wire 4.38 m, 20 exceptions covering 485 endpoints
(R1: 11,759 excepted endpoints with scan enable free in func).

The project's checks on R3c: decap 4.95%, hold buffers 1.57%, farthest cell
128.7 um from a spare group, block floorplan 11 of 11, four-state, scan
simulation, tdo cone and memory test of the final netlists pass; IR sum and
the tile's floorplan check (65.9% against 65%) fail. Flat timing: func slow
setup -0.395 ns (and lane 5's ``rst_n``, +0.150 ns by the view, -0.040 ns
flat); the other three corners and modes pass.

Pictures: ``runs/img/tdec_top_routed_r3c.png`` and
``runs/img/tdec_lane_routed_r3c.png`` (R3c's final databases);
``runs/img/tdec_top_congestion_r3b.png`` (R3b's global route, the band from
y = 400 to 1,229 um, estimated usage; the router reported no overflow;
before: ``tdec_top_congestion_cb1.png``).
