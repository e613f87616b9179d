# Chugach-TDEC

Chugach-TDEC is a binary phase-coded tag decoder with Doppler search, for IHP
SG13G2 at 137 MHz. Complex 8-bit samples arrive on a 16-bit AXI4-Stream in
windows of 2,048. For each window the block finds the strongest tag over 128
delay bins and `LANES` = 8 Doppler lanes, tracks its carrier over 16 pulses,
matches the pulse polarities against 1,024 codewords, subtracts the tag from the
stored samples and searches again for a weaker one. Reports leave on a 64-bit
AXI4-Stream. The block has two levels: `tdec_top` and the lane tile `tdec_lane`,
hardened once and placed eight times; it holds 13 SRAM macros.

![tdec_top routed, run R2, before its ECO](runs/img/tdec_top_routed_r2.png)

**Status: not signed off.** Run R2 rebuilt both levels with the closure
work. The tile gives SIGNOFF OPEN: 27 checks pass and setup slack is open at
-0.0137 ns (one endpoint). The block was routed to zero detailed-routing
violations and zero antenna faults with no iteration cap, but its ECO did not
converge in this session, so it has no R2 sign-off; its last sign-off is run
R1's SIGNOFF FAIL. Trial CB1 (`runs/records/cb1.rst`) found why R2's routed
block reads -7.060 ns against -0.945 ns after its tree: nets detour round the
codebook and the sample buffer's SRAMs, which the placement estimate does not
see, and the block repairs nothing at global route. With the codebook at the
band's top (`make CODEBOOK=top`, not the default) the global route reads
-3.46 ns, and -0.314 ns after repair at global route, but overflows 136
gcells at the sample buffer column's ends; CB1 was not routed further. Every
open item is in `signoff/pending` and under Open items. RTL freeze is declared
at commit d09ce0a.

## Targets against results

Figures are from run R2 (commit 65b2c3f with later fixes, `runs/records/r2.rst`)
where it reached the item, else from run R1 (commit d09ce0a,
`runs/records/r1.rst`), as marked. "Estimate" marks a flow figure that
sign-off has not confirmed.

| Target (statement of work) | Result | State |
|---|---|---|
| 137 MHz core, setup at slow corner with 5% OCV, 0.22 ns | tile: -0.0137 ns, 1 of 3,175 endpoints (R2, sign-off); block: -7.060 ns on R2's routed database before its ECO (sign-off's extraction), -3.598 ns at R1's sign-off | open |
| Hold at slow and fast corners, 50 ps | tile: +0.031 ns fast, +0.168 ns slow (R2); block: -0.479 ns before R2's ECO; shift-mode hold +0.092 ns at the tree in trial DFT-C6 (R1: -4.146 ns) | open |
| Placed timing within about 5% of the period (-0.37 ns) | tile after tree and repair +0.106 ns (R2); block -0.945 ns, TNS -4.0 ns (R2, fitted RC, estimate) | tile met, block open |
| Both passes within 12,000 cycles | `decode_cycles` 10,758 at most over 12 bench runs | met on RTL and on the tile's netlist (R2 gatesim) |
| Port budgets (24 ns, 3.3 ns, 22 ns) | in both SDCs; `sdc`, `constrained` and `exceptions` pass at both levels (R2 tile sign-off; block `--early` in C8) | met |
| 1.5:1 outline at 56% utilisation | die 2,440.32 x 1,629.18 um (1.498:1), 55.8% by the floorplan rule (R2) | met |
| Pins: stream and TAP west, report east; supplies north on TopMetal1 | floorplan check passes on the placed block (C8) | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check passes (C8) | met |
| Static IR drop within 1.6% at peak load (tile 0.4%, block 1.2%) | tile 0.030% (R2); block 0.705% on R1's grid, which the straps' fix changed; not measured on R2 | open for the block |
| Hold buffers under 10% of cell area | 1.69% with the tiles (R1, own check) | met at R1 |
| No antenna violations on the final GDS | tile passes (R2); block: 0 after R2's detailed route by the flow's check, no R2 GDS | open |
| Spare-cell groups within 150 um of every cell | farthest cell 130.7 um (R1); 97 groups at R2's block tree | met at R1 |
| Decap at least 4% of standard-cell area | tile 4.96% (trial E4); 4.96% with the tiles on R1's routed databases (trials D1, D2); not measured on R2's final databases | open |
| Fill, DRC and LVS clean | tile: DRC and LVS pass (R2); block: no R2 GDS; trials T1 and F4 on R1's layout: no shorts, every density rule passes | open |
| Scan and MBIST simulation on the final netlist | R1's final netlists pass (9,840 flops, 13 macros); placed netlists of C8 pass with the new chain (9,841 flops) | met at R1 |
| Reset tests of the statement of work | reset bench: 8 of 11 runs pass, 3 listed misses (`tests/unit/README.rst`) | open |
| About 31,000 cells | about 88,000 at both levels: 6,536 logic cells a tile and 34,984 at the block (R2) | planned size corrected |
| CI within 20 min | 11 min 9 s (C9) | met |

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

- Run R2 (record `runs/records/r2.rst`): both levels from an empty build
  folder with `make signoff FLOW_CORES=10` in a clean clone of commit 65b2c3f,
  the merge of the closure work. Three faults stopped the block on its way
  and were fixed by later commits, pulled into the clone before the stage
  that reads them: the func SDC's bounds on the scan link into the
  s_axis_aclk flops (e7a77fc, aab22f8; the block's ECO and sign-off read the
  new SDC, its placement and tree the old), the global route's overflow
  (c529a88, 3f9f7df, 3397b8e) and the recording of figures (429bea1). The
  block's tree was kept from the first attempt. The block was routed with no
  iteration cap to 0 violations, with antenna repair after it to 0 faults;
  its ECO's incremental route stood at 2,936 violations after 14 iterations
  and was stopped to land this work, so the block has no R2 GDS or sign-off.
- R2's tile: `signoff run` in full with `--record`: SIGNOFF OPEN, 27 checks
  pass, setup -0.0137 ns open (one endpoint in the bank's memory-test
  compare). Routing, DRC, LVS, antenna, equiv, rtl, gatesim, crossings,
  electrical, clocks, power (3.35 mW) and IR (0.030%) pass.
- Trials of the closure work, each on copies of R1's databases or a fresh
  placement (`runs/README.rst`, records in `runs/records/`): floorplan FP1
  and FP2, RC fit RC1 to RC3, ECO E1 to E4 and B1 to B2, test-mode timing
  DFT-A to DFT-C6, equivalence EQ1, power and fill T1, F4, F5, D1 and D2,
  reset and lane benches U2, hand-off views H1, and the floorplan review FRV
  (`doc/design_review.rst`, FR-1 to FR-11).
- CI-like runs of `bash .ci/run` on clean clones with an empty HOME and build
  folder: C6 (commit b8e58f4) 16 of 16 steps; C7 (commit 5d898e9) failed
  `signoff --early` at the block on an unused SDC bound (fixed in aab22f8);
  C8 (commit 3f9f7df) 19 of 19 steps in 15 min 20 s, at the lowest priority
  beside run R2's ten threads; C9 (commit 331680d, the code of this landing;
  later commits change documents, pending rows and pictures only) 19 of 19
  steps in 11 min 9 s.
- Run R1 (commit d09ce0a, `runs/records/r1.rst`), the first full run: tile
  SIGNOFF OPEN (setup -0.143 ns), block SIGNOFF FAIL with 12 failing items.
- Reference model: cancellation depth 34.6 dB on a clean tag, rotation loss of
  the 5-bit phasors 0.058 dB (limit 0.2 dB).

## Open items

Each is a row of `signoff/pending` where sign-off checks it.

Block (R1's sign-off, R2's figures where R2 reached them)
- Setup -7.060 ns and hold -0.479 ns on R2's routed database before its ECO
  (sign-off's extraction), against -0.945 ns estimated after the tree: the
  gap between the tree's estimate and the routed extraction is the first
  thing to find. 1,168 slew and 102 capacitance faults before the ECO.
- The ECO's incremental route converges slowly at the block (3,108 nets to
  route; 2,936 violations after 14 iterations).
- Not signed off on R2: the straps' short fix, the fill, the decap, the
  test-mode clock tree (trial DFT-C6: port skew 0.572 ns, shift hold
  +0.092 ns at the tree), crossings with `scan_en` held at 0.

Tile
- Setup -0.0137 ns at the slow corner (R2): the bank's memory-test compare,
  a macro read at 5.39 ns and an 8-bit NOR whose nand4_1 drives 59 fF; the
  ECO's sizing and buffering passes could not mend it. Trial T3
  (`runs/records/t3.rst`) added a wire-buffering step to the ECO and ran it
  on R2's routed tile. A buf_4 after the nand4_1 gave setup +0.1246 ns and
  SIGNOFF PASS (29 checks). The figures are not yet recorded (`--record`),
  and the tile's .lib views moved by up to 4.8 ps.

Floorplan and routing
- The block's global route ends with 7 to 28 gcells over by one horizontal
  track at the two ends of the sample buffer's column (R2); trial FP2 on R1's
  netlist ended with none. The overflow goes to the detailed router
  (`-allow_congestion`), and antenna repair at global route is skipped, since
  it stopped on that overflow; antenna repair after detailed routing runs.
- The floorplan review's findings FR-1 to FR-11 are open: `LANES` = 9 and 10
  no longer fit since the west strip grew to 120 um (FR-1), the outline
  follows synthesis rather than being pinned (FR-2), the 28 um straps' IR
  margin is not shown by sign-off (FR-3), one tracking-chain hop crosses the
  die (FR-4), and others (`doc/design_review.rst`).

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
  test mode at 0 on the tdo gate's pin (`_54727_/A1`); `equiv` then passed 6
  of 6 on trial CB1's placed block (trial EQ2, `runs/README.rst`), and the
  `tool:` row is gone. `make tdo-cone` proves the register otherwise equal
  and checks that the held pin is test_mode's on that gate. No full block
  sign-off has run with the hold.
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
  - The SCAN parts of the clean run have run on the tile's netlists only:
    trial GM1 (commit da6d06b, `signoff run --only gatesim` on copies of R1's
    tile netlists, from the same frozen RTL) passes 24 of 24. The block's
    gatesim has not run them: R1's block netlist has another cell at the held
    pin `_54727_/A1`, and this work built no block netlist.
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
| `doc/design_review.rst` | review findings, fixes and the tests that show them; the floorplan review (FR-1 to FR-11) |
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
netlists. It takes about three hours on 10 threads and runs outside CI.

`make handoff` then writes the views for chip integration into
`build/handoff/` (`doc/integration.rst`): the filled GDS, the LEF abstract,
Liberty at slow, typical and fast, the netlist with and without physical
cells, SPEF at slow and fast, and stand-alone SDCs of each mode, which it reads
in plain `sta` as a check. On run R1's databases it took 5 min 46 s on one
thread (run H1). The views are not committed.

`build/` is a link to a folder under `/var/cache`; it is not committed.
