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
| 1.4 (current) | 127fd54 | R14 | SIGNOFF PASS at `tdec_lane`, `tdec_top` (frozen design) and `tdec_top.eco1` (the block with ECO 1), 25 of 26 steps of `scripts/signoff_all.sh` (step 22 failed on its own report path); after the fix, `make signoff` again in R14's folder: 26 of 26 (run R14b); `signoff run --release` passes at all three (30, 31 and 32 passed, run REL14) |
| 1.3 | 821abb6 | R13 | SIGNOFF PASS at `tdec_lane` and `tdec_top`; `--release` passed at both (run REL13) |
| 1.2 | 064863b | R11 | SIGNOFF PASS at both levels; `--release` passed at both (run REL12) |

Release 1.4 is release 1.3's layout with ECO 1, a metal-only change on the
block's spare cells that corrects the three reset faults of the frozen RTL
(`eco/README.rst`). Run R14 is `make signoff FLOW_CORES=12 CORES=12` in a
clean clone with an empty build folder, from 13:41 to 17:15 UTC on
2026-12-26 (3 h 34 min, `runs/records/r14.rst`). It started at commit
32fd9b5; during the block's routing its clone was moved to 5fcab8c, which
changes only the ECO's GDS stage, a check of `make signoff` and files that
the run does not read. R14 rebuilt release 1.3's databases byte for byte
(run R13's), then the ECO, and signed off all three configurations. Step
22, the strict antenna deck on the ECO's GDS, failed after the deck had run,
on its own relative report path; commit fd4d0e8 fixes the script. Run R14b
ran `make signoff` again in R14's clone and build folder at f987be3, with
the fix: every stage was up to date, and all 26 steps passed, the three
sign-offs with R14's figures (56 min). Release
1.4 is commit 127fd54, which holds R14's record on 5fcab8c's flow and
ECO code and step 22's fix. The hand-off views are run H9, from the ECO's databases. The run
table is `runs/README.rst`; each run that decided something has a record in
`runs/records/`.

![ECO 1's changed wires near the TAP, run R14](runs/img/tdec_top_eco1_wires_r14.png)

Release 1.4 against release 1.3:

- `rst_n` resets the core in any state of the TAP, clears the memory-test
  request, and the sample side's reset synchroniser has three stages: the
  reset bench passes every run with no listed miss on the patched RTL and
  on the ECO's final netlist (it listed 3 misses on release 1.3).
- The change is made on 8 spare cells of groups 6 and 8 (a NAND2, two
  inverters, four NOR2 and a flop) with new wires on Metal1 to Metal5. No
  cell is added, removed, resized or moved; sign-off's `frozen` check and
  the project's GDS comparison find no base-layer change.
- `make signoff` builds the ECO after the frozen design and signs off both
  (26 steps); `make handoff` takes the block's views from the ECO.

## Targets against results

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

No item is pending in sign-off: `signoff/pending`, whose last row was ECO
1's `equiv`, is gone (trial EL21). The items below are the project's own.

- ECO 1 (`eco/README.rst`, Open): sign-off's mutant draw of the ECO's
  configuration leaves survivor 21 (`control_rst_n` without `trst_n`),
  which the review case `trst` kills but the sign-off bench does not reach;
  the reset bench counts in `make signoff` (steps 19 to 21), not in
  sign-off's own configuration, where an extra bench counts for coverage and
  mutants only; the 76 seeded reset runs on a netlist ran on trial EL9's
  netlist (ET19, 76 of 76), not in `make signoff`; the spare flop costs at
  most 38 stuck-at pin faults of scan coverage (56 per million); the
  shift-mode SDC's comment on `rst_n` describes the frozen design.
- Floorplan review findings (`doc/design_review.rst`): FR-4 and FR3-6 (the
  chain hop, setup +2.859 ns, no miss); FR-5 and FR3-1 (read registers far
  from `A_DOUT`): in R12 `A_DOUT[51]` read 64.13 fF, and the block ECO's
  last round now buffers each SRAM output over 57.6 fF (10 in R13 and R14);
  FR3-3 (band density 69.6% against 65%, generator estimate); FR3-9 (not
  measured); FR-7.
- The tree's `clock_reach.tcl` still leaves a net whose registers are all
  far; the block ECO's last round buffers them (2 nets in R13 and R14).
- `flow/scripts/pin_diodes.tcl` builds diode names with backslashes, made
  plain before the block ECO by `flow/scripts/spef_names.tcl`.
- `flow/scripts/fill.py` keeps Activ fill off the routing vias' instance
  boxes too, so a change of wiring moves Activ fill; ECO 1 keeps release
  1.3's Activ fill instead (`eco/eco1_activ.py`, trial EL23). `fill.py`
  stays as frozen.
- A stage's stamp hashes its input files' paths with their content, and a
  build folder's paths hold the checkout's folder. A second checkout that
  links to the same build folder therefore rebuilds every stage (seen in
  H7's first start, `runs/records/r13.rst`). A fresh checkout with its own
  build folder, as CI and `make signoff` use, is not affected.
- The frozen reset bench keeps its 3 listed misses, design faults of the
  frozen RTL (`tests/unit/README.rst`) that release 1.4 corrects.
- Half-turn choice at -12 dB SNR: 94% against a 95% goal (design review SR-3,
  `tests/test_half_turn.py`, a listed expected failure).
- Block mutants: 3 control survivors (93, 97 and 106, in `u_track`) in the
  draws of R13, R14 and the ECO's configuration; 17 of 20 against a bar of
  14 in trial M4.
- The block ECO's own view is optimistic: R13's round 4 read +0.017 ns
  before its repair by sign-off's extraction, and sign-off +0.044 ns at the
  end.

## Build, test and views

`build/` is a folder of the checkout, not committed, and a fresh checkout
starts with an empty one. A link to a cache folder, made by hand, serves too.

- `bash .ci/run` is the test command. It installs what it uses, runs
  `python3 -m pytest -q tests/`, `signoff run --only
  lock,design,bench,coverage,mutants` at both levels and for ECO 1's
  configuration, the unit benches, the reset bench on the frozen and on the
  patched RTL, ECO 1's review cases, the tile and the block through
  placement, `signoff run --early`, the floorplan, scan and four-state
  checks and the netlist simulations. It ends with a line `N passed, N
  failed`.
- `make signoff FLOW_CORES=12 CORES=12` rebuilds both levels from a clean
  checkout to a filled GDS, builds ECO 1 on the block's final database
  (`eco/eco1_layout.mk`), and runs `scripts/signoff_all.sh`: `signoff run`
  for the tile, the block and the ECO's configuration, the project's
  checks, flat timing and the netlist simulations, and the ECO's reset
  bench, netlist tests, spare distance and GDS comparison (26 steps). It
  runs outside CI (3 h 34 min in run R14; 3 h 49 min in run R13 on a
  shared machine).
- `make handoff FLOW_CORES=4` writes the views for chip integration into
  `build/handoff/` (`doc/integration.rst`): GDS, LEF, Liberty, netlists, SPEF
  and stand-alone SDCs, which it reads in plain `sta`. The block's views
  come from ECO 1's databases (`HANDOFF_ECO=` gives the frozen design's;
  8 min 8 s in run H9).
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
`read_slang`, Verilator 5, Icarus Verilog, KLayout (with `strmxor`), Magic, Netgen, Python 3
with NumPy and pytest, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`.
