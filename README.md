# Chugach-TDEC

Chugach-TDEC is a binary phase-coded tag decoder with Doppler search, for IHP
SG13G2 at 137 MHz. Complex 8-bit samples arrive on a 16-bit AXI4-Stream in
windows of 2,048. For each window the block finds the strongest tag over 128
delay bins and `LANES` = 8 Doppler lanes, tracks its carrier over 16 pulses,
matches the pulse polarities against 1,024 codewords, subtracts the tag and
searches again for a weaker one. Reports leave on a 64-bit AXI4-Stream. The
block `tdec_top` holds 13 SRAM macros and the lane tile `tdec_lane`, hardened
once and placed eight times.

![tdec_top routed and filled, run R11 (tiles as abstracts)](runs/img/tdec_top_final_r11.png)

## State

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| 1.2 (current) | 064863b | R11 | SIGNOFF PASS at `tdec_lane` and `tdec_top`; `signoff run --release` passes at both (run REL12) |

Run R11 is `make signoff FLOW_CORES=12 CORES=12` in a clean clone of dfa1bbd
with an empty build folder: 2 h 18 min on 12 threads, 13 of 13 steps of
`scripts/signoff_all.sh` (`runs/records/r11.rst`). Release 1.2 is commit
064863b (R11's record on dfa1bbd's flow code) with R11's databases. `make handoff` built the
views at 064863b (run H5). The run table is `runs/README.rst`; each run that
decided something has a record in `runs/records/`.

**Release 1.3 (not released).** Run R12 (`runs/records/r12.rst`) rebuilt
both levels for issue 19: antenna diodes at the tile's and the block's input
pins and at the SRAMs' pins, antenna areas on the tile's abstract, the
supply pins at fixed places with no strap across a macro or halo edge (FR-10,
FR3-11), and CI from an empty build folder. It stopped once at the block's
ECO on diode names that the SPEF reader refused, and was resumed there at
commit accfbb7 (the record says why its databases are a clean run's). Its
results, against release 1.2's:

- `tdec_lane`: SIGNOFF PASS, 29 passed (setup +0.331 ns, hold +0.012 ns,
  3.356 mW).
- `tdec_top`: SIGNOFF FAIL on 2 checks. `electrical`: the sample buffer's
  `u_sbuf.gen_mem[2]` pin `A_DOUT[51]` carries 64.13 fF against 64 fF
  (review finding FR-5). `clocks`: 6 of 5,735 clock pins reach 175.12 ps of
  slew at the typical corner against 150 ps (`u_ingest.pin_data[7]`). The
  other 28 checks pass: setup +0.047 ns, hold +0.030 ns, 90.631 mW; DRC
  clean on the new grid; `antenna` now with the tiles' inputs checked.
- IR with each tile's current at its pins: block VDD 0.877%, VSS 0.716%;
  worst tile 6, VDD 7.304 mV at its pins; sum 0.907% against 1.6%. Flat
  timing passes in both modes at both corners.
- Strict antenna deck: 1 gate (2 shapes) over 200, at 200.8, a scan flop's
  input at the block (`u_sbuf.gen_mem[0].u_mem.dout[25]`); release 1.2's
  block lists 28 shapes. The tile's inputs against a 2,000 um wire each: 0
  shapes (R11's tile: 306).

Release 1.2 therefore stays current. The three misses want an ECO stage on
the routed block; the restart wants `pin_diodes.tcl` to make plain names,
and then one clean `make signoff` (issue 19 stays open).

## Targets against results

Figures are from run R11 by sign-off, unless marked "own check" (a project
script) or "flow" (the flow's own estimate), or another run is named.

| Target (statement of work) | Result (run R11) | State |
|---|---|---|
| 137 MHz, setup at slow corner with 5% OCV, 0.22 ns | tile +0.221 ns; block +0.182 ns | met |
| Hold at slow and fast corners, 50 ps uncertainty | tile +0.034 ns; block +0.033 ns (shift, fast) | met |
| Placed timing within about 5% of the period (-0.37 ns) | tile +0.048 ns after tree (flow); block -0.006 ns after global route (flow) | met |
| Both passes within 12,000 cycles | `decode_cycles` 10,758 at most; gatesim 24 of 24 at both levels | met |
| Port budgets (24 ns, 3.3 ns, 22 ns) | `sdc`, `constrained`, `exceptions` pass at both levels; 20 exceptions over 481 endpoints | met |
| 1.5:1 outline at 56% utilisation | die 2,440.32 x 1,629.18 um (core 1.5:1), 55.8% (own check) | met |
| Pins west, east, supplies north on TopMetal1 | floorplan check 13 of 13 on the final block (own check) | met |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1 | floorplan check passes (own check) | met |
| Static IR within 1.6% (tile 0.4%, block 1.2%) | tile 0.035%; block 0.777% at 90.279 mW with each tile's 3.342 mW at its supply pins (trial IR1); worst tile 6, 6.104 mV VSS at its pins (`scripts/ir_tiles.py`); sum 0.811% (own check) | met |
| No antenna violations on the final GDS | `antenna` passes at both levels. The stricter deck (`make antenna-strict`, trials AN1, AN2) lists 28 gate shapes over 200 with copies counted: 6 hold buffers behind tile inputs (up to 281.8) and a flip-flop in each tile's SRAM (215.3) | open |
| Hold buffers under 10% of cell area | 1.76% with the tiles (own check) | met |
| Spare-cell groups within 150 um of every cell | farthest cell 128.9 um, 190 groups (own check) | met |
| Decap at least 4% of standard-cell area | 4.94% with the tiles (own check) | met |
| Fill, DRC and LVS clean | tile: DRC and LVS pass; block: DRC with density and fill, LVS pass, 0 router violations | met |
| Scan and MBIST simulation on the final netlist | scan simulation, tdo cone, memory test on 13 macros, four-state check pass | met |
| Flat timing, both modes, both corners | at worst setup +0.077 ns (func slow), hold +0.033 ns (shift fast) | met |
| Reset tests of the statement of work | reset bench 8 of 11 runs, 3 listed misses (CI-like run C25; first in trial U2) | open |
| About 31,000 cells | 6,930 a tile and 44,096 at the block (synthesis); about 88,000 in all (`runs/README.rst`, Cell count) | plan corrected |
| CI within 20 min | from an empty build folder in the checkout: 20 min 40 s, 21 of 21 steps (CI-like run C26, cca0760; its first 7 min beside the end of R12's sign-off); 15 min 39 s in C25 (c0a5873), alone | open: 40 s over |

## Open items

`signoff/pending` is empty since run R10. The items below are the project's own.

- Release 1.3 (issue 19): run R12's three misses above (`A_DOUT[51]`
  64.13 fF, clock slew 175.12 ps at 6 pins at the typical corner, one gate
  at 200.8 by the strict deck), diode names built with backslashes
  (`flow/scripts/pin_diodes.tcl`, made plain before the ECO by
  `flow/scripts/spef_names.tcl`), and one clean `make signoff` after them.
- ECO 1 for the reset faults (issue 20): designed and reviewed, not built
  (`eco/README.rst`; review findings RV1-1 to RV1-10 in
  `doc/design_review.rst`). It waits for release 1.3.
- Floorplan review findings (`doc/design_review.rst`): FR-4 and FR3-6 (the
  chain hop, setup +2.859 ns, no miss), FR-5 and FR3-1 (read registers far
  from `A_DOUT`, 62.5 fF against 64.0 fF, +0.256 ns, no miss), both trial
  RM2; in R12 `A_DOUT[51]` reads 64.13 fF, a miss; FR3-3 (band density
  69.6% against 65%, generator estimate); FR3-9 (not measured); FR-7; FR-10
  and FR3-11 built in R12 (trial FP7).
- Reset bench: 3 listed misses, design faults in the frozen RTL
  (`tests/unit/README.rst`).
- Half-turn choice at -12 dB SNR: 94% against a 95% goal (design review SR-3,
  `tests/test_half_turn.py`, a listed expected failure).
- Block mutants: 3 control survivors, 17 of 20 against a bar of 14 (trial
  M4, `runs/README.rst`).
- The ECO's own view is optimistic: in R11 its rounds read +0.167 ns after
  repair, sign-off +0.108 ns before the next. Round 1's antenna repair
  ended at 1,648 s of 1,650 s (`runs/records/r11.rst`).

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
  It runs outside CI (2 h 18 min in run R11).
- `make handoff FLOW_CORES=4` writes the views for chip integration into
  `build/handoff/` (`doc/integration.rst`): GDS, LEF, Liberty, netlists, SPEF
  and stand-alone SDCs, which it reads in plain `sta` (3 min 49 s in run H5).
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
