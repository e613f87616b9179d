Run R5: clean build of commit d6bd28f, stopped in the block's detailed route
============================================================================

Run R5 started ``make signoff FLOW_CORES=12`` in a clean clone of commit
d6bd28f (``/work/r5``) with an empty build folder (``/var/cache/tdec/r5``), at
2026-12-24 21:23 UTC. It was stopped at 22:37, 44 minutes into the block's
detailed route, because the block's repair at global route had ended at
-0.868 ns in the peak unit: the cause was found in the floorplan (below), and
trial P1 carried the fix from placement on the same tile.

What d6bd28f changed against run R4, each at its cause
-------------------------------------------------------

- **West strip's VSS straps.** R4's VSS drop of 2.82% lay at x < 110 um, in
  the strip west of the sample buffer, with VDD at 0.5% there. In R4's grid
  database the strip had all four planned VDD straps and one VSS strap, cut to
  three 5 um pieces; the VSS straps at x 53.35, 78.35 and 103.35 um were
  missing. pdngen, run again on R4's tapcell database (trial GRID1), drew all
  four VSS straps when alone, none whole beside the VDD straps 2.5 um away,
  and none without the rail-to-TopMetal1 connection: it drops a strap that no
  via joins, and the VSS via stacks clashed with the VDD stacks. At widths of
  8 and 6 um (gaps 4.5 and 6.5 um) it drew all of them. The floorplan's least
  strap gap is now 4.5 um: six straps at 16.67 um over the 100 um strip.
  ``check_floorplan.py`` gained the item ``supply straps`` (each planned
  TopMetal1 strap drawn at its place and width over the full height): FAIL on
  R4's placed database, the four VSS straps named; PASS on R5's grid
  (trial GRID1's database with the new plan).
- **Ties before their macro pins.** On R4's placed database, 118 of the 404
  tie cells whose loads are one macro's pins lay more than 60 um from the pin,
  many on the SRAM's far side (R3c's Metal5 short VSS to ``net4180``).
  ``tie_place.tcl`` (after global placement, block only) puts each such tie
  just outside the halo in front of its pins. On R4's global placement,
  followed by detailed placement (trial TIE1): 0 of 404 farther than 60 um,
  no placement failure. In R5: 404 ties placed, the farthest move 337.4 um.
- **Peak unit's lane select.** R4's sign-off: setup -0.682 ns from
  ``u_peak.index[0]`` into ``candidate_value[13]``, 3.6 ns of index decode and
  buffering before the lane multiplexer. ``rtl/tdec_peak.sv`` registers a
  one-hot ``visit`` beside the index (``visit[h]`` is 1 exactly when the index
  is h while scanning). Bench, coverage and mutants pass on it (``signoff
  run`` with ``--only lock,design,bench,coverage,mutants``, the same three
  survivors in the tracker as before); equivalence runs at sign-off.
- **test_mode repaired.** Both modes hold ``test_mode`` by case analysis and
  ``repair_design`` leaves a constant net alone: in R4 the TAP register's
  output crossed the die unbuffered (4.89 ns slew against 2.51 ns, 476 fF
  behind it). ``post_cts_top.tcl`` and ``eco.tcl`` run ``repair_design`` with
  the case analysis lifted. On R4's placed database with the implementation
  constraints (trial TM1) it inserted 1,011 buffers on 7 nets, scan enable's
  among them, with 0 nets left in its own count. In R5's tree stage, with
  scan enable held: 10 buffers on 12 nets.
- **tck root.** ``clock_root_split.tcl`` splits a tree buffer over fanout 8
  into balanced groups. On R4's tree database (trial CS1) and in R5:
  ``clkbuf_0_tck_regs`` (16 tree buffers) split into 2 groups of 8.

Tile
----

The tile was built as in R4 (its inputs did not change): tree stage setup
+0.106 ns, hold +0.052 ns; ECO before -0.079 ns, after +0.358 ns by the
flow's extraction, hold +0.049 ns. Its sign-off did not run in R5 (the make
was stopped before ``signoff_all.sh``); trial P1 reuses this tile.

Block
-----

- Synthesis: 44,096 cells, 1,087,252 um2 with the tiles (R4: 44,301).
  Floorplan: utilisation 55.8% by the specification's rule.
- Placed, before repair: setup -5.307 ns (R4: -5.412 ns).
- Tree stage (7 min 16 s): the repair after the tree ended at +0.004 ns.
- Global route (8 min 22 s): no overflow at the end (congestion reports at
  iterations 5 and 10 only); 1,944 diodes at the tiles' pins. The repair at
  global route, with its 0.3 ns margin, began at -3.332 ns and ended at
  -0.868 ns, 11 endpoints, all ``u_peak.candidate_value`` and
  ``candidate_bin``.
- Cause, read on the databases of each stage: the gates of lane 0's term of
  the lane multiplexer (``_71310_`` to ``_71313_``) were placed by global
  placement in the single free row above the codebook (y 1,190 to 1,198 um),
  beside the north tiles' pins, at x 1,664 to 1,722 um. Legalisation after the
  tree and after the diodes shifted them along that row to x 1,921 and then
  2,210 um. The row is one, not two, because the hard blockage's top lies off
  the row grid (review FR3-5), and it holds the diodes of 350 shadowed tile
  inputs.
- Detailed route: stopped at 22:37 after 44 min, at its first optimisation
  iteration with 0 violations at the end of the guides' iterations.

Fix (commit ee63c11): the blockage ends on a row edge, and a soft blockage
over the two diode rows keeps global placement's logic out. Trial P1 runs
the block from placement on that commit with R5's tile.
