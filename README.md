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
| revision B (main, in progress) | main at this landing: RTL with the alias step from the 8-sample step, the tile's gates open in reset and the line's tap register (7cc4611), outline 2,366.88 x 1,580.04 um; block ECO with the slew mend (cc82b89), the guide patch (66fee89) and, after GRT-0183, full routes' guides for the changed nets that no guide reaches (623693d). No finished layout: run R32 (`make signoff` from a clean clone of bf43710, resumed in its folder at later commits) was stopped in the block's second ECO round (`runs/records/r32.rst`). Last finished layout: ec83a94 (run R29; the RTL of 6cdce5c, without the mends above) | R32; trials T32a to T32g on its databases; CI-like runs C46 (35 of 35 at bf43710, 51 min 19 s on 3 pinned cores) and C47 (35 of 35 at 623693d, 44 min 28 s on 3 pinned cores; later commits change documents and one log message) | not signed off. R29: `tdec_lane` SIGNOFF PASS (29 passed; setup +0.084 ns, hold +0.020 ns); `tdec_top` SIGNOFF OPEN, 27 passed (among them DRC, LVS, equiv, IR 0.797%, power 115.902 mW), `slack` -2.270 ns (14 of 13,092 endpoints, a matched-filter segment path), `electrical` (slew 3.357 ns against 2.507 ns at 3 pins) and `gatesim` (14 of 24, seed 2) pending; `scripts/signoff_all.sh` 17 of 18 (flat timing fails on the same path), so `make signoff` exits 2. Main's RTL has no sign-off |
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
At every lane count and spacing, when a tag's sample step lies a nonzero
multiple of fs/16 from its lane's centre, the step moves the tag to the
lane nearest its frequency (specification, Track, Alias). The step takes
the sample step from the 8-sample step between the halves of segments 0
to 2, which the matched filter gives as half sums, with a guard of 768 on
its miss (design review RB7); cases `alias_image_a` to `_h` and
`alias_image_8_600` (`make alias-image`) fail on the RTL before it. The
lane tile's clock gates are open while its reset is low, so that its
registers with an asynchronous reset behind a gate also reset when the core
reset is already low at power-up; `make random-start` (60 random power-up
states) fails on the RTL before it. The delay line registers its taps (279
taps and 3 half taps of 9 bits) from its next state, with no added cycle,
and negates the flipped chips' taps there. The outline that 56% gives the
block, with a band that the floorplan's 71% ceiling admits, is 2,366.88 x
1,580.04 um.

Layout of main's RTL. The block's ECO (`flow/scripts/eco.tcl`) repairs the
routed block in four rounds, each routing only the nets it changes. OpenROAD
26Q2's incremental global router can stop a round with GRT-0183 ("heap
underflow during 3D maze routing", OpenROAD issue 10273). After the stop
the round closes the session; each changed net whose guides reach all its
pins keeps them, and the others take guides from two full global routes of
the round's database, each in an OpenROAD process of its own: the
capacity-aware route's, or the shortest tree's where the first runs over
1.5 times it and the shortest tree crosses no macro. Run R32 met the stop in
round 2 on `net12974`, as run R30 had. The rule of 623693d came out of
three rules tried on that round: on R32's round-1 database it routes the
round clean in 5 iterations (trial T32e) and leaves -0.991 ns by the flow's
extraction, on `net12974` itself, 2,887 um of guides for a half perimeter of
547 um around `u_sbuf.gen_mem[3]` (0.537 pF on an sg13g2_buf_2). R32 was
stopped in that round under the rule before, whose shortest trees crossed
macros; it has no final database, GDS or sign-off. Trial T32f runs rounds 3
and 4 after T32e by hand, with the Makefile's settings; on its round-4
database sign-off's checks read hold met at every corner and mode (+0.031
ns), setup -1.229 ns at the slow corner (9 of 14,368 endpoints: 8 behind
`net7758`, and the tracker's CORDIC at -0.254 ns), slew over at 11 pins
and capacitance at 2. Both nets over their limits carry a diode that the
last round added: it removes a net's wires to add the diode, and the
incremental route took these nets far around. The same round without
those diodes (trial T32g) leaves one setup endpoint, the CORDIC's, at
-0.255 ns, and no pin over a limit.

![tdec_top of main's RTL routed, run R32, before its ECO (tiles as abstracts): the sample buffer's macros at the west, the codebook at the band's top east, the tile rows north and south](runs/img/tdec_top_routed_r32.png)

The last finished layout is run R29's (`runs/records/r29.rst`), `make
signoff` at ec83a94 from a clean clone and an empty build folder, to its
end in 3 h 54 min. It lays out the RTL of 6cdce5c, which has neither the
alias step from the 8-sample step, nor the tile's gates open in reset, nor
the line's tap register. The tile signs off; the block is SIGNOFF OPEN with
`slack`, `electrical` and `gatesim` on the pending list, and flat timing
fails on the same setup path, so `make signoff` exits 2.

## Revision B

Synthesis at commit 6cdce5c and run R27's sign-off against release 1.4 (run
R14). R27's block failed sign-off on setup slack and gate-level simulation
(State), so its layout figures are those of a block short of closure.

| Item | Release 1.4 (R14) | Revision B (R27) |
|---|---|---|
| generator input, block's own cells (after scan, without synthesis buffers) | 628,851 um2 | 559,510 um2 |
| generator input, a tile | 86,231 um2 | 68,125 um2 |
| both levels, 8 tiles | 1,318,699 um2 | 1,104,510 um2 (-16.2%) |
| tile | 598.08 x 412.02 um | 568.32 x 378.00 um |
| die at 56% utilisation | 2,440.32 x 1,629.18 um, 3,975,721 um2 | 2,321.28 x 1,549.80 um, 3,597,520 um2 (-9.5%), 55.7% |
| cells (sign-off's count of the synthesised netlist) | 44,083 at the block, 6,929 a tile | 37,296 at the block (29,507 logic cells), 4,851 a tile |
| registers (synthesis) | 5,734 at the block, 527 a tile | 5,376 at the block, 459 a tile |
| standard-cell area by sign-off | 824,371 um2 at the block, 108,400 um2 a tile | 755,199 um2 at the block, 90,549 um2 a tile |
| power by sign-off | 90.634 mW at the block, 3.356 mW a tile, averaged over the whole run of case `peak` | 116.013 mW at the block, 6.861 mW a tile, at peak load (one decode of case `peak`) |
| setup, slow corner | +0.044 ns block, +0.331 ns tile | -2.555 ns block, +0.084 ns tile |
| hold, fast corner | +0.030 ns block, +0.012 ns tile | +0.035 ns block, +0.020 ns tile |
| IR, block by sign-off; sum of block and tile (own check) | 0.877%; 0.907% (whole-run average) | 0.878%; 0.936% at peak load (tile 0.058%) |
| wire length, block | 3.749 m | 3.688 m |
| `make signoff`, clean folder, to the block's verdict | 3 h 34 min (R14, with ECO 1) | 3 h 20 min (R27) |
| `decode_cycles`, peak workload (bench) | 10,758 | 11,699 |
| longest known decode (case `budget`, `make budget`) | not measured | 11,899 at 137 MHz; 11,965 at a clock ratio of 5.85 (commit 3d4e72e) |
| minimum `clk` / `s_axis_aclk` ratio (integration notes) | 5.25 | 5.85 (99.5 MHz at 17.0 MHz), an interface change |

![tdec_lane routed and filled, run R27: the bank SRAM at the top, the pins on the bottom edge](runs/img/tdec_lane_final_r27.png)

![tdec_top of revision B routed and filled, run R27 (tiles as abstracts): tiles in two rows, the sample buffer's two macro pairs at the west, the codebook at the band's top east; grid straps drawn](runs/img/tdec_top_final_r27.png)

![tdec_top of revision B routed and filled, run R29 (make signoff at ec83a94 to its end; the RTL of 6cdce5c with the "30k" synthesis; tiles as abstracts; SIGNOFF OPEN)](runs/img/tdec_top_final_r29.png)

What revision B has reached:

- Area by unit and kind, trial AB1 (`runs/records/ab1.rst`, floorplan
  notes, Sizes). Registers hold 41% of the block, the tile's rotation half
  the tile, the matched filter's delay line 139,000 um2.
- Recoveries in two rounds, each measured by a trial synthesis of its unit,
  and the tile mapped for area and then sized for the clock (trial AB2,
  `runs/records/ab2.rst`). The plan (`doc/revision_b.rst`) lists each with
  its saving, cycles and slack.
- Fresh reviews (design review, sections "Revision B review", "Review
  RB4", "Review RB5" and "Review RB6"): RB-1 to RB-8, RB2-1 to RB2-4, RB3-1
  to RB3-11, RB4-1 to RB4-9, RB5-1 to RB5-4 and RB6-1 to RB6-9. Each
  finding has a test or run.
- The flush mend (RB4-2): `make mbist-race`, group `flush`, 227 cases at
  each of two clocks, fails 11 and 7 cases on the RTL before it and none
  after. The alias step (RB5): cases `alias_10`, `alias_9` and
  `alias_9_weak` (`make alias`, the locked bench built at 10 and 9 lanes)
  fail on the RTL without it (`alias_10` and `alias_9_weak`) and pass with
  it; `alias_9` passes on both. The alias step at every spacing (RB6):
  cases `alias_10_505`, `alias_10_509`, `alias_10_520`, `alias_8_600` and
  `alias_8_605` fail on the RTL before it (8d0324f) and pass with it;
  `alias_overlap_moved` (26 windows in which the rule before the guard
  moved an overlapped tag) fails before and passes after; the 320 windows
  of `alias_overlap_a` to `_d` pass on both (`tests/cases/README.rst`).
  The twin order: case `twin` (`make twin`) fails before (11 of 12 windows
  wrong in the model) and passes after. The longest known decode is
  unchanged: 11,899 cycles at 137 MHz, 11,965 at the ratio 5.85.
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
| Static IR within 1.6% (tile 0.4%, block 1.2%) at peak-load power | tile 0.030%; block 0.877% (VDD) at 90.637 mW with each tile's 3.356 mW at its supply pins; sum 0.907% (own check); all averaged over the whole run of case `peak`, not at peak load | not shown at peak load for release 1.4; revision B at peak load: sum 0.936% (run R27) |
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

`signoff/pending` holds five rows: the block's `slack`, `gatesim` and
`electrical`, and the project's own rows for flat timing (all run R29) and
revision B's die aim.

- Layout of main's RTL: none has finished (State). Run R32 lays it out up
  to the block's second ECO round. Its path to sign-off: the block's ECO
  rounds 2 to 4 past GRT-0183, fill and GDS, sign-off at both levels, the
  scan and memory-test simulations on the final netlists, `signoff run
  --release` at both levels and `make handoff`, from a clean clone and an
  empty build folder.
- Block setup, main's RTL, by the flow's extraction in run R32: -0.308 ns
  after ECO round 1 on the tracker's CORDIC (`u_track.step[1]` into
  `u_track.u_cordic.y[21]`; R30's round-1 database: -0.308 ns by sign-off,
  2 of 14,368 endpoints). After the tree the path reads -0.356 ns: launch
  and capture clocks arrive within 11 ps, `step[1]` (an sg13g2_sdfrbpq_2)
  drives 0.148 pF, the alias select's nand2 0.128 pF, and a ripple of 14
  nand2/nor2 pairs (3.2 ns), the CORDIC's negation of the selected vector
  in its start cycle, ends at `y[21]`. After round 2 with the rule of
  623693d (trial T32e) the worst path is `net12974`'s (-0.991 ns, above).
  No matched-filter endpoint is among the worst: the line's tap register
  took the segment trees from -0.086 ns to +3.345 ns at the tree stage
  (runs R29 and R30).
- Block setup, last finished layout: -2.270 ns in runs R28 and R29 at a
  matched-filter segment path (`u_mf.u_line.gen_column[7].entry_q[12][2]`
  into `u_mf.g_segment[0].u_segment.sum_row_q[3]`, 14 of 13,092
  endpoints), which main's tap register answers.
- Block gate-level simulation, last finished layout (runs R27, R28 and
  R29): the final netlist fails 10 of 12 tests from random start seed 2.
  Cause: from that start the core reset is low from time 0, so the tiles
  see no falling edge, and the phasor registers behind their closed clock
  gates keep their random start values. Main's tile opens its gates in
  reset (8036d0e): `make random-start` passes 60 of 60 starts on main's RTL
  and fails 4 of 60 at ec83a94, and R28's final netlist with the mended
  tile passes all 48 runs. No finished layout has the mended tile.
- Flat timing (step 13 of `make signoff`): -2.270 ns in R29 on the same
  matched-filter path, at the slow corner in functional mode; every other
  corner and mode passes, and no pin misses in flat timing that the tile's
  view passes. Both levels' hold delays on `bist_data` are real repairs (the
  tile's against its 0 ns minimum input delay, the block's for its own SRAMs
  on the shared trunk).
- Block slew (`electrical`, runs R28 and R29): 3 pins over at the slow
  corner, worst `wire6212/A` at 3.357 ns against 2.507 ns. Main's last ECO
  round buffers each net over its slew limit at its driver (cc82b89); in
  R32's round 2 (trial T32e) the flow's extraction finds no pin over a
  slew or capacitance limit.
- Spare-cell distance (step 5, own check): passes in runs R28 and R29 at
  145.9 um (178 groups).
- GRT-0183 in the block's ECO (OpenROAD issue 10273): the fault is the
  router's; the round's answer is above (State). Its weakness: a net that
  no guide reaches after the stop takes a full route's guides, and the
  capacity-aware full route can detour it far (R32's `net12974`: 2,887 um
  for 547 um), while the shortest tree, which the route with infinite
  capacity gives, may cross a macro, where the detailed route stalls (R32
  under fe1b939: 260 violations after 13 iterations). The incremental route
  without capacity margins stops on the same net (trial T32c). Touching a
  net's pin in a fresh process marks it for no incremental route: on the
  round's written database, all 82 unguided nets stayed without guides.
- The last round's antenna diodes (30 at gate pins over 0.9 of the kit's
  ratio in trial T32f): the round removes each such net's wires and routes
  it again, and the incremental route can take it far around; in T32f two
  such nets grew from 548 and 583 um of wire to 2,129 and 2,145 um and
  ended over their slew and capacitance limits (each diode stands at its
  gate pin; the nets' loads lie on the band's south row, y = 410 to 414 um,
  beside the tile row, as do the pins of `net12974` and of run R28's
  `net10671`: the ECO's global-route troubles meet on that row); the same
  round with no such diodes (trial T32g) leaves no pin over a limit and
  one setup endpoint, the CORDIC's, at -0.255 ns, but its antennas have
  not been read by the kit's strict deck and eight setup
  endpoints behind `net7758` missed by up to 1.229 ns.
- The tracker's CORDIC path (`u_track.step[1]` into
  `u_track.u_cordic.y[21]`): -0.254 ns by sign-off after T32f's four
  rounds. Its logic (the alias select's loads and the start-cycle negation
  ripple) is the limit; the rounds' sizing does not close it.
- A pin that the incremental route misses by a few gcells gets a guide patch
  (66fee89; R30's round 1: `fanout6683/A` after its resize to
  sg13g2_buf_16); a pin farther than 4 gcells stops the round (FLW-0127,
  seen to stop it with a limit of 0).
- The Makefile counts every script of `flow/scripts` that `LATE_SCRIPTS`
  does not name as an input of both levels' placement; a new script that
  only a late stage reads belongs in that list (bb33480).
- Release 2.0 has no block release run and no hand-off views. `make
  signoff`, `signoff run --release` at both levels and `make handoff`
  follow once the block signs off.
- Die aim: 3,739,765 um2 (2,366.88 x 1,580.04 um at 55.49% by the
  floorplan's rule, main's RTL) against 3,379,000 um2, 15% under release
  1.4's die: 360,765 um2 (10.7%) over after three attempts (round one of RTL
  recoveries, the tile mapped for area, round two). The tree register added
  17,335 um2 of die, the mends' pending registers, the settle counter, the
  tile plan's 1.28 and the outline at 56% another 34,067 um2, the tap
  selects in eight groups 17,463 um2, the alias step at every lane count
  87,228 um2 (two outline steps), the half sums and the 8-sample step
  71,154 um2 (one outline step), and the line's tap register 71,092 um2
  (one outline step). What limits it: the 13 SRAMs (861,811 um2,
  45% of the core at 56%), registers (about 5,700 at the block and 459 a
  tile, 64 um2 each after scan), the tile's rotation at its bit count, and
  the delay line's 1,176 registers that the 62-sample window fixes.
- Release 1.4's power and IR (90.634 mW, IR sum 0.907%) average the whole
  run of case `peak`, of which 40% decodes; its peak-load figures are not
  measured. Revision B's are at peak load (run R27, Revision B).
- The alias step (design review RB5, RB6, RB7): after a move the amplitude
  keeps the old lane's magnitudes, so the cancellation is about 27 dB
  against 35 dB in the tag's own lane at `DPHI` = 512 and 10 dB at 8 lanes
  and `DPHI` = 547 (RB6-2); `K` holds for `DPHI` = 512 only (RB6-3); the step
  is specified while `LANES DPHI` is at most 6,500 (RB6-4, RB7-2); a tag
  past the span's edge is still reported in a lane fs/16 away (RB6-8,
  RB7-6); a noise peak at threshold 0 moves more often (26 of 2,000 at noise
  3 rms, RB7-7). Sign-off's bench and mutants run at 8 lanes and reset
  settings, where no tag moves; `make alias` and `make alias-image` are its
  tests, and `tests/test_alias_image.py` runs 8,000 model windows.
- The twin order: with a wrong preferred half turn (low SNR) the scorer
  takes a codeword's twin wherever it lies (RB6-9): at -12 dB, 71 right and
  15 twins of 100, against 83 and 3 with the old order when the twin lies
  above.
- The cases `straddle_settings`, `straddle_phasor` and `idle_phasor` run in
  `make straddle` (CI), not in sign-off's bench, whose list of runs is the
  locked one; sign-off's mutants of the commit path are judged by the
  locked bench alone. Survivor 104 of R27's draw (lane 0's pending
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
  shift. Scan simulation and memory test pass on R27's final netlists.
- Half-turn choice at -12 dB SNR: 94% against a 95% goal (design review SR-3,
  `tests/test_half_turn.py`, a listed expected failure).
- Sign-off mutants (run C42's draw, main's RTL): tile survivor 92
  (`peak_found_q` never reset; a pass start clears it); block survivors 2
  (a bit of a half-sum tree, `u_mf.g_half[1]`: the locked bench runs at 8
  lanes and reset settings, where no tag moves, so the half sums reach no
  output; the matched filter's unit bench checks them at 10,300
  broadcasts), 25 (`trst_n` in the status synchronisers' reset), 92, 93 and
  100 (the tracker's amplitude condition and the CORDIC's controls) and 98
  (the move's residual bound); both levels pass their bars.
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
  codewords with their twins in the codebook (`make twin`), the alias cases
  (`make alias`, `make alias-image`), test `clean` from 60 random power-up
  states (`make random-start`), the
  matched filter against the one before its register (`make mf-delay`), the
  power window (`make power-window`), the four-state check, the tile and the
  block through placement, `signoff run --early`, the floorplan and scan
  checks and the netlist simulations. It ends with a line `N passed, N
  failed` (35 steps).
- `make signoff FLOW_CORES=12 CORES=12` rebuilds both levels from a clean
  checkout to a filled GDS and runs `scripts/signoff_all.sh`: `signoff run`
  for the tile and the block, the project's checks, flat timing, the
  netlist simulations, and the reset bench and four-state check on the
  final netlists (18 steps). It runs outside CI; on main it builds revision
  B (run R29 at ec83a94: 3 h 54 min to its end, exit 2 while a step fails;
  release 1.4's run R14: 3 h 34 min). A stage is redone when the content of
  its inputs changes.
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
