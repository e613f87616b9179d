# Chugach-TDEC

Chugach-TDEC is a binary phase-coded tag decoder with Doppler search, for IHP
SG13G2 at 137 MHz. Complex 8-bit samples arrive on a 16-bit AXI4-Stream in
windows of 2,048. For each window the block finds the strongest tag over 128
delay bins and `LANES` = 8 Doppler lanes, tracks its carrier over 16 pulses,
matches the pulse polarities against 1,024 codewords, subtracts the tag and
searches again for a weaker one. Reports leave on a 64-bit AXI4-Stream. The
block `tdec_top` holds 13 SRAM macros and the lane tile `tdec_lane`, hardened
once and placed eight times.

![tdec_top routed and filled, run R13: release 1.3's layout, which release 1.4 keeps but for ECO 1's wires (tiles as abstracts)](runs/img/tdec_top_final_r13.png)

## State

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| revision B (main, in progress) | RTL frozen at 6d19bbf; main at this landing | trials AB1, AB2, FP9 to FP12, CI-like run C32 | not signed off: no `make signoff` has run; trials reach the block's detailed route and the tile's sign-off (28 checks passed, FP12); the block misses setup at routing (-1.479 ns, FP12) |
| 1.4 (current release) | 127fd54 | R14 | SIGNOFF PASS at `tdec_lane`, `tdec_top` (frozen design) and `tdec_top.eco1` (the block with ECO 1), 25 of 26 steps of `scripts/signoff_all.sh` (step 22 failed on its own report path); after the fix, `make signoff` again in R14's folder: 26 of 26 (run R14b); `signoff run --release` passes at all three (30, 31 and 32 passed, run REL14) |
| 1.3 | 821abb6 | R13 | SIGNOFF PASS at `tdec_lane` and `tdec_top`; `--release` passed at both (run REL13) |
| 1.2 | 064863b | R11 | SIGNOFF PASS at both levels; `--release` passed at both (run REL12) |

Release 1.4 is the signed-off release. It is release 1.3's layout with ECO 1,
a metal-only change on the block's spare cells that corrects the three reset
faults of release 1.3's RTL. Run R14 built it from a clean clone with an
empty build folder on 2026-12-26 (3 h 34 min, `runs/records/r14.rst`), and
run H9 wrote its hand-off views. Release 1.4 is built from its own commit:
`git checkout 127fd54`, then `make signoff FLOW_CORES=12 CORES=12` and
`make handoff` with an empty build folder. Its ECO scripts (`eco/`) and
the ECO's sign-off configuration stay at that commit.

Main holds revision B, the same block on a smaller outline. Its RTL carries
ECO 1's reset fix and the area recoveries of the revision B plan
(`doc/revision_b.rst`). It is not signed off: release 2.0 needs one
`make signoff` of revision B from a clean clone, then `signoff run
--release` at both levels and `make handoff`.

## Revision B

| Item | Release 1.4 | Revision B |
|---|---|---|
| generator input, block's own cells (after scan, without synthesis buffers) | 628,851 um2 | 501,957 um2 |
| generator input, a tile | 86,231 um2 | 65,828 um2 |
| both levels, 8 tiles | 1,318,699 um2 | 1,028,581 um2 (-22.0%) |
| tile | 598.08 x 412.02 um | 555.36 x 370.44 um |
| die at 56% utilisation | 2,440.32 x 1,629.18 um, 3,975,721 um2 | 2,270.40 x 1,515.78 um, 3,441,427 um2 (-13.4%), 55.96% |
| cells (synthesis, with buffers and ties) | 44,096 at the block, 6,930 a tile | 27,472 at the block, 4,818 a tile |
| registers (synthesis) | 5,734 at the block, 527 a tile | 4,963 at the block, 419 a tile |
| `decode_cycles`, peak workload (bench) | 10,758 | 11,665 |
| longest known decode (case `budget`, `make budget`) | not measured | 11,866 at 137 MHz; 11,930 at a clock ratio of 5.85 |
| minimum `clk` / `s_axis_aclk` ratio (integration notes) | 5.25 | 5.85 (99.5 MHz at 17.0 MHz), an interface change |

![tdec_top of revision B after its tree and global route, trial FP11: tiles in two rows (the south row in R180), the sample buffer's two macro pairs with their 90 um channels at the west, the codebook at the band's top east; grid straps drawn](runs/img/tdec_top_grt_fp11.png)

What revision B has reached:

- Area by unit and kind, trial AB1 (`runs/records/ab1.rst`, floorplan
  notes, Sizes). Registers hold 41% of the block, the tile's rotation half
  the tile, the matched filter's delay line 139,000 um2.
- Recoveries in two rounds, each measured by a trial synthesis of its unit,
  and the tile mapped for area and then sized for the clock (trial AB2,
  `runs/records/ab2.rst`). The plan (`doc/revision_b.rst`) lists each with
  its saving, cycles and slack.
- Two reviews of the plan by fresh reviewers (design review, sections
  "Revision B review"): RB-1 to RB-8 and RB2-1 to RB2-4. Each finding has a
  test or run: the longest known decode (`make budget`), continuation into
  short windows (`make spill`, both releases pass), the four-state check
  with a decode, the 20 new clock gates and the banks' enables in scan
  shift, and unit cases of the tracker, the canceller and the tile's metric.
- The locked bench (`tb/`, the 12 cases) passes unchanged at both levels;
  coverage and mutants pass their bars; the reset bench lists no miss (11
  runs and 76 seeded runs); the reset review's cases pass.
- The specification, interface, design-for-test and integration notes follow
  revision B's RTL.
- Floorplan: the outline follows the netlist at 56%; the south tile row
  stands in R180, numbered east to west, so the tracking chain's longest hop
  is 767 um (release 1.4: 2,975 um); the supply taps lie at fixed fractions
  of the width; the sample buffer's read registers are placed in front of
  `A_DOUT` in 90 um channels (32 to 35 um, at most 9.3 fF, trial FP10).
- Flow faults of release 1.4 fixed where they arise: `clock_reach.tcl`
  takes nets whose registers all lie far; plain diode names (no renaming
  stage); `fill.py` keeps Activ fill off base-layer instances only; stamps
  hash content and relative paths; the block ECO reads its extraction
  scaled per corner as sign-off does; one pin dump; SDC comments describe
  the design as built.

## Targets against results (release 1.4)

Figures are from run R14 by sign-off, unless marked "own check" (a project
script) or "flow" (the flow's own estimate), or another run is named. The
block's figures are those of the block with ECO 1 (`tdec_top.eco1`), the
released design; the frozen block (`tdec_top`) gives the same to within the
last digit shown, unless both are named.

| Target (statement of work) | Result (run R14) | State |
|---|---|---|
| 137 MHz, setup at slow corner with 5% OCV, 0.22 ns | tile +0.331 ns; block +0.044 ns | met |
| Hold at slow and fast corners, 50 ps uncertainty | tile +0.012 ns; block +0.029 ns (frozen block +0.030 ns) | met |
| Placed timing within about 5% of the period (-0.37 ns) | tile +0.031 ns after tree (flow); block -0.05 ns after global route (flow; R12, whose databases R13 and R14 repeat) | met |
| Both passes within 12,000 cycles | `decode_cycles` 10,758 at most; gatesim 24 of 24 at the tile, the block and the ECO | met |
| Port budgets (24 ns, 3.3 ns, 22 ns) | `sdc`, `constrained`, `exceptions` pass at both levels and for the ECO; 20 exceptions | met |
| 1.5:1 outline at 56% utilisation | die 2,440.32 x 1,629.18 um (core 1.5:1), 55.8% (own check) | met |
| Pins west, east, supplies north on TopMetal1 | floorplan check 13 of 13 on the final block (own check); the ECO moves no pin (`frozen`) | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | floorplan check passes (own check); the ECO's wires on Metal1 to Metal5 | met |
| Static IR within 1.6% (tile 0.4%, block 1.2%) | tile 0.030%; block 0.877% (VDD) at 90.637 mW with each tile's 3.356 mW at its supply pins; worst tile 6, 7.304 mV VDD at its pins (`scripts/ir_tiles.py`); sum 0.907% (own check) | met |
| No antenna violations on the final GDS | `antenna` passes at both levels and for the ECO; the strict deck lists 0 gate shapes over 200 on the frozen block and on the ECO's GDS, copies counted (the ECO's in run R14b, after the step's path fix); the tile's inputs against a 2,000 um wire: 0 (own checks) | met |
| Hold buffers under 10% of cell area | 1.72% with the tiles (own check) | met |
| Spare-cell groups within 150 um of every cell | farthest cell 129.5 um, 190 groups; without the ECO's groups 6 and 8, 129.5 um, 188 groups (own check) | met |
| Decap at least 4% of standard-cell area | 4.91% with the tiles (own check) | met |
| Fill, DRC and LVS clean | tile: DRC and LVS pass; block and ECO: DRC with density and fill (ECO 3,059 s), LVS pass, 0 router violations | met |
| Scan and MBIST simulation on the final netlist | scan simulation (9,849 flops, 0 mismatches), memory test on 13 macros, four-state check pass on the frozen and on the ECO's netlists; tdo cone on the frozen one | met |
| Flat timing, both modes, both corners | at worst setup +0.044 ns (func slow), hold +0.012 ns (func fast), frozen and ECO | met |
| Reset tests of the statement of work | ECO 1: reset bench 11 of 11 runs and 76 of 76 seeded runs with no listed miss on the patched RTL, 11 of 11 on the ECO's final netlist (`make signoff`), 76 of 76 seeded runs on that netlist (trial ET19, the same `final.v`); the frozen RTL keeps its 3 listed misses | met (release 1.4) |
| ECO metal-only | `frozen` 8 of 8: 0 cells added, removed, resized or moved, base layers kept, 40 nets rerouted; GDS base layers: 0 differ (own check); `equiv` 6 of 6 and `rtl` 7 of 7 against the patched RTL | met |
| About 31,000 cells | 6,929 a tile and 44,083 at the block (synthesis); about 88,000 in all (`runs/README.rst`, Cell count) | plan corrected |
| CI within 20 min | from an empty build folder in the checkout: 22 min 15 s, 25 of 25 steps, at a lower priority beside run R14's 12 threads (CI-like run C31); the landing of the last session took 1,131 s on the CI machine | aim; not measured alone |

## Open items

`signoff/pending` holds one row, the project's own: revision B's die aim.

- Die aim: 3,441,427 um2 (the frozen outline) against 3,379,000 um2, 15%
  under release 1.4's die: 62,427 um2 (1.8%) over after three attempts (round one of RTL
  recoveries, the tile mapped for area, round two). What limits it: the 13
  SRAMs (861,811 um2, 46% of the core at 56%), registers (4,963 at the block
  and 419 a tile, 64 um2 each after scan), the tile's rotation at its bit
  count, and the delay line's 1,176 registers that the 62-sample window
  fixes. Release 2.0 goes on at this outline.
- Release 2.0 is not built: no `make signoff` of revision B has run, so no
  figure of routed timing, IR, antenna, DRC, LVS, hold share, spares or
  decap exists for it. The trials end at the block's global route (FP11).
- Timing before detailed routing is not within 5% of the period on the
  frozen RTL: trial FP12's block after global route and its repair read
  WNS -0.671 ns and TNS -11.0 ns (flow). The worst paths are `mbist_busy`
  into a sample-buffer macro's address select (-1.208 ns with global-route
  parasitics) and segment 0 of the matched filter from its tap select into
  `bc_sum` (-0.723 ns). Trial FP11, on the earlier tile and outline, read
  -0.125 ns. FP12's detailed route ended with 0 violations; on the routed
  block the ECO's first round read -1.479 ns by sign-off's extraction
  (release 1.4: -0.355 ns) and -1.064 ns after its repair, on the same
  matched-filter path.
- The frozen tile, routed with its ECO (trial FP12): setup +0.152 ns,
  hold +0.052 ns by sign-off, 28 checks passed; `structure` failed on the 8
  unread sign bits of `bc_sum`, now listed under `[[allow]]` with their range
  proof, and `record` on release 1.4's recorded figures. Not signed off
  until release 2.0's run. The peak path that read -1.379 ns in FP11 is
  fixed in the RTL (the compare has its stage again).
- Cycle margin: the longest known decode leaves 70 cycles (0.6%) at the
  lowest clock ratio of 5.85 and 134 at 137 MHz.
- The sample buffer's and the codebook's macro enables have no test-mode
  term; the banks' have, and the four-state check holds them at 0 in scan
  shift. The scan simulation and the memory test pass on the frozen RTL's
  placed netlists (CI-like run C32), not yet on final ones.
- Half-turn choice at -12 dB SNR: 94% against a 95% goal (design review SR-3,
  `tests/test_half_turn.py`, a listed expected failure).
- Block mutants: survivors in the block's draw: 22 and 25 (scan enable at a
  tile's clock gate, `trst_n` in the status synchronisers' reset) and the
  three control survivors of `u_track` (92, 97 and 107 in revision B's
  draw); the tile's draw leaves 16 and 91. Each bar holds on the design's
  own bench.
- FR3-9 is not measured. FR-7 and FR3-7: the strips' straps follow the rail
  length (2 pairs in the west strip), with no IR figure yet.

## Build, test and views

`build/` is a folder of the checkout, not committed, and a fresh checkout
starts with an empty one. A link to a cache folder, made by hand, serves too.

- `bash .ci/run` is the test command. It installs what it uses, runs
  `python3 -m pytest -q tests/`, `signoff run --only
  lock,design,bench,coverage,mutants` at both levels, the unit benches, the
  reset bench (11 runs and 76 seeded runs), the reset review's cases, the
  longest known decode (`make budget`), the continuation cases (`make
  spill`), the four-state check, the tile and the block through placement,
  `signoff run --early`, the floorplan and scan checks and the netlist
  simulations. It ends with a line `N passed, N failed`.
- `make signoff FLOW_CORES=12 CORES=12` rebuilds both levels from a clean
  checkout to a filled GDS and runs `scripts/signoff_all.sh`: `signoff run`
  for the tile and the block, the project's checks, flat timing, the
  netlist simulations, and the reset bench and four-state check on the
  final netlists (18 steps). It runs outside CI; on main it builds revision
  B, which has not run it yet (release 1.4's run R14 took 3 h 34 min).
- `make handoff FLOW_CORES=4` writes the views for chip integration into
  `build/handoff/` (`doc/integration.rst`): GDS, LEF, Liberty, netlists,
  SPEF and stand-alone SDCs, which it reads in plain `sta`.
- `make area-breakdown` synthesises both levels with the hierarchy kept and
  tabulates area by unit and kind (trial AB1).
- `make antenna-strict` and `make review-measures` measure open items on the
  routed block; `scripts/placed_measures.tcl` measures the floorplan
  findings on a placed or global-routed block.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, DFT, design review, integration notes |
| `rtl/`, `model/`, `tb/`, `tests/` | RTL, reference model, benches, tests and cases |
| `flow/`, `scripts/` | flow configuration and hooks; the project's checks and make targets |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout (with `strmxor`), Magic, Netgen, Python 3
with NumPy and pytest, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`.
