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
| revision B (main, in progress) | RTL at 36c734a (the four mends at the ports, the flush mend, the alias step above 8 lanes, the tap selects in eight groups); main at this landing | `make signoff` run R26 from a clean clone (36c734a; `runs/records/r26.rst`), trial T26a on its databases, CI-like runs C37 (32 of 32 at 145ba07) and C38 (32 of 32 at 3e34dbd; later commits change documents, run records and the pending rows' text) | not signed off: `tdec_lane` SIGNOFF PASS (R26: 29 passed, setup +0.033 ns, hold +0.027 ns; `--release` 30 passed, run REL26L); `tdec_top` SIGNOFF FAIL in R26 on `slack` (-0.046 ns, 1 of 12,626 endpoints, a tap select of the matched filter) and `clocks` (212 ps of clock slew at one flop, typical corner); 28 passed |
| 1.4 (current release) | 127fd54 | R14 | SIGNOFF PASS at `tdec_lane`, `tdec_top` (frozen design) and `tdec_top.eco1` (the block with ECO 1), 25 of 26 steps of `scripts/signoff_all.sh` (step 22 failed on its own report path); after the fix, `make signoff` again in R14's folder: 26 of 26 (run R14b); `signoff run --release` passes at all three (30, 31 and 32 passed, run REL14) |
| 1.3 | 821abb6 | R13 | SIGNOFF PASS at `tdec_lane` and `tdec_top`; `--release` passed at both (run REL13) |
| 1.2 | 064863b | R11 | SIGNOFF PASS at both levels; `--release` passed at both (run REL12) |

Release 1.4 is the signed-off release. It is release 1.3's layout with ECO 1,
a metal-only change on the block's spare cells that corrects the three reset
faults of release 1.3's RTL. Run R14 built it from a clean clone with an
empty build folder on 2026-12-26 (3 h 34 min, `runs/records/r14.rst`), and
run H9 wrote its hand-off views. Release 1.4 is built from its own commit:
`git checkout 127fd54`, then `make signoff FLOW_CORES=12 CORES=12` and
`make handoff` with an empty build folder. Its ECO scripts and patches and
the ECO's sign-off configuration are kept in `eco/` as they run at that
commit, outside main's build and CI. Release 1.4 has the faults that
revision B mends: the four at the ports (design review RB4), a `FLUSH`
header taken as the memory test is chosen that loses its framing-error word
(RB4-2), a tag reported by the index of its codeword's twin (`c ^ 0xAAAA`
or `c ^ 0x5555`) when the twin lies below it in the codebook (RB6), and,
built at `LANES` 9 or 10 or run with a `DPHI` at which lanes lie fs/16
apart, tags reported in a lane fs/16 from their own and left in the buffer
(RB5, RB6). Its power and IR figures average the whole run of case `peak`,
not peak load (Open items).

Main holds revision B, the same block on a smaller outline. Its RTL carries
ECO 1's reset fix, the area recoveries of the revision B plan
(`doc/revision_b.rst`), the matched filter's tree register, the four mends
at the ports (a `WRITE` packet's beats take effect together at its last
beat, a memory-test request while a test runs is ignored, no window is lost
to a test that starts as it completes, every fail flag reaches the TAP's
side before `done`), the flush mend, the scorer's twin order (among equal
values the preferred half turn first; specification, Score), the delay
line's tap selects with a copy for each row, and the tracker's alias step.
At every lane count and spacing, when a tag's sample step lies near a
nonzero multiple of fs/16 from its lane's centre, the step moves the tag to
the lane nearest its frequency (specification, Track, Alias). The step's
logic is in the planned block too, and its outline grew to 2,321.28 x
1,549.80 um to hold it at 56%.

Revision B is not signed off. Run R26, `make signoff` from a clean clone and
an empty build folder (`runs/records/r26.rst`), signed off the tile and
failed the block on two items. Setup misses by 0.046 ns at one endpoint, a
tap select of the matched filter into segment 0's row register: the trim
round ended at +0.008 ns, and the hold round and fill after it took 0.054
ns. One flop, `u_ingest.pin_user`, sees 212 ps of clock slew at the typical
corner against 150 ps: it stands 1,100 um from the other flops of its leaf
net, and the ECO's last round found no leaf net near it. Main's last round
now gives such a flop a clock buffer midway along its wire; trial T26a ran
it on R26's databases and passed `clocks` (Open items). Every other check and step of R26
passes but flat timing, among them electrical, crossings, DRC, LVS, the scan
simulation and the memory test on the final netlists. Flat timing (step 13)
reads -0.125 ns at the memory test's data into tile 7, which the tile's view
passes by 0.070 ns.

## Revision B

Synthesis at commit 36c734a and run R26's sign-off against release 1.4 (run
R14). R26's block failed sign-off on setup slack and one clock pin (State),
so its layout figures are those of a block one step short of closure.

| Item | Release 1.4 (R14) | Revision B (R26) |
|---|---|---|
| generator input, block's own cells (after scan, without synthesis buffers) | 628,851 um2 | 514,500 um2 |
| generator input, a tile | 86,231 um2 | 68,125 um2 |
| both levels, 8 tiles | 1,318,699 um2 | 1,059,500 um2 (-19.7%) |
| tile | 598.08 x 412.02 um | 561.12 x 381.78 um |
| die at 56% utilisation | 2,440.32 x 1,629.18 um, 3,975,721 um2 | 2,292.96 x 1,530.90 um, 3,510,292 um2 (-11.7%), 55.8% |
| cells (sign-off's count of the synthesised netlist) | 44,083 at the block, 6,929 a tile | 27,869 at the block, 4,851 a tile |
| registers (synthesis) | 5,734 at the block, 527 a tile | 5,143 at the block, 459 a tile |
| standard-cell area by sign-off | 824,371 um2 at the block, 108,400 um2 a tile | 707,068 um2 at the block, 90,207 um2 a tile |
| power by sign-off | 90.634 mW at the block, 3.356 mW a tile, averaged over the whole run of case `peak` | 113.559 mW at the block, 6.793 mW a tile, at peak load (one decode of case `peak`) |
| setup, slow corner | +0.044 ns block, +0.331 ns tile | -0.046 ns block, +0.033 ns tile |
| hold, fast corner | +0.030 ns block, +0.012 ns tile | +0.041 ns block, +0.027 ns tile |
| IR, sum of block and tile | 0.907% (whole-run average) | 0.872% at peak load (block VDD 0.80%, tile 0.07%) |
| wire length, block | 3.749 m | 3.639 m |
| `make signoff`, clean folder, to the block's verdict | 3 h 34 min (R14, with ECO 1) | 3 h 25 min (R26) |
| `decode_cycles`, peak workload (bench) | 10,758 | 11,699 |
| longest known decode (case `budget`, `make budget`) | not measured | 11,899 at 137 MHz; 11,965 at a clock ratio of 5.85 (commit 10a3941) |
| minimum `clk` / `s_axis_aclk` ratio (integration notes) | 5.25 | 5.85 (99.5 MHz at 17.0 MHz), an interface change |

![tdec_lane routed and filled, run R26: the bank SRAM at the top, the pins on the bottom edge](runs/img/tdec_lane_final_r26.png)

![tdec_top of revision B routed and filled, run R26 (tiles as abstracts): tiles in two rows, the sample buffer's two macro pairs at the west, the codebook at the band's top east; grid straps drawn](runs/img/tdec_top_final_r26.png)

What revision B has reached:

- Area by unit and kind, trial AB1 (`runs/records/ab1.rst`, floorplan
  notes, Sizes). Registers hold 41% of the block, the tile's rotation half
  the tile, the matched filter's delay line 139,000 um2.
- Recoveries in two rounds, each measured by a trial synthesis of its unit,
  and the tile mapped for area and then sized for the clock (trial AB2,
  `runs/records/ab2.rst`). The plan (`doc/revision_b.rst`) lists each with
  its saving, cycles and slack.
- Fresh reviews (design review, sections "Revision B review", "Review
  RB4" and "Review RB5"): RB-1 to RB-8, RB2-1 to RB2-4, RB3-1 to RB3-11,
  RB4-1 to RB4-9 and RB5-1 to RB5-4. Each finding has a test or run.
- The flush mend (RB4-2): `make mbist-race`, group `flush`, 227 cases at
  each of two clocks, fails 11 and 7 cases on the RTL before it and none
  after. The alias step (RB5): cases `alias_10`, `alias_9` and
  `alias_9_weak` (`make alias`, the locked bench built at 10 and 9 lanes)
  fail on the RTL without it (`alias_10` and `alias_9_weak`) and pass with
  it; `alias_9` passes on both. The longest known decode is unchanged:
  11,899 cycles at 137 MHz, 11,965 at the ratio 5.85.
- The four mends at the ports, each with a test that fails on the RTL before
  it and passes after: cases `straddle_settings`, `straddle_phasor` and
  `idle_phasor` (`make straddle`), the block bench of memory-test requests
  (`make mbist-race`, 405 cases at each of two clocks), and each fail
  flag's lead on `done` (`make unit-dft`, `make mbist-lead`). The longest
  known decode is unchanged.
- The locked bench (`tb/`, the 12 cases) passes unchanged at both levels;
  coverage and mutants pass their bars; the reset bench lists no miss.
- Power and IR at peak load: both levels' sign-off window is one decode of
  case `peak` (`make power-window` measures it and fails when the
  configurations differ).
- The specification, interface, design-for-test and integration notes follow
  revision B's RTL.
- Floorplan: the outline follows the netlist at 56%; the south tile row
  stands in R180, numbered east to west, so the tracking chain's longest hop
  is 767 um (release 1.4: 2,975 um); the supply taps lie at fixed fractions
  of the width; the sample buffer's read registers are placed in front of
  `A_DOUT` in 90 um channels.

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
| Static IR within 1.6% (tile 0.4%, block 1.2%) at peak-load power | tile 0.030%; block 0.877% (VDD) at 90.637 mW with each tile's 3.356 mW at its supply pins; sum 0.907% (own check); all averaged over the whole run of case `peak`, not at peak load | not shown at peak load for release 1.4; revision B at peak load: sum 0.872% (run R26) |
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

`signoff/pending` holds three rows: the block's `slack` and `clocks` in run
R26, and the project's own row for revision B's die aim.

- Block setup: -0.046 ns at one endpoint in run R26 (`gen_select[1].select_q[2]`
  into segment 0's row register), the third attempt at closure of the mended
  RTL's kind (runs R20, -0.018 ns before the mends; R24, -0.419 ns; R26).
  The tap select's fanout of 36 limits it; the ECO's hold round and fill
  take about 0.05 ns after the trim round (R24 0.049 ns, R26 0.054 ns).
  Trial T26a ran a trim round after the hold round: -0.007 ns in its own
  view, -0.321 ns by sign-off after routing, so main keeps R26's order. The
  next step is at the tap selects (a copy for every row) and a new layout.
- Block clocks: 211.96 ps of clock slew at `u_ingest.pin_user` at the
  typical corner in run R26. Main's last ECO round now buffers a far flop
  that finds no leaf net (commit 436f5ea); trial T26a ran it on R26's
  databases: `clocks` 16 of 16, setup unchanged. No `make signoff` has run
  with it.
- Flat timing (step 13 of `make signoff`): -0.125 ns at
  `gen_lane[7].u_lane/bist_data` and -0.031 ns at tile 0's, which pass by
  the tile's view (+0.070 and +0.177 ns). On that path both levels' hold
  repairs put delay cells, 1.40 ns at the block and 2.31 ns in the tile,
  and the two views differ by about 0.2 ns on it (`runs/records/r26.rst`).
- Release 2.0 therefore has no block release run and no hand-off views.
  `make signoff`, `signoff run --release` at both levels and `make handoff`
  follow once the block signs off.
- Die aim: 3,510,292 um2 (2,292.96 x 1,530.90 um at 55.8%) against
  3,379,000 um2, 15% under release 1.4's die: 131,292 um2 (3.9%) over after
  three attempts (round one of RTL recoveries, the tile mapped for area,
  round two). The tree register added 17,335 um2 of die, the mends' pending
  registers, the settle counter, the tile plan's 1.28 and the outline at 56%
  another 34,067 um2, and the tap selects in eight groups 17,463 um2 (one
  outline step). What limits it: the 13 SRAMs (861,811 um2, 46% of the core
  at 56%), registers (5,143 at the block and 459 a tile, 64 um2 each after
  scan), the tile's rotation at its bit count, and the delay line's 1,176
  registers that the 62-sample window fixes.
- Release 1.4's power and IR (90.634 mW, IR sum 0.907%) average the whole
  run of case `peak`, of which 40% decodes; its peak-load figures are not
  measured. Revision B's are at peak load (run R26, Revision B).
- The alias step (design review RB5): after a move the cancellation is
  about 27 dB against 35 dB in the tag's own lane and the amplitude 3% low
  (RB5-2); near the threshold it moves 2% to 5% of the tags in the pair
  lanes wrongly (RB5-3); a tag past the span's edge is still reported in a
  lane fs/16 away (RB5-4); pass 2 leaves out a bin either side of pass 1's
  tag in the alias lanes too (RB5-1). It resolves aliases only at `DPHI` =
  512. Sign-off's bench and mutants run at 8 lanes, where it is not
  generated; `make alias` is its test.
- The cases `straddle_settings`, `straddle_phasor` and `idle_phasor` run in
  `make straddle` (CI), not in sign-off's bench, whose list of runs is the
  locked one; sign-off's mutants of the commit path are judged by the
  locked bench alone. Survivor 102 of the block's draw (lane 0's pending
  entry 7 never written) is one such.
- The four-state check on the final netlists starts `tag_4_q` at a random 0
  or 1 with two seeds (the tile's write decode reads it on two paths that
  meet again, an artefact of gate-level X; equal to the RTL in all 16
  two-valued cases). Giving `tag_4_q` a reset at the next tile change would
  remove the seeded start.
- Cycle margin: the longest known decode leaves 15 whole cycles at the
  lowest clock ratio of 5.85 (11,965 against 11,980.8) and 101 at 137 MHz.
- The sample buffer's and the codebook's macro enables have no test-mode
  term; the banks' have, and the four-state check holds them at 0 in scan
  shift. Scan simulation and memory test pass on R26's final netlists.
- Half-turn choice at -12 dB SNR: 94% against a 95% goal (design review SR-3,
  `tests/test_half_turn.py`, a listed expected failure).
- Block mutants (R26's draw): survivors 25 (`trst_n` in the status
  synchronisers' reset), 93, 98 and 109 (the tracker and CORDIC controls)
  and 102 (above); 96.7% and 80% against bars of 85% and 70%.
- `tests/unit/stream`'s `tb_sbuf` does not compile (it reads a register that
  `tdec_sbuf` no longer has); it is not in CI.

## Build, test and views

`build/` is a folder of the checkout, not committed, and a fresh checkout
starts with an empty one. A link to a cache folder, made by hand, serves too.

- `bash .ci/run` is the test command. It installs what it uses, runs
  `python3 -m pytest -q tests/`, `signoff run --only
  lock,design,bench,coverage,mutants` at both levels, the unit benches
  (lane, tracker, TAP and memory test), the reset bench (11 runs and 76
  seeded runs), the memory test's fail flags against `done` in the block's
  RTL (`make mbist-lead`), memory-test requests against a running test and
  a completing window (`make mbist-race`), the reset review's cases, the
  longest known decode (`make budget`), the continuation cases (`make
  spill`), the packets across a window's last sample (`make straddle`), the
  codewords with their twins in the codebook (`make twin`), the
  matched filter against the one before its register (`make mf-delay`), the
  power window (`make power-window`), the four-state check, the tile and the
  block through placement, `signoff run --early`, the floorplan and scan
  checks and the netlist simulations. It ends with a line `N passed, N
  failed` (33 steps).
- `make signoff FLOW_CORES=12 CORES=12` rebuilds both levels from a clean
  checkout to a filled GDS and runs `scripts/signoff_all.sh`: `signoff run`
  for the tile and the block, the project's checks, flat timing, the
  netlist simulations, and the reset bench and four-state check on the
  final netlists (18 steps). It runs outside CI; on main it builds revision
  B (run R26: 3 h 25 min to the block's verdict; release 1.4's run R14:
  3 h 34 min).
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
