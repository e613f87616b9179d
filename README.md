# Chugach-TDEC

Chugach-TDEC is a binary phase-coded tag decoder with Doppler search, for IHP
SG13G2 at 137 MHz. Complex 8-bit samples arrive on a 16-bit AXI4-Stream in
windows of 2,048. For each window the block finds the strongest tag over 128
delay bins and `LANES` = 8 Doppler lanes, tracks its carrier over 16 pulses,
matches the pulse polarities against 1,024 codewords, subtracts the tag and
searches again for a weaker one. Reports leave on a 64-bit AXI4-Stream. The
block `tdec_top` holds 13 SRAM macros and the lane tile `tdec_lane`, hardened
once and placed eight times.

![tdec_top routed and filled, run R13 (tiles as abstracts)](runs/img/tdec_top_final_r13.png)

## State

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| 1.3 (current) | 821abb6 | R13 | SIGNOFF PASS at `tdec_lane` and `tdec_top`, 16 of 16 steps of `scripts/signoff_all.sh`; `signoff run --release` passes at both (30 and 31 passed, run REL13) |
| 1.2 | 064863b | R11 | SIGNOFF PASS at both levels; `--release` passed at both (run REL12) |

Run R13 is `make signoff FLOW_CORES=12 CORES=12` in a clean clone of
26b028e with an empty build folder, from 07:37 to 11:27 UTC on 2026-12-26
(3 h 49 min, on a machine shared with a trial and a CI-like run for its first
2 h 30 min; `runs/records/r13.rst`). Release 1.3 is commit 821abb6, which
holds R13's record on 26b028e's flow code, with R13's databases. Between
26b028e and 821abb6 the flow changed in one place: the tile's three
timing views are written in three sessions side by side instead of one after
another (6da51d5); R13 ran them one after another. CI, ECO 1's files and
the documents changed too. The hand-off views of
R13's databases are run H7, whose abstracts carry antenna areas (commit
129b95e; run H6's had none). The run table is `runs/README.rst`;
each run that decided something has a record in `runs/records/`.

Release 1.3 against release 1.2 (issue 19):

- Antenna diodes at every input of the tile (207) and of the block (27) and
  at the SRAMs' long inputs, and antenna areas on the tile's abstract, so
  that sign-off's `antenna` at the block checks the tiles' inputs. The
  strict antenna deck lists 0 gate shapes over 200 on the block (release
  1.2: 28); the tile's inputs against a 2,000 um wire each give 0 (1.2's
  tile: 306).
- The block's supply pins at fixed places and no strap across a macro or
  halo edge (review findings FR-10, FR3-11).
- The block ECO's last round mends what the rounds before leave near a
  limit: far clock registers, SRAM outputs over 90% of their load limit,
  gate pins within 10% of the antenna ratio (trials L1, L2,
  `runs/records/l1.rst`). It cleared run R12's three misses.
- IR counts each tile's current at its own pins, and the sum check fails if
  a tile is not counted (trial IR1).
- CI starts from an empty build folder.

## Targets against results

Figures are from run R13 by sign-off, unless marked "own check" (a project
script) or "flow" (the flow's own estimate), or another run is named.

| Target (statement of work) | Result (run R13) | State |
|---|---|---|
| 137 MHz, setup at slow corner with 5% OCV, 0.22 ns | tile +0.331 ns; block +0.044 ns | met |
| Hold at slow and fast corners, 50 ps uncertainty | tile +0.012 ns; block +0.030 ns (shift, fast) | met |
| Placed timing within about 5% of the period (-0.37 ns) | tile +0.031 ns after tree (flow); block -0.05 ns after global route (flow) | met |
| Both passes within 12,000 cycles | `decode_cycles` 10,758 at most; gatesim 24 of 24 at both levels | met |
| Port budgets (24 ns, 3.3 ns, 22 ns) | `sdc`, `constrained`, `exceptions` pass at both levels; 20 exceptions over 485 endpoints | met |
| 1.5:1 outline at 56% utilisation | die 2,440.32 x 1,629.18 um (core 1.5:1), 55.8% (own check) | met |
| Pins west, east, supplies north on TopMetal1 | floorplan check 13 of 13 on the final block (own check) | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | floorplan check passes (own check) | met |
| Static IR within 1.6% (tile 0.4%, block 1.2%) | tile 0.030%; block 0.877% (VDD) at 90.634 mW with each tile's 3.356 mW at its supply pins; worst tile 6, 7.304 mV VDD at its pins (`scripts/ir_tiles.py`); sum 0.907% (own check) | met |
| No antenna violations on the final GDS | `antenna` passes at both levels, the tiles' inputs checked at the block; the strict deck (`make antenna-strict`) lists 0 gate shapes over 200 on the block, copies counted; the tile's inputs against a 2,000 um wire: 0 (own checks) | met |
| Hold buffers under 10% of cell area | 1.72% with the tiles (own check) | met |
| Spare-cell groups within 150 um of every cell | farthest cell 129.5 um, 190 groups (own check) | met |
| Decap at least 4% of standard-cell area | 4.91% with the tiles (own check) | met |
| Fill, DRC and LVS clean | tile: DRC and LVS pass; block: DRC with density and fill (2,206 s), LVS pass, 0 router violations | met |
| Scan and MBIST simulation on the final netlist | scan simulation (9,849 flops, 0 mismatches), tdo cone, memory test on 13 macros, four-state check pass | met |
| Flat timing, both modes, both corners | at worst setup +0.044 ns (func slow), hold +0.012 ns (func fast) | met |
| Reset tests of the statement of work | reset bench 8 of 11 runs, 3 listed misses (CI-like run C28); ECO 1 (issue 20) passes 11 of 11 with no listed miss on its patched RTL and on its own netlist (trial ET15), not yet released | open |
| About 31,000 cells | 6,929 a tile and 44,083 at the block (synthesis); about 88,000 in all (`runs/README.rst`, Cell count) | plan corrected |
| CI within 20 min | from an empty build folder in the checkout: 19 min 30 s, 21 of 21 steps (CI-like run C28, 821abb6, beside a helper's runs on up to 4 threads); the landing of the last session took 1,511 s on the CI machine, before the new step order | met (C28) |

## Open items

`signoff/pending` holds one row, for ECO 1's own configuration (below). The
items below are the project's own.

- ECO 1 for the reset faults (issue 20, `eco/README.rst`). The change is
  mapped from the patched RTL's synthesis onto 8 spare cells of release
  1.3's block and routed (`eco/eco1_layout.mk`); in its own sign-off
  configuration (`signoff/tdec_top.eco1.toml`) `frozen`, `rtl`,
  `crossings` and the timing and layout groups pass on R13's databases.
  `equiv` differs at the `tdo` register by the name of a held pin (pending
  row, `tool:`; `scripts/checks/tdo_cone.py` stands in). On the ECO's own
  netlist the reset bench passes 11 of 11 runs with no listed miss, and the
  four-state check, the scan simulation and the memory test pass (trial
  ET15); `lvs`, `gatesim`, `power` and `ir` pass in its configuration, and `drc`
  on 12 threads (28 min, trial EL18). The
  scan cost is at most 38 pin faults (56 per million). Release 1.4 wants one
  clean `make signoff` that builds and signs off the ECO too.
- Floorplan review findings (`doc/design_review.rst`): FR-4 and FR3-6 (the
  chain hop, setup +2.859 ns, no miss); FR-5 and FR3-1 (read registers far
  from `A_DOUT`): in R12 `A_DOUT[51]` read 64.13 fF, and the ECO's last
  round now buffers each SRAM output over 57.6 fF (10 in R13); FR3-3 (band
  density 69.6% against 65%, generator estimate); FR3-9 (not measured);
  FR-7.
- The tree's `clock_reach.tcl` still leaves a net whose registers are all
  far; the ECO's last round buffers them (2 nets in R13).
- `flow/scripts/pin_diodes.tcl` builds diode names with backslashes, made
  plain before the ECO by `flow/scripts/spef_names.tcl`.
- A stage's stamp hashes its input files' paths with their content, and a
  build folder's paths hold the checkout's folder. A second checkout that
  links to the same build folder therefore rebuilds every stage (seen in
  H7's first start, `runs/records/r13.rst`). A fresh checkout with its own
  build folder, as CI and `make signoff` use, is not affected.
- Reset bench: 3 listed misses, design faults in the frozen RTL
  (`tests/unit/README.rst`); ECO 1 corrects them.
- Half-turn choice at -12 dB SNR: 94% against a 95% goal (design review SR-3,
  `tests/test_half_turn.py`, a listed expected failure).
- Block mutants: 3 control survivors, 17 of 20 against a bar of 14 (trial
  M4); R13's draw also leaves 3 control survivors (93, 97 and 106, in
  `u_track`).
- The ECO's own view is optimistic: R13's round 4 read +0.017 ns before its
  repair by sign-off's extraction, and sign-off +0.044 ns at the end.

## Build, test and views

`build/` is a folder of the checkout, not committed, and a fresh checkout
starts with an empty one. A link to a cache folder, made by hand, serves too.

- `bash .ci/run` is the test command. It installs what it uses, runs
  `python3 -m pytest -q tests/`, `signoff run --only
  lock,design,bench,coverage,mutants` at both levels, the unit benches, the
  tile and the block through placement, `signoff run --early`, the floorplan,
  scan and four-state checks and the netlist simulations. It ends with a line
  `N passed, N failed`.
- `make signoff FLOW_CORES=12 CORES=12` rebuilds both levels from a clean
  checkout to a filled GDS and runs `scripts/signoff_all.sh`: `signoff run` at
  both levels, the project's checks, flat timing and the netlist simulations.
  It runs outside CI (3 h 49 min in run R13 on a shared machine; 2 h 18 min
  in run R11).
- `make handoff FLOW_CORES=4` writes the views for chip integration into
  `build/handoff/` (`doc/integration.rst`): GDS, LEF, Liberty, netlists, SPEF
  and stand-alone SDCs, which it reads in plain `sta` (5 min 15 s in run H7).
- `make antenna-strict` and `make review-measures` measure open items on the
  routed block.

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
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen, Python 3
with NumPy and pytest, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`.
