# Chugach-TDEC

Chugach-TDEC is a binary phase-coded tag decoder with Doppler search, for IHP
SG13G2 at 137 MHz. Complex 8-bit samples arrive on a 16-bit AXI4-Stream in
windows of 2,048. For each window the block finds the strongest tag over 128
delay bins and `LANES` = 8 Doppler lanes, tracks its carrier over 16 pulses,
matches the pulse polarities against 1,024 codewords, subtracts the tag from the
stored samples and searches again for a weaker one. Reports leave on a 64-bit
AXI4-Stream. The block has two levels: `tdec_top` and the lane tile `tdec_lane`,
hardened once and placed eight times; it holds 13 SRAM macros.

![tdec_top routed and filled, run R11 (tiles as abstracts)](runs/img/tdec_top_final_r11.png)

## State

**Run R11 signs off both levels from a clean checkout: `make signoff
FLOW_CORES=12 CORES=12` in a clean clone of commit dfa1bbd with an empty
build folder gives SIGNOFF PASS for `tdec_lane` and for `tdec_top`**
(`runs/records/r11.rst`, 2 h 18 min on 12 threads). The block reads setup
+0.182 ns and hold +0.033 ns at their worst over both modes and three
corners, with no electrical, clock, DRC or LVS fault. Flat timing passes in
both modes at both corners, and every project check passes on R11's final
databases: decap, hold-buffer share, spare distance, both floorplans, IR
sum, four-state check, scan simulation, tdo cone and memory test on all 13
macros. R11's final databases are byte for byte those of run R10, which
reached the same result from R9's folder.

**Release 1.2 is commit 064863b with run R11's databases.** `signoff run
--release` at that commit in R11's clone (run REL12,
`runs/excerpts/rel12_release.txt`) gives SIGNOFF PASS at `tdec_lane` (30
passed, 3 min 26 s) and at `tdec_top` (31 passed, 15 min 44 s): nothing
open, the release bars met. Release 1.1 (commit 56d10b7, run REL11) holds
the same databases, which R10 built from R9's folder; release 1.0 (commit
269ead0, run R8) did not sign off the block. The head differs from release 1.2 in
one measurement target that no stage of `make signoff` reads (`make
antenna-strict`) and in documents and records.

The hand-off views were built from R11's databases at the release commit by
`make handoff FLOW_CORES=4` in R11's clone (run H5, 3 min 49 s; H4 at
dfa1bbd, 2 min 51 s); both levels' stand-alone SDCs read in plain `sta` in
each mode.

## Targets against results

Figures are from run R11 (`runs/records/r11.rst`: `make signoff` from a
clean clone of commit dfa1bbd and an empty build folder), by sign-off unless
marked "own check" (a project script) or "flow" (the flow's own estimate).
R10's figures are the same: its final databases are the same bytes.

| Target (statement of work) | Result (run R11) | State |
|---|---|---|
| 137 MHz core, setup at slow corner with 5% OCV, 0.22 ns | tile +0.221 ns; block +0.182 ns | met |
| Hold at slow and fast corners, with 50 ps of hold uncertainty | tile +0.034 ns; block +0.033 ns (shift, fast corner), +0.035 ns func fast, +0.072 ns func slow | met |
| Placed timing within about 5% of the period (-0.37 ns) | tile +0.048 ns after tree and repair (flow); block -0.006 ns after global route and its repair (flow) | met |
| Both passes within 12,000 cycles | `decode_cycles` 10,758 at most over the bench runs; gatesim 24 of 24 at both levels on the final netlists | met |
| Port budgets (24 ns, 3.3 ns, 22 ns) | in both SDCs; `sdc`, `constrained` and `exceptions` pass at both levels; 20 exceptions over 481 endpoints at the block (R1: 11,759) | met |
| 1.5:1 outline at 56% utilisation | die 2,440.32 x 1,629.18 um (1.498:1; core 1.5:1), 55.8% by the floorplan rule (own check) | met |
| Pins: stream and TAP west, report east; supplies north on TopMetal1 | floorplan check passes on the final block, 13 of 13 (own check) | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check passes (own check) | met |
| Static IR drop within 1.6% at peak load (tile 0.4%, block 1.2%) | tile 0.035%; block 0.777% (9.322 mV) at 90.279 mW; sum 0.811% (own check). The block's figure is an estimate: the tiles' abstracts carry no power, so it leaves out their current (review findings FR-3, FR3-4) | met, block figure an estimate |
| Hold buffers under 10% of cell area | 1.76% with the tiles (own check) | met |
| No antenna violations on the final GDS | both levels pass `antenna`. Trial AN1, the kit's antenna deck made stricter (a driver that only a higher metal joins is not counted), flags 7 gates inside the tiles at 200.5 to 281.8 against 200, 6 of them hold buffers on tile inputs (`make antenna-strict`, `runs/records/r11.rst`); the kit's deck as it stands lists none | met by sign-off and the kit's deck; 7 gates open by AN1 |
| Spare-cell groups within 150 um of every cell | farthest cell 128.9 um, 190 groups with the tiles' (own check) | met |
| Decap at least 4% of standard-cell area | 4.94% with the tiles (own check) | met |
| Fill, DRC and LVS clean | tile: DRC and LVS pass; block: DRC (with density and fill) and LVS pass, 0 router violations | met |
| Scan and MBIST simulation on the final netlist | scan simulation, tdo cone and memory test on all 13 macros pass on R11's final netlists; four-state check passes | met |
| Flat timing in both modes at both corners | func slow: setup +0.077 ns, hold +0.074 ns; func fast +2.425 and +0.036 ns; shift slow +1.963 and +0.074 ns; shift fast +2.468 and +0.033 ns; no pin misses flat that the views pass | met |
| Reset tests of the statement of work | reset bench: 8 of 11 runs pass, 3 listed misses (`tests/unit/README.rst`) | open |
| About 31,000 cells | about 88,000 at both levels: 6,930 cells a tile and 44,096 at the block with its buffers and ties (synthesis) | planned size corrected |
| CI within 20 min | 15 min 39 s with the system's own PATH, alone on the machine (C25, commit c0a5873, the head's code: 21 of 21 steps, the block's global route for its gcell grid 108 s); C23 (74a4952) 13 min 46 s | met |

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

The run table is `runs/README.rst`; each run that decided something has a
record in `runs/records/`.

- Run R11 (`runs/records/r11.rst`): a clean clone of dfa1bbd with an empty
  build folder, `make signoff FLOW_CORES=12 CORES=12`, 19:08 to 21:27 UTC,
  nothing pulled in, no restart. Tile views after 6 min 27 s; block
  placement -4.939 ns before repair; tree 3 min 33 s; global route 4 min
  41 s, no overflow, -0.006 ns after its repair (flow); detailed route
  25 min 46 s to 0 violations and 0 antenna faults, routed 45 min 46 s
  after the start; five ECO rounds 52 min 22 s; fill and GDS 6 min; sign-off
  with the project's checks and flat timing 34 min: SIGNOFF PASS at both levels,
  13 of 13 steps of `scripts/signoff_all.sh`.
- Run REL12 (`signoff run --release` on R11's databases at 064863b, both
  levels pass), hand-off runs H4 and H5, trials AN1 and AN2 (the stricter
  antenna deck, `make antenna-strict`), all in `runs/records/r11.rst`.
- CI-like runs C24 (e1d143f: 20 of 21, the model tests failed on two
  floorplan-note figures that a style pass had rephrased) and C25 (c0a5873: 21 of 21 in 15 min 39 s).
- Trials RM1 and RM2 (`runs/records/rm1.rst`): `make review-measures`, the
  floorplan reviews' open findings measured on the routed block of R10 and
  of R11 (the same figures).
- Run R10 (`runs/records/r10.rst`): the block from its tree on with
  d6e1a07 and 84b149c, in a copy of R9's build folder (stages with
  unchanged inputs kept), 15:23 to 18:08 UTC with a stop before sign-off to
  empty the pending list. Block tree 6 min 49 s, global route 8 min 33 s
  (no overflow, -0.006 ns flow), detailed route 39 min 56 s to 0
  violations (R9's sign-off beside it), five ECO rounds 72 min, sign-off with
  the project's checks and flat timing 29 min 30 s: SIGNOFF PASS at both levels,
  13 of 13 steps of `scripts/signoff_all.sh`.
- CI-like run C23 (74a4952, the head's code): 21 of 21 steps in 13 min
  46 s, unpinned, alone on the machine.
- CI-like run C22 (1d9ef43): 21 of 21 steps in 22 min
  44 s on 3 pinned cores beside R10's sign-off.
- Run R9 (`runs/records/r9.rst`): a clean clone of 36b9c62 with an empty
  build folder, `make signoff FLOW_CORES=12 CORES=12`, 13:35 to 16:08 UTC,
  nothing pulled in. Tile 598.08 x 412.02 um. Block: placement -4.939 ns
  before repair; tree 4 min 5 s; global route 6 min 32 s, no overflow,
  -0.076 ns (flow); detailed route 27 min 20 s to 0 violations and 0
  antenna faults; routed 55 min after the start; five ECO rounds, 45 min
  in all (four functional, one hold-only in shift mode); sign-off with the
  project's checks and flat timing 45 min.
- Trials E13 (the hold-only round on E12's result: the sample port's shift
  hold met, +0.036 ns) and E14 (the capacitance step of 84b149c on R9's
  fourth-round database), in `runs/records/r8.rst` and `r9.rst`.
- Trials M5 (the CORDIC and tracker unit benches against the block's three
  control survivors) and FP5, FP6 (the floorplan generator's review
  findings, the gcell grid read back), in `runs/README.rst`.
- CI-like run C21 (833ae01): 21 of 21 steps passed in 32 min on 3
  pinned cores beside run R9.
- Run R8, release 1.0 (`runs/records/r8.rst`): a clean clone of d91d92e
  with an empty build folder, `make signoff FLOW_CORES=12 CORES=12` from
  09:41 UTC. Two commits that change only `eco.tcl` were pulled before the
  stage that reads it: 68766e0 (before the tile's ECO) and, after the
  block's second ECO round stopped on EST-0104 at 10:52, 269ead0; `make
  signoff` then went on from the tile's ECO (its result the same), the
  block's two ECO rounds, GDS and sign-off. 9ef04a3 (the pending list)
  was pulled before sign-off. Block: placement -5.830 ns before repair;
  tree 4 min 19 s; global route 6 min 49 s, -0.022 ns (flow); detailed
  route 30 min 34 s to 0 violations and 0 antenna faults; ECO rounds of
  13 and 11 min; sign-off 11:55 to 12:34 with the project's checks and flat timing; 2 h 53 min from the empty folder, with the restart.
- Run R7 (`runs/records/r7.rst`): clean clone of 1d95daf, the first run with
  scan enable buffered before routing. Tile SIGNOFF PASS; block SIGNOFF
  FAIL with 24 checks passing: routing, DRC and LVS clean for the first
  time, setup -1.820 ns through 36 chained ECO buffers, 2 capacitance and 3
  slew pins, one clock pin at 177 ps. 1 h 41 min from empty folder to the
  end of sign-off.
- Trials E7 to E12 (`runs/records/r7.rst`, `runs/records/r8.rst`): the ECO's
  chain removal, trunk registers, a second round, macro-pin buffers and the
  fitted RC, each on a routed block of R7 or R8; E12 ran the head's three
  rounds on R8's routed block (setup -0.048 ns at sign-off).
- CI-like runs C18 (1d95daf: 19 of 19 in 14 min 38 s), C19 (269ead0:
  19 of 19 in 23 min 56 s on 4 pinned cores beside R8) and C20 (2ad654d,
  the code at the head: 19 of 19 in 15 min 19 s), all with the system's own
  PATH.
- Run R6 (`runs/records/r6.rst`, commit 4d001f6): tile signed off; the
  block's ECO, which then rerouted the whole block for 211 buffers on scan
  enable, was in its second antenna round at landing; trials IR6 (IR drop
  on the routed block: 0.75%) and SE1 (scan enable buffered before routing).
- Earlier runs R1 to R5, P1 and their trials are in `runs/README.rst`: R1
  (d09ce0a) was the first full run (tile OPEN, block FAIL on 12 items); R3c
  (70220f7) the block's sign-off before the IR, short and decap fixes.
- Reference model: cancellation depth 34.6 dB on a clean tag, rotation loss of
  the 5-bit phasors 0.058 dB (limit 0.2 dB).

## Open items

`signoff/pending` is empty since run R10: no check of either level fails. The items below are the project's own.

Block
- Signed off in R11 and R10 (SIGNOFF PASS, 30 passed). R9's two misses, the CORDIC
  path through 23 chained rebuffer cells (-0.189 ns) and one pin at
  304.9 fF, are gone: no chained cell stands after the tree, and the ECO
  buffered the pins over their limits (2 SRAM outputs, 2 SRAM inputs).
- Run R11 is the `make signoff` from a clean checkout and an empty build
  folder that closure asks for; its final databases equal R10's.
- Antennas behind the tiles' pins. Sign-off's `antenna` passes but does not
  check the tiles' inputs (no gate area in the tile's abstract). Trial AN1,
  the kit's deck made stricter (`make antenna-strict`), flags 7 gates inside
  the tiles on R11's GDS: 6 hold buffers on tile inputs (281.8 on lane 1's
  `bc_sum[89]`, 223.6 on lane 7's `bist_addr[1]`, then 217.1 to 200.5) and
  one `xnor2_1` inside lane 4 alone (215.3 at Metal3), against 200. The
  block's diode beside each tile input does not clear them; the likely
  cause, not traced, is that it joins the net above the flagged layer. The
  fix (a diode at each such gate inside the tile) needs both levels built
  again and was not made.
- The ECO's own view is optimistic for the nets it changes. In R10 and R11 the
  rounds read +0.167 to +0.233 ns after their repair, +0.257 to +0.311 ns by
  the flow's extraction after routing, and sign-off's extraction before the
  next round +0.108, +0.124 and +0.175 ns; the final block +0.182 ns.
- The ECO's first round spent 1,402 s of its 2,287 s on antenna repair (a
  second detailed route of the block).

Tile: signed off (R9, R10 and R11, the same tile: setup +0.221 ns, hold +0.034 ns; R6 to R8 too).

Floorplan and routing
- Floorplan reviews (`doc/design_review.rst`): FR-1 (`LANES` 9 and 10
  give a plan), FR-2 and FR3-8 (the locked outline passed to both levels),
  FR-8 and FR3-13 (the notes from one generator run, trial FP5), FR-9 (the
  SRAM pin edges held to the router's stored gcell grid, trial FP6), FR-11
  and FR3-12 are fixed, each with generator tests in `tests/`; FR3-2 (the
  tile's density) is fixed by the 1.25 factor (R9: 63.4%). Trials RM1 and
  RM2 (`make review-measures` on R10's and R11's routed block) show that
  FR-6, FR3-5 and FR3-10 do not occur in this plan (the codebook at the
  band's top, two rows above its blockage, four spare groups in each pin
  channel, farthest channel cell 89.1 um from one). Open: FR-3 and FR3-4
  (IR with the tiles' current); FR-4 and FR3-6 (the tracking chain's hop
  across the die: 2,975 to 3,100 um, 117 buffers, setup +2.859 ns, no
  miss); FR-5 and FR3-1 (the read registers a median 249.7 um from their
  `A_DOUT` pins, capacitance up to 62.5 fF against 64.0 fF, setup
  +0.256 ns, no miss); FR-7, FR-10, FR3-9 (not measured: it needs a new
  global route), FR3-11 and FR3-3: the generator's band density is 69.6%
  with 1.25 for tree and repair against a 65% ceiling, printed but not
  enforced; R9's global placement reached 67% least feasible density.
- OpenROAD's detailed router has no ECO mode (its maintainers, OpenROAD
  issue 6773). The ECO's route is now small because the ECO changes little:
  R8's rounds routed 283 and 142 nets, 7 and 6 minutes of detailed routing
  each (R6: 758 nets, 80 min, with scan enable unbuffered).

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
  - Each now has a better test at its unit's own ports, against the
    specification, which states the CORDIC's handshake and the tracker's
    counts (Unit interfaces, Tracker and CORDIC): `tests/unit/track/tb_cordic.sv`
    (a start and a reset in each cycle of a run) and `tb_track.sv +extra` (a
    17th broadcast and chain word), in CI as `make unit-track` (10 to 14 s).
    Each fails on a hand-made copy of its survivor and passes on the RTL
    (`tests/unit/track/mutants.sh`; first errors in `runs/README.rst`).
  - Trial M5 on commit 632e16b ran the block's draw with both benches as
    `[[extra_bench]]` entries: 30 of 30 (3 more proved equivalent) and 17 of
    20, and the same by the block's bench alone (100.0% and 85.0%). The same
    three survive. The unit benches cannot catch them there: sign-off draws
    the block's mutants in its flattened `tdec_top` and builds each bench
    with the RTL's own units beside it, so a unit bench runs the unmutated
    unit. Only a bench of `tdec_top` counts, and by the reading above the
    block's ports reach none of the three guards. The entries were taken out
    again (commit 60eb319). The three stay survivors of the block's draw
    (the bar allows 6 of 20 in control), with the reasons above.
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
| `tests/unit/` | unit benches: the lane and its matched filter (`make unit-lane`), the CORDIC and the tracker (`make unit-track`), the block's resets (`make unit-reset`), and others |
| `flow/` | constraints by level and mode, synthesis, floorplan generator, ORFS configuration and hooks |
| `scripts/checks/` | the project's own checks of targets that `signoff` does not measure |
| `scripts/rc/` | the flow's wire and via RC fitted to sign-off's extraction (`flow/scripts/set_rc.tcl` is its output) |
| `scripts/handoff.sh`, `scripts/handoff.tcl` | `make handoff`: the views for chip integration, with a check of the stand-alone SDCs |
| `scripts/review_measures.tcl` | `make review-measures`: figures for the floorplan reviews' open findings on the routed block |
| `scripts/antenna_strict.py` | `make antenna-strict`: the block's GDS against the kit's antenna deck without credit for diodes or drivers that only a higher metal joins |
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
  benches (`make unit-lane`), the CORDIC and tracker benches (`make
  unit-track`) and the reset bench (`make unit-reset`, which passes only
  while its three listed misses still fail);
- the tile through placement and its clock tree (`make place-lane`), its
  abstract and timing views from that database (`make views-lane
  TILE_VIEWS=early`), and the block through placement on them (`make
  place-top`): CI places the block without routing the tile; then a
  global route of the placed block without `-allow_congestion` (an overflow
  fails CI), for the gcell grid that the floorplan check reads;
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
netlists. It runs outside CI. On 12 threads, run R11 took 2 h 18 min from an
empty folder to the end of sign-off: the tile's views after 6 min 27 s, the
block routed after 45 min 46 s, its five ECO rounds 52 min, its GDS and fill
6 min, the sign-off of both levels with the project's checks and flat timing
34 min.

`make handoff` then writes the views for chip integration into
`build/handoff/` (`doc/integration.rst`): the filled GDS, the LEF abstract,
Liberty at slow, typical and fast, the netlist with and without physical
cells, SPEF at slow and fast, and stand-alone SDCs of each mode, which it reads
in plain `sta` as a check. On run R11's databases, release 1.2, it took 2 min
51 s on four threads alone (run H4) and 3 min 49 s beside a CI run (run H5,
the last build, at the release commit). The views are not committed.

`build/` is a link to a folder under `/var/cache`; it is not committed.
