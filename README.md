# Chugach-TDEC

Chugach-TDEC is a binary phase-coded tag decoder with Doppler search, for IHP
SG13G2 at 137 MHz. Complex 8-bit samples arrive on a 16-bit AXI4-Stream in
windows of 2,048. For each window the block finds the strongest tag over 128
delay bins and `LANES` = 8 Doppler lanes, tracks its carrier over 16 pulses,
matches the pulse polarities against 1,024 codewords, subtracts the tag from the
stored samples and searches again for a weaker one. Reports leave on a 64-bit
AXI4-Stream. The block has two levels: `tdec_top` and the lane tile `tdec_lane`,
hardened once and placed eight times; it holds 13 SRAM macros.

![tdec_top routed, run R6 (before the ECO; tiles as abstracts)](runs/img/tdec_top_routed_r6.png)

**Status: the tile is signed off; the block is not, and release 1.0 is not
made.** Run R6 (`runs/records/r6.rst`), a clean build from an empty folder
that carries every fix below, signed the tile off (SIGNOFF PASS, 29
passed). Its block was in the ECO's second antenna round at landing, so no
block sign-off has run on these fixes yet, and the block's run of record is
still R3c (commit 70220f7): SIGNOFF FAIL with 17 checks passing (figures
below). The fixes since R3c, each at its cause:

- IR drop 2.80%: pdngen had dropped three of the four VSS straps over the
  west strip beside the sample buffer, 2.5 um from the VDD straps, without a
  message (trial GRID1 on run R4's grid). The straps now stand 4.5 um apart,
  and the floorplan check holds every planned strap drawn (commit d6bd28f).
- The Metal5 short at a tie net: ties whose loads are one macro's pins now
  stand before those pins (trial TIE1: 118 of 404 over 60 um away, to 0).
- Slew of 4.9 to 5.9 ns and the 356.8 fF load: the net was `test_mode`,
  which `repair_design` skips under case analysis; it is repaired with the
  case analysis lifted (trial TM1). The tck root's fanout of 16 is split into
  two groups of 8 (trial CS1).
- Setup in the peak unit: a registered one-hot lane select (RTL, reason R4's
  sign-off report), and two diode rows above the codebook under a soft
  blockage (commit ee63c11), after run R5 showed the lane multiplexer pushed
  540 um along the single row there (review FR3-5). Global route in R6 (and
  trial P1, the same database) ended at -0.093 ns by the flow, against R5's
  -0.868 ns; the ECO's repair reached +0.199 ns in its own view.
- Gatesim: the bench's SCAN steps check the specified behaviour on RTL and
  on scan-inserted netlists (trial GS2): block gatesim 24 of 24 on R3c's
  netlists, tile gatesim 24 of 24 in R6.

R6's block routed to 0 violations and 0 antenna faults; its routed database
is byte for byte trial P1's. The ECO's detailed route costs as much as a
full route (the router rips up every net in its first pass), and each
antenna round another 31 min: that, not a fault, is why R6's block was not
signed off in the session.
Every open item is in `signoff/pending` and under Open items. RTL freeze is
declared at commit d09ce0a; the peak unit changed since, with its reason.

## Targets against results

Figures are from run R6 (the tile's sign-off; trial IR6 on R6's routed
block; `runs/records/r6.rst`), run R3c (commit 70220f7, the block's ECO and
sign-off on run R3b's routed block) and run R3b (the block up to routing;
`runs/records/r3.rst`), as marked, by sign-off unless marked "estimate" (a
flow figure that sign-off has not confirmed) or "own check". The block's
final-database figures are R3c's: R6's block did not reach sign-off.

| Target (statement of work) | Result | State |
|---|---|---|
| 137 MHz core, setup at slow corner with 5% OCV, 0.22 ns | tile: +0.1245 ns (R6, as R3b); block: -0.394 ns, 5 of 13,973 endpoints, all in the peak unit (R3c); R1 -3.598 ns | tile met, block open |
| Hold at slow and fast corners, 50 ps | tile +0.031 ns (R6, as R3b); block +0.023 ns, func and shift (R3c) | met |
| Placed timing within about 5% of the period (-0.37 ns) | tile +0.106 ns after tree and repair (R3b's tile, estimate); block +0.002 ns after tree and repair, +0.02 ns after global route and its repair (R3b, estimate) | met |
| Both passes within 12,000 cycles | `decode_cycles` 10,758 at most over the bench runs | met on RTL and on both final netlists' gatesim; the block's clean run passes there with the SCAN steps of trial GS2 (R3c's netlists) |
| Port budgets (24 ns, 3.3 ns, 22 ns) | in both SDCs; `sdc`, `constrained` and `exceptions` pass at both levels (R3c); 20 exceptions over 485 endpoints at the block (R1: 11,759 excepted endpoints) | met |
| 1.5:1 outline at 56% utilisation | die 2,440.32 x 1,629.18 um (1.498:1), 55.8% by the floorplan rule (R3c, own check) | met |
| Pins: stream and TAP west, report east; supplies north on TopMetal1 | floorplan check passes on the final block (R3c, own check) | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check passes (R3c, own check) | met |
| Static IR drop within 1.6% at peak load (tile 0.4%, block 1.2%) | tile 0.029% (R6); block VSS 0.75%, VDD 0.66% on R6's routed block with its supplies connected (trial IR6, before the ECO); sum 0.777% (own check); R3c: block 2.80% | met on the routed block; the final database's figure did not run |
| Hold buffers under 10% of cell area | 1.57% with the tiles (R3c, own check) | met |
| No antenna violations on the final GDS | both levels pass `antenna` (R3b, R3c) | met |
| Spare-cell groups within 150 um of every cell | farthest cell 128.7 um, 191 groups with the tiles' (R3c, own check) | met |
| Decap at least 4% of standard-cell area | 4.95% with the tiles (R3c, own check) | met |
| Fill, DRC and LVS clean | tile: DRC and LVS pass (R3b); block: every density and fill rule passes, 68 TopVia1 markers east of the codebook (fix in the ECO since 1d7b594, not signed off); LVS: one VSS short to a tie net from the ECO's antenna reroute (R3c) | open |
| Scan and MBIST simulation on the final netlist | scan simulation, tdo cone and memory test on all 13 macros pass on R3c's final netlists | met |
| Flat timing in both modes at both corners | shift slow and fast, func fast pass; func slow setup -0.395 ns (R3c) | open |
| Reset tests of the statement of work | reset bench: 8 of 11 runs pass, 3 listed misses (`tests/unit/README.rst`) | open |
| About 31,000 cells | about 88,000 at both levels: 6,536 logic cells a tile and 34,984 at the block (synthesis) | planned size corrected |
| CI within 20 min | 15 min 52 s with the system's own PATH (C17, commit ce221b6; later commits change only documents); 22 min on 4 cores beside a detailed route (C16, 3879e3b); 11 min 9 s on a quiet machine (C9) | met |

### Cell count and LANES

Synthesis at the freeze gives 6,929 cells a tile with buffers and ties and
34,984 logic cells at the block (run R2's floorplan input; R1: 6,634 and
34,254). No value of `LANES` in the accepted range (6 to 10) comes near the
architecture's 31,000 cells, and the statement of work fixes 13 macros, so
`LANES` stays 8 and the planned size is corrected to about 88,000 cells in
all. The locked ceiling of the block's own cells is now 68,000, twice the
corrected plan of 34,000, and `size` passes.

### RTL freeze

RTL freeze is declared at commit d09ce0a; the RTL last changed in a6f08e1 and
has not changed since. One synthesis change followed: arrays keep one
register per element (`memory -nowiden`), which made the `rtl` proof pair
the matched filter's delay-line registers correctly (`runs/records/equiv.rst`).
The outline, 2,440.32 x 1,629.18 um (3,975,721 um2), is a locked goal on
`die_area_um2`.

## What was run

- Run R6, the release run (`runs/records/r6.rst`): a clean clone of 4d001f6
  with an empty build folder, `make FLOW_CORES=12` to both levels' final
  databases and the filled GDS, started 2026-12-25 02:12 UTC. The block's
  ECO ran `eco.tcl` of 9c4bf0d (antenna repair 30% under each ratio),
  pulled into the clone during the block's detailed route; the tile's ECO
  had run before and entered no antenna round. Sign-off by
  `scripts/signoff_all.sh` (the recipe of `make signoff`), with the
  bench of trial GS2.
- Trial IR6 (`runs/records/r6.rst`): sign-off's `grid`, `power`, `ir`,
  `clocks`, `routing`, `antenna`, `equiv`, `crossings`, `structure`,
  `placement` and `macros` on R6's routed block with its supplies connected
  (before the ECO): IR VSS 0.75% and VDD 0.66% (R3c: 2.80%), one clock pin
  at 164.2 ps at the typical corner, no short; the rest pass (`equiv` 6 of
  6 with the held pin `_54461_/A1`, `crossings` 11 of 11).
- CI-like runs C16 (3879e3b: 19 of 19 steps in 22 min on 4 cores beside
  R6's detailed route) and C17 (ce221b6, the code of this landing: 19 of 19
  in 15 min 52 s), both with the system's own PATH.
- Trials GRID1, TIE1, TM1 and CS1 on run R4's databases (commit d6bd28f,
  `runs/records/r5.rst`): the grid of the west strip, tie placement, repair
  of `test_mode`, the tck root split.
- Review FR3: a separate review task, given only the statement of work, the
  specification and the new floorplan, found 13 faults
  (`doc/design_review.rst`, third review); FR3-5 is the cause of R5's peak
  fault.
- Run R5 (clean clone of d6bd28f, empty build folder, `make signoff
  FLOW_CORES=12`, `runs/records/r5.rst`): the tile as in R4; the block
  placed, tree and global route without overflow, repair at global route to
  -0.868 ns in the peak unit; stopped 44 min into detailed routing.
- Trial P1 (commit ee63c11, R5's tile, `runs/records/p1.rst`): global route
  -0.093 ns by the flow, detailed route to 0 violations and 0 antenna faults
  in 1 h 15 min; ECO in progress at landing, no sign-off.
- CI-like runs C13 (d6bd28f: 18 of 19, the tdo cone's held pin renamed by
  synthesis, fixed in 01de8b7), C14 (ee63c11: 19 of 19 in 18 min) and C15
  (e8793bf, the code of this landing: 19 of 19 in 19 min).

- Trials G1 to G3 (`runs/records/g2.rst`) on trial CB1's clock-tree database:
  with Metal3 and Metal5 adjustments of 0.05 and 0 (were 0.15 and 0.10) the
  block's global route ends without overflow (136 gcells over before), also
  with the repair at global route; the 60 um strip east of the codebook was
  then the bottleneck (-1.44 ns at the report unit).
- Run R3 (clean clone of commit 2df6cbe, `make signoff FLOW_CORES=8`): the
  codebook 60 um from the band's east end; global route -2.76 ns by the flow
  after its repair; stopped at detailed routing on decap placed under a hard
  blockage (fixed in 8541e27).
- Run R3b (commit eb1878b, codebook 240 um from the east end; the tile and
  synthesis copied from R3; the detailed route resumed at 8541e27 with the
  tile rebuilt there; `make signoff` at 28ef568 for the ECO and sign-off):
  global route +0.02 ns by the flow, detailed route to 0 violations and 0
  antenna faults in 41 min, ECO from -0.497 to -0.092 ns (flow) in 17 min.
  Tile SIGNOFF PASS; block SIGNOFF FAIL (scan enable unbuffered, kept cells'
  supplies, TopVia1 overlaps, gatesim's SCAN steps).
- Run R3c (commit 70220f7 on R3b's routed block): the block's ECO on
  constraints with scan enable free, and sign-off: block SIGNOFF FAIL with 17
  checks passing, the figures of the table above.
- Run R4 (clean clone of 1eb6518, `make signoff FLOW_CORES=8`, restarted
  after the block's detailed route at b6562e8, so that its ECO takes 70220f7
  and 1d7b594; `runs/records/r4.rst`): tile SIGNOFF PASS; the block routed
  without overflow and without a short, ECO to -0.155 ns by the flow, its
  sign-off unfinished at landing: setup -0.682 ns, one antenna net, IR
  2.82%, no clock fault. A second block sign-off started beside
  `make signoff`'s ran the machine out of memory; R3c stays the run of record.
- Trial GS2 (commit d8b09d4, `runs/records/gs2.rst`): the bench's SCAN
  steps check what the specification defines. The read-back and the stream
  run on capture edges, functional in every netlist; one DR scan of 6,144
  Shift-DR edges then checks the chain where the block's registers shift,
  and the stream with every clock gate open where they do not. Block
  gatesim on R3c's netlists 24 of 24 (was 23 of 24), tile gatesim 24 of 24;
  block mutants 30 of 30 and 17 of 20, as before.
- Trials T3 (the ECO's wire buffer; the tile signs off), M0 and M4 (mutant
  survivors; 15 of 18 killed), GS1 (the block's gatesim miss), and CI-like
  run C11 (commit 28ef568: 19 of 19 steps in about 15 min beside a detailed
  route).
- Earlier: run R2 (commit 65b2c3f, `runs/records/r2.rst`; block routed, ECO
  unconverged, -7.060 ns) and run R1 (commit d09ce0a, `runs/records/r1.rst`,
  the first full run: tile SIGNOFF OPEN, block SIGNOFF FAIL on 12 items).
- Reference model: cancellation depth 34.6 dB on a clean tag, rotation loss of
  the 5-bit phasors 0.058 dB (limit 0.2 dB).

## Open items

Each is a row of `signoff/pending` where sign-off checks it.

Block (run R3c's sign-off)
- Setup -0.394 ns at the slow corner on 5 endpoints, all the peak unit's
  `index[0]` into `candidate_bin` and `candidate_value`; the ECO's sizing did
  not mend them. Flat timing shows the same, and lane 5's `rst_n` at -0.040
  ns flat against +0.150 ns by the tile's view.
- Static IR drop: R3c's 2.80% on VSS in the west strip came from three of
  the strip's four VSS straps never drawn (pdngen, 2.5 um from the VDD
  straps); fixed in d6bd28f. On R6's routed block with its supplies
  connected (trial IR6) sign-off reads VSS 0.75% and VDD 0.66% against
  1.2%, and the pending rows are gone; the final database's figure did not
  run in this session.
- One Metal5 short, VSS to the tie net of SRAM 3's `A_BIST_BM[37]`: the tie
  cell stands south of the SRAM, the pin on its north edge, so the net
  crosses the SRAM on Metal5; the ECO's antenna repair rerouted it (two
  diodes) and the router reported no violation. LVS sees the same short. A
  short is not waived; since d6bd28f each such tie stands before its pin
  (`flow/scripts/tie_place.tcl`), not signed off.
- 68 TopVia1 markers (TV1.a, TV1.b) east of the codebook, where the 28 um VSS
  strap crosses its halo boundary and two grids' via arrays overlap. The ECO
  removes the smaller array since commit 1d7b594 (4 arrays on R3b's
  database); no sign-off has run with it. The cause is the codebook's place
  against the straps: a floorplan that keeps strap edges off macro edges and
  halo boundaries removes it.
- Electrical: 25 slew pins (worst 5.9 ns, the diodes of one tile input net),
  6 capacitance pins (worst 356.8 fF against 300 fF), the tck root buffer at
  fanout 16 against 8; clocks: 6 sample-root clock pins at 228.6 ps at the
  typical corner against 150 ps. On R6's routed block before the ECO
  (trial IR6): 1 clock pin at 164.2 ps, no short, antenna passes.
- Gatesim: in runs R3b and R3c the clean run's SCAN steps (added in trial
  M4) expected functional registers on Shift-DR edges, which only the RTL
  has; the final netlist shifts its chain there, as specified (trial GS1).
  The steps now check the specified behaviour (trial GS2): gatesim passes
  24 of 24 on R3c's netlists; no block sign-off has run with them.
- The project's floorplan check of the tile fails on the final tile: logic
  density 65.9% of its free area against 65%, a limit set for the database
  after the tree and repair (59.3% there, CI-like run C11).

Tile: signed off (R6; R3b and R4 the same figures).

Floorplan and routing
- The block's ECO costs as much as a full route: its incremental global
  route touches only the 758 changed nets, but the detailed router's first
  pass rips up and routes every net in each region (31,246 violations in its
  first iteration, against 31,495 in the block's own route; R6). OpenROAD
  has no ECO router (its maintainers, OpenROAD issue 6773), so the ECO's
  detailed route stays whole. Each antenna round after it is another whole
  route (R6: 31 min for round 1; round 2 sat over 30 min in one region on
  one core). The antenna margin of 9c4bf0d did not save a round:
  `repair_antennas -ratio_margin` sizes only nets that already break the
  rule. Scan enable reaches the ECO unbuffered (fanout 713, 726 slew
  faults), because the repair before routing holds it by case analysis;
  buffering it before routing would leave the ECO its setup repair (R6: 131
  cells resized, 65 buffers). Trial SE1 on R6's tree database: with scan
  enable's case analysis lifted as well, `repair_design` put 129 buffers on
  that one net and left 0 slew faults (714 before). The flow does not do it
  yet; no route has run with it.
- The floorplan review's findings FR-1 to FR-11 are open: `LANES` = 9 and 10
  no longer fit since the west strip grew to 120 um (FR-1), the outline
  follows synthesis rather than being pinned (FR-2), the 28 um straps' IR
  margin is not shown by sign-off (FR-3, now measured: 2.80%), one
  tracking-chain hop crosses the die (FR-4), and others
  (`doc/design_review.rst`). Review FR3 of the floorplan with the codebook
  at the band's top found 13 faults; all are open but FR3-5, whose fix is in
  ee63c11 and not yet signed off. FR3-2 is the tile's density over 65% after
  tree and repair, which the tile's floorplan check also reports.

Function and verification
- Reset bench (`make unit-reset`): three listed misses. `rst_n` alone at
  power-up with the TAP in SCAN holds the report port's valid for up to
  275 ns against a 236 ns minimum reset; with a memory-test request flop
  powered up at 1, a test starts after `rst_n` alone; a sample beat is taken at
  the third sample edge after release, where the interface says three cycles.
  With `trst_n` at power-up the first two do not occur.
- Half-turn choice at -12 dB SNR: 94% right against a 95% goal
  (`tests/test_half_turn.py`, a listed expected failure; design review SR-3).
- Equivalence at the block: the TAP's `tdo` register reads the chain's end in
  test mode. Sign-off 1.6d holds an instance's pin, so `[[inserted]]` holds
  test mode at 0 on the tdo gate's pin (`_54461_/A1` since the peak unit's change renumbered the gates; `_54727_/A1` before); `equiv` then passed 6
  of 6 on trial CB1's placed block (trial EQ2, `runs/README.rst`), and the
  `tool:` row is gone. `make tdo-cone` proves the register otherwise equal
  and checks that the held pin is test_mode's on that gate. The block's
  sign-off in runs R3b and R3c passed `equiv` (6 of 6) and `rtl` with the
  hold, and `make tdo-cone` passed on R3c's final netlist.
- Mutants, sign-off 1.6d's draw, `signoff run --only
  lock,design,bench,coverage,mutants -j 3` at both levels. Trial M0 on
  commit 4ae9334 (C10's code) gave nine survivors at each level, as C10's
  log does, not two as listed after C10 (M0 ran `--only mutants`): tile 26 of 30 and 15 of 20, block
  27 of 30 (3 more proved equivalent) and 14 of 20. Trial M4 on commit
  405d8df: tile 30 of 30 and 20 of 20, block 30 of 30 (3 more proved
  equivalent) and 17 of 20; design, bench and coverage pass at both levels,
  `decode_cycles` 10,758 as before (`runs/README.rst`).
  - The tile's nine are caught by its port bench `tb/tdec_lane_port_tb.sv`,
    an `[[extra_bench]]` of `signoff/tdec_lane.toml`: the peak clear's
    bin-zero term (`rtl/tdec_lane.sv:113`, stuck at 1 and inverted), the
    memory-test flag (`rtl/tdec_sram_256x32.sv:75` and `:76`) and its
    unreset compare (`:53`), the lane's clock gate open, and bank reads in
    pulse 0, in a replay or every cycle (`rtl/tdec_lane.sv:197`, `:198`,
    `:209`). An extra bench does not count at a release: by the block's bench
    alone the tile stays at 26 of 30 and 15 of 20 (86.7% and 75.0%, bars 85%
    and 70%) with the same nine. The block never shows them at the tile's
    ports: it reads a lane's peak only after a whole pass, its macros never
    mismatch, and it runs the memory-test comparator only with the
    functional port idle.
  - Six of the block's nine are caught: the test clock enable
    (`rtl/tdec_tap.sv:185`, stuck at 0) and the sample root's test clock
    inverted (`u_dft.u_sample_clock_mux`) by a read of the ID register through
    the test clock in SCAN at the end of the clean run; the ingest's gap flag
    (`rtl/tdec_ingest.sv:108`) and report entry 3's clock gate (clock
    inverted) by a stream through the test clock after it, where the sample
    FIFO's entries come back to back and `scan_en` opens the report FIFO's
    gates; lane 5's phasor load (`rtl/tdec_lane.sv:162`, stuck at 1) by zero
    phasors written for lane 5 while its tag's window decodes (case
    `settings`); the canceller's `done` (`rtl/tdec_cancel.sv:228`, inverted)
    by a fourth window in case `offsets` whose strongest tag fills the
    store's first word, which pass 2 reads first.
  - Three control survivors stay at the block, each behind a guard that the
    sequencer's order keeps shut. This is reasoning, not a proof: sign-off's
    proof does not finish on the block. `rtl/tdec_cordic.sv:61` (a start at
    the CORDIC's last step: pulses come a replay apart, longer than a CORDIC
    run, and the estimates start only when it is free); `rtl/tdec_cordic.sv:52`
    (`busy` not reset: a run left by a reset ends within 15 cycles, and all
    that its `done` touches is cleared at the next track's start);
    `rtl/tdec_track.sv:140` (a 17th broadcast taken in track: the tracker
    asks for 16 replays, and a pass broadcasts only outside TRACK).
  - The SCAN parts of the clean run failed on the block's final netlist
    (runs R3b and R3c, trial GS1): they expected functional registers on
    Shift-DR edges, which only the RTL has. Trial GS2 moved the read-back
    and the stream to capture edges (Capture-DR straight to Exit1-DR, one
    functional tck edge a DR pass) and checks Shift-DR by what each netlist
    is: the chain's shift at tdo, or the stream with every gate open. The
    four kills that rested on the old steps hold; report entry 3's gate is
    caught only where the block's registers have no chain, which is where
    mutants run (`runs/records/gs2.rst`).
- The block's IR figure leaves out the tiles' current: their timing views
  carry no power, so sign-off's block power counts them as 0 W (R1: about 30%
  of the block's power).

## Repository

| Path | Contents |
|---|---|
| `doc/spec.rst` | the specification: decode arithmetic, units, clocks, DFT, unit ports |
| `doc/interface.rst` | ports, stream, registers, report words, resets, outcomes where requests meet |
| `doc/floorplan.rst` | die, tiles, macros, pins, power grid |
| `doc/dft.rst` | TAP, scan through the TAP, memory test |
| `doc/design_review.rst` | review findings, fixes and the tests that show them; the floorplan reviews (FR-1 to FR-11, FR3-1 to FR3-13) |
| `doc/integration.rst` | notes for the chip team: outline, pins, supplies, IR shares, clocks, resets, port loads, test access, spares, known limits |
| `rtl/` | SystemVerilog, one module per file |
| `model/tdec_model.py` | bit-accurate reference model |
| `tests/gen_cases.py`, `tests/cases/` | case generator and the generated bench cases |
| `tb/tdec_tb.sv` | self-checking top-level bench (12 runs) |
| `tb/tdec_lane_port_tb.sv` | the tile at its own ports, an extra bench of the tile's sign-off (mutants and coverage, not at a release) |
| `tests/unit/` | unit benches: the lane and its matched filter (`make unit-lane`), the block's resets (`make unit-reset`), and others |
| `flow/` | constraints by level and mode, synthesis, floorplan generator, ORFS configuration and hooks |
| `scripts/checks/` | the project's own checks of targets that `signoff` does not measure |
| `scripts/rc/` | the flow's wire and via RC fitted to sign-off's extraction (`flow/scripts/set_rc.tcl` is its output) |
| `scripts/handoff.sh`, `scripts/handoff.tcl` | `make handoff`: the views for chip integration, with a check of the stand-alone SDCs |
| `scripts/signoff_all.sh`, `scripts/flat_timing.sh` | `make signoff`: both levels' sign-off, own checks, flat timing, netlist simulations |
| `tests/scan/`, `tests/mbist/`, `tests/fourstate/` | scan and memory-test simulations of the netlists, four-state check of the RTL |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen, Python 3
with NumPy and pytest, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`.

## Test command

The test command is `bash .ci/run`. It installs what it uses, then runs, each
as a step with its own PASS or FAIL line:

- beside the flow: the model and check-script tests (pytest), `signoff run
  --only lock,design,bench,coverage,mutants` at both levels, the lane's unit
  benches (`make unit-lane`) and the reset bench (`make unit-reset`, which
  passes only while its three listed misses still fail);
- the tile through placement and its clock tree (`make place-lane`), its
  abstract and timing views from that database (`make views-lane
  TILE_VIEWS=early`), and the block through placement on them (`make
  place-top`): CI places the block without routing the tile;
- `signoff run --early` on each placed database, the floorplan checks, the
  scan-chain check and the tdo register's cone (`make scan-check tdo-cone`),
  the four-state check;
- side by side, the scan simulation through the TAP and the memory test on the
  placed netlists.

It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to a filled GDS
(`TILE_VIEWS=final`, the default) and runs `scripts/signoff_all.sh`: `signoff
run` at both levels, the project's own checks, flat timing, the four-state
check, the tdo cone and the scan and memory-test simulations on the final
netlists. It runs outside CI. In run R6 (12 threads) both levels reached the
routed block in 2 h 08 min; the block's ECO then took 80 min to its first
detailed route and 31 min for each antenna round, and its second round had
not ended after more than an hour. Allow six hours or more until the ECO is
smaller (open items).

`make handoff` then writes the views for chip integration into
`build/handoff/` (`doc/integration.rst`): the filled GDS, the LEF abstract,
Liberty at slow, typical and fast, the netlist with and without physical
cells, SPEF at slow and fast, and stand-alone SDCs of each mode, which it reads
in plain `sta` as a check. On run R1's databases it took 5 min 46 s on one
thread (run H1); on run R3c's, about 4 min on two threads (run H2, the last
build). The views are not committed.

`build/` is a link to a folder under `/var/cache`; it is not committed.
