# Chugach-TDEC

Chugach-TDEC is a binary phase-coded tag decoder with Doppler search, for IHP
SG13G2 at 137 MHz. Complex 8-bit samples arrive on a 16-bit AXI4-Stream in
windows of 2,048. For each window the block finds the strongest tag over 128
delay bins and `LANES` = 8 Doppler lanes, tracks its carrier over 16 pulses,
matches the pulse polarities against 1,024 codewords, subtracts the tag from the
stored samples and searches again for a weaker one. Reports leave on a 64-bit
AXI4-Stream. The block has two levels: `tdec_top` and the lane tile `tdec_lane`,
hardened once and placed eight times; it holds 13 SRAM macros.

![tdec_top routed and filled, run R8 (release 1.0; tiles as abstracts)](runs/img/tdec_top_final_r8.png)

## Release 1.0

**Release 1.0 is commit 269ead0, built by run R8. The tile is signed off;
the block is not.** Run R8 (`runs/records/r8.rst`) ran `make signoff` from a
clean clone with an empty build folder on 12 threads. `signoff run` gives
SIGNOFF PASS for `tdec_lane` (29 passed) and SIGNOFF FAIL for `tdec_top`
(27 passed; failed: clocks, on its pending row only, since the clock slew now passes; open: slack, electrical). `signoff run --release` was not run: the block does
not pass. The block's misses, each in `signoff/pending` with its cause:

- Setup -0.539 ns at the slow corner, 13 of 13,989 endpoints (2.158 ns in
  all), all from the matched filter's `u_mf.u_line.shift_word` through its
  buffer tree to the delay line's and segments' registers. The ECO's two
  rounds of sizing reached +0.244 and +0.149 ns in their own view; their
  changed nets, estimated from placement, came out 0.69 to 0.95 ns slower
  once routed and extracted (-0.705 and -0.539 ns at sign-off). A third round with the fitted RC reached only
  +0.043 ns before routing (trial E11); the head's three rounds from the
  routed block reached -0.048 ns (trial E12). Three attempts of different kinds
  missed this target (R7: -1.820 ns, chained buffers; R8: -0.539 ns, sizing
  in two rounds; E11: sizing with fitted RC, -0.108 ns on one endpoint by sign-off's slack check).
- Electrical: one SRAM input at 0.617 ns of slew against its 0.595 ns
  (`u_sbuf.gen_mem[2]`, `A_DIN[38]`) and one SRAM output driving 74.66 fF
  against its 64 fF (`u_sbuf.gen_mem[3]`, `A_DOUT[5]`, a register 145 um
  away). The ECO's `repair_design` leaves macro pins' own limits; trial E11
  buffered both pins (not in release 1.0).

Commit 2ad654d, after the release, puts trial E11's changes into the flow:
a third ECO round, estimates on the fitted RC, and macro-pin buffers. No
full `make signoff` has used them yet. Trial E12 ran that ECO's three
rounds on R8's routed block: sign-off setup -0.048 ns on one endpoint,
shift-mode hold -0.0005 ns at the sample port `s_axis_tdata[7]`,
electrical and clock slew clean (`runs/records/r8.rst`).

Every other check of the block passes in R8: lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, sdc, constrained, exceptions, clocks (its only fail the pending row), levels and goals. The block's
clock slew passes since the ECO buffers registers that the tree builder left
on a trunk (R7: 177 ps). The hand-off views were built from R8's databases
(run H3, `make handoff`, 3 min 48 s on 4 threads; `doc/integration.rst`).

## Targets against results

Figures are from run R8 (commit 269ead0; `runs/records/r8.rst`), by
sign-off unless marked "own check" (a project script) or "flow" (the flow's
own estimate).

| Target (statement of work) | Result (run R8) | State |
|---|---|---|
| 137 MHz core, setup at slow corner with 5% OCV, 0.22 ns | tile +0.1245 ns; block -0.539 ns, 13 of 13,989 endpoints, `u_mf.u_line.shift_word` to the delay line and segment taps | tile met, block open |
| Hold at slow and fast corners, with 50 ps of hold uncertainty | tile +0.0307 ns; block +0.000949 (shift, fast corner, `s_axis_tdata[7]`); func +0.046 ns, func and shift | met |
| Placed timing within about 5% of the period (-0.37 ns) | tile +0.106 ns after tree and repair (flow); block -0.022 ns after global route and its repair (flow) | met |
| Both passes within 12,000 cycles | `decode_cycles` 10,758 at most over the bench runs; gatesim 24 of 24 at both levels on R8's netlists | met |
| Port budgets (24 ns, 3.3 ns, 22 ns) | in both SDCs; `sdc`, `constrained` and `exceptions` pass at both levels; 20 exceptions over 485 endpoints at the block (R1: 11,759) | met |
| 1.5:1 outline at 56% utilisation | die 2,440.32 x 1,629.18 um (1.498:1), 55.8% by the floorplan rule (own check) | met |
| Pins: stream and TAP west, report east; supplies north on TopMetal1 | floorplan check passes on the final block (own check) | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check passes (own check) | met |
| Static IR drop within 1.6% at peak load (tile 0.4%, block 1.2%) | tile 0.029%; block VDD 0.766%, VSS 0.716% at 1.25 times 91.218 mW; sum 0.795% (own check) | met |
| Hold buffers under 10% of cell area | 1.55% with the tiles (own check) | met |
| No antenna violations on the final GDS | both levels pass `antenna` | met |
| Spare-cell groups within 150 um of every cell | farthest cell 129.5 um, 190 groups with the tiles' (own check) | met |
| Decap at least 4% of standard-cell area | 4.95% with the tiles (own check) | met |
| Fill, DRC and LVS clean | tile: DRC and LVS pass; block: DRC (862 rules with density and fill) and LVS pass, no short | met |
| Scan and MBIST simulation on the final netlist | scan simulation (69,069 bits, two seeds), tdo cone and memory test on all 13 macros pass on R8's final netlists; four-state check passes | met |
| Flat timing in both modes at both corners | shift slow and fast and func fast pass; func slow setup -0.539 ns, as the block | open |
| Reset tests of the statement of work | reset bench: 8 of 11 runs pass, 3 listed misses (`tests/unit/README.rst`) | open |
| About 31,000 cells | about 88,000 at both levels: 6,930 cells a tile and 44,096 at the block with its buffers and ties (synthesis) | planned size corrected |
| CI within 20 min | 15 min 19 s with the system's own PATH (C20, commit 2ad654d, the code at the head); 23 min 56 s on 4 pinned cores beside R8's ECO (C19, commit 269ead0, the code of release 1.0); 14 min 38 s (C18) | met |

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
  13 and 11 min; sign-off 11:55 to 12:34 with the own checks and flat timing; 2 h 53 min from the empty folder, with the restart.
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

Each is a row of `signoff/pending` where sign-off checks it.

Block (run R8's sign-off)
- Setup -0.539 ns (above). The path is control fan-out: one register,
  `u_mf.u_line.shift_word`, drives the shift enable of the matched filter's
  delay line through about eleven buffer stages, and two of them, which the
  ECO inserted, drive 0.43 and 0.45 pF once routed. Sizing alone no longer
  mends it. The ways left are at the cause: a registered copy of the shift
  enable for each delay-line segment (RTL, with this report as the reason),
  or a buffer tree for the net built before routing; neither was tried.
- The ECO's own view is optimistic for the nets it changes: round 1 read
  +0.244 ns, the flow's extraction of its result -0.266 ns, sign-off -0.705
  ns (sign-off scales capacitance by 1.12 at the slow corner; the ECO's
  "after" report does not). Trial E11 used the fitted, scaled RC for the
  ECO's estimates (`flow/scripts/set_rc.tcl`); release 1.0's `eco.tcl` uses
  the platform's, and commit 2ad654d the fitted ones.
- The ECO repairs hold under the functional constraints only. Shift mode's
  hold at the sample port `s_axis_tdata[7]` (budget 0 ns) is met by 0.9 ps
  in R8 and missed by 0.5 ps after trial E12's three rounds.
- Two SRAM pins over their own limits (above). Trial E11's macro-pin step
  buffers each; it is not in release 1.0 and is in commit 2ad654d.
- The project's floorplan check of the tile fails on the final tile: logic
  density 65.9% of its free area against 65%, a limit set for the database
  after the tree and repair, where R8 reads 65.7% (59.3% placed). The
  floorplan sizes the tile for 103,477 um2 of logic after the tree and
  repair; R8 placed 104,954 um2.

Tile: signed off (R8; R6, R7 the same figures).

Floorplan and routing
- The floorplan review's findings FR-1 to FR-11 are open: `LANES` = 9 and 10
  no longer fit since the west strip grew to 120 um (FR-1), the outline
  follows synthesis rather than being pinned (FR-2), one tracking-chain hop
  crosses the die (FR-4), and others (`doc/design_review.rst`). Review FR3
  of the floorplan with the codebook at the band's top found 13 faults; all
  are open but FR3-5, fixed in ee63c11. FR3-2 is the tile's density over 65%
  after tree and repair, which the tile's floorplan check also reports.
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
netlists. It runs outside CI. On 12 threads, run R7 took 1 h 41 min from an
empty folder to the end of sign-off: the block routed after 45 min, its ECO
took 18 min, its GDS 5 min, the sign-off of both levels 35 min. R8's two ECO
rounds took 14 and 11 min; each further round adds about 15 min.

`make handoff` then writes the views for chip integration into
`build/handoff/` (`doc/integration.rst`): the filled GDS, the LEF abstract,
Liberty at slow, typical and fast, the netlist with and without physical
cells, SPEF at slow and fast, and stand-alone SDCs of each mode, which it reads
in plain `sta` as a check. On run R8's databases, release 1.0, it took 3 min
48 s on four threads (run H3, the last build). The views are not committed.

`build/` is a link to a folder under `/var/cache`; it is not committed.
