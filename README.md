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
| revision B (main, in progress) | RTL frozen at effa5f0 (the matched filter's tree register after the freeze at 6d19bbf); main at this landing | `make signoff` runs R20, R21 and R22 (stopped at the landing), trials T1, M2 to M4, GB1, N1, CI-like runs C33 and C34 (26 of 26 at df1bb34) | not signed off: `tdec_lane` SIGNOFF PASS (R20: setup +0.044 ns, hold +0.046 ns, 29 passed); `tdec_top` SIGNOFF FAIL in R20 on slack (-0.018 ns), crossings, clocks and electrical (26 passed); the fixes of the first three are on main, each seen on R20's databases (R21, M4, crossings 12 of 12); the electrical miss needs a new layout (Open items) |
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
ECO 1's reset fix, the area recoveries of the revision B plan and, after the
freeze, a register in the matched filter's segment trees
(`doc/revision_b.rst`). It is not signed off. Run R20, `make signoff` from a
clean clone and an empty build folder (2 h 49 min, `runs/records/r20.rst`),
signed off the tile and failed the block on four checks. Three have fixes on
main: a trim round of the block's ECO that sizes cells by sign-off's
extraction (run R21, which repeated R20's rounds on R20's routed block:
setup +0.030 ns and hold +0.036 ns after it by sign-off's extraction), a
last-round step
that moves far clock sinks onto their neighbours' leaf nets (trial M4 on
R20's databases: clocks 16 of 16, 86.4 ps at the typical corner), and the crossings of `rst_n` into the TAP
that ECO 1 had listed (crossings 12 of 12 on R20's databases). The fourth, 2.631 ns of slew against 2.507 ns on one
tile output, comes from the floorplan: the north row's pins face the sample
buffer's top SRAM across 37.2 um, and the nets go round. Release 2.0 needs
that floorplan fix and one more `make signoff`, then `signoff run --release`
at both levels and `make handoff`.

## Revision B

Synthesis at the freeze (commit effa5f0) and run R20's sign-off against
release 1.4 (run R14). R20's block failed sign-off (State), so its layout
figures are those of a block one step short of closure.

| Item | Release 1.4 (R14) | Revision B (R20) |
|---|---|---|
| generator input, block's own cells (after scan, without synthesis buffers) | 628,851 um2 | 509,148 um2 |
| generator input, a tile | 86,231 um2 | 65,828 um2 |
| both levels, 8 tiles | 1,318,699 um2 | 1,035,774 um2 (-21.5%) |
| tile | 598.08 x 412.02 um | 556.80 x 370.44 um |
| die at 56% utilisation | 2,440.32 x 1,629.18 um, 3,975,721 um2 | 2,276.16 x 1,519.56 um, 3,458,762 um2 (-13.0%), 55.89% |
| cells (sign-off's count of the synthesised netlist) | 44,083 at the block, 6,929 a tile | 27,598 at the block, 4,817 a tile |
| registers (synthesis) | 5,734 at the block, 527 a tile | 5,076 at the block, 419 a tile |
| standard-cell area by sign-off | 824,371 um2 at the block, 108,400 um2 a tile | 691,770 um2 at the block, 85,504 um2 a tile |
| power by sign-off | 90.634 mW at the block, 3.356 mW a tile | 64.809 mW at the block (-28.5%), 2.344 mW a tile |
| setup, slow corner | +0.044 ns block, +0.331 ns tile | -0.018 ns block (R20; +0.030 ns after the trim round, R21), +0.044 ns tile |
| hold, fast corner | +0.030 ns block, +0.012 ns tile | +0.034 ns block, +0.046 ns tile |
| IR, sum of block and tile | 0.907% | 0.575% |
| wire length, block | 3.749 m | 3.515 m |
| `make signoff`, clean folder | 3 h 34 min (R14, with ECO 1) | 2 h 49 min (R20) |
| `decode_cycles`, peak workload (bench) | 10,758 | 11,699 |
| longest known decode (case `budget`, `make budget`) | not measured | 11,899 at 137 MHz; 11,965 at a clock ratio of 5.85 |
| minimum `clk` / `s_axis_aclk` ratio (integration notes) | 5.25 | 5.85 (99.5 MHz at 17.0 MHz), an interface change |

![tdec_lane routed and filled, run R20: the bank SRAM at the top, the pins on the bottom edge](runs/img/tdec_lane_final_r20.png)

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
- After the freeze, a register in the matched filter's segment trees
  (commit effa5f0): trial FP12's routed block had read -1.479 ns into
  `bc_sum`; R20's global route read -0.051 ns (flow). A third fresh review
  (design review RB3) and `make mf-delay`, which runs both filters on one
  random stimulus, find every output the earlier filter's a cycle later.
  The outline follows the new netlist (2,276.16 x 1,519.56 um).
- Run R20 from a clean clone: the tile signs off; the block's sign-off
  found four faults (State). The block ECO gained a trim round that sizes
  cells by sign-off's extraction read again after each move, and a
  last-round step for clock nets whose flops lie far apart; the netlist
  four-state run gained names in submodules, SRAM pins, unpacked arrays and
  a seeded power-up state for `tag_4_q`.
- FR-7 and FR3-9 measured at R20's global route (trial GB1, `make
  grid-blockage`).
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

- Die aim: 3,458,762 um2 (the frozen outline, 2,276.16 x 1,519.56 um at
  55.89%) against 3,379,000 um2, 15% under release 1.4's die: 79,762 um2
  (2.4%) over after three attempts (round one of RTL recoveries, the tile
  mapped for area, round two); the matched filter's tree register added
  17,335 um2 of die. What limits it: the 13 SRAMs (861,811 um2, 46% of the
  core at 56%), registers (5,076 at the block and 419 a tile, 64 um2 each
  after scan), the tile's rotation at its bit count, and the delay line's
  1,176 registers that the 62-sample window fixes.
- Release 2.0 is not signed off. Run R20 (`runs/records/r20.rst`) signed off
  the tile and failed the block on four checks; three have fixes on main,
  seen on R20's databases (trim round: R21, +0.030 ns setup; clock step:
  trial M4, clocks 16 of 16; crossings: 12 of 12). No `make signoff` has
  run with all of them to its end (R22 was stopped at this landing), so
  revision B has no final block.
- Electrical, the fourth: in R20, `lane_peak_bin[3]` (tile 0's output
  `peak_bin[3]` to the peak unit) carries 0.412 pF and gives 2.631 ns of slew
  at its far loads against the kit's 2.507 ns; four more tile outputs read
  2.27 to 2.40 ns. The tile drives its outputs with `sg13g2_buf_1` (its
  constraints give each output 10 fF), and the north row's pins face the
  sample buffer's top SRAM across 37.2 um (tiles 0 and 1 over x = 129.6 to
  914.1 um). In trial M2 a buffer at such a pin was placed 190 um away, under
  the SRAM, and its input net went round the tile (0.368 pF, 2.72 ns): that
  step is not on main. The fix belongs in the next layout: the tile's
  outputs driven for the block's loads, or room between the north row and
  the SRAMs.
- The tile holds 65.6% of its free area in logic against the floorplan's 65%
  (step 6 of `make signoff`, own check): the area-mapped tile grows 1.271
  times through tree, repair and ECO, where the generator plans 1.25. It
  routes with 0 violations and signs off.
- The four-state check on the final netlists: R20's step 18 stopped at the
  netlist wrapper. With the wrapper fixed, the netlist made every tile's
  peak clock unknown, an artefact of gate-level X (the tile's write decode
  reads `tag_4_q`, which has no reset, on two paths that meet again; equal
  to the RTL in all 16 two-valued cases). The netlist run now starts
  `tag_4_q` at a random 0 or 1 with two seeds, and leaves out the delay
  line's column checks and the scan stand-in, which read RTL scopes, and
  says so. On R20's final netlists: 3 of 3 (run N1). Giving `tag_4_q` a
  reset at the next tile run would remove the seeded start.
- The last round's clock step, seen in trial M4 only: a new capacitance
  miss, `fanout7013/X` at 300.3 fF against 300 fF, which R20's final did not
  show; not traced.
- Timing at routing: in R20 the block's routed database read -2.068 ns
  before the ECO (`scan_en` into a tile through `buf_1` fanout buffers,
  mended by the first round); the matched filter's worst path read
  -0.505 ns (trial FP12 before the tree register: -1.479 ns).
- Cycle margin: the longest known decode leaves 15 whole cycles at the
  lowest clock ratio of 5.85 (11,965 against 11,980.8) and 101 at 137 MHz.
- The sample buffer's and the codebook's macro enables have no test-mode
  term; the banks' have, and the four-state check holds them at 0 in scan
  shift. Scan simulation and memory test pass on R20's final netlists.
- Half-turn choice at -12 dB SNR: 94% against a 95% goal (design review SR-3,
  `tests/test_half_turn.py`, a listed expected failure).
- Block mutants: survivors in the block's draw (R20): 22 and 26 (scan
  enable at a tile's clock gate, `trst_n` in the status synchronisers'
  reset) and the three control survivors of `u_track` (92, 97 and 107);
  93.3% and 85% against bars of 85% and 70%.
- FR-7 and FR3-9 are measured (trial GB1 at R20's global route); FR3-7's IR
  in the strips has no figure of its own beyond the block's IR (R20: 0.575%
  summed).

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
  B (run R20: 2 h 49 min; release 1.4's run R14: 3 h 34 min).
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
