Run R13: release 1.3 from a clean checkout
==========================================

Run R13 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 26b028e (``/work/r13``) with an empty build folder
(``/var/cache/tdec/r13``), from 2026-12-26 07:37:31 UTC to 11:26:34 UTC
(3 h 49 min). Nothing was pulled into the clone while it ran, and no stage
was restarted. A first start at 1ac9d02 was stopped after 9 min, in the
tile's routing, when trial L1 showed that its last ECO round's antenna step
did nothing (``runs/records/l1.rst``); R13 then started again from an empty
folder. Trial L2, CI-like run C27 and two streams of ECO 1 trials (up to 3
threads each) shared the machine with R13's first 2 h 30 min; the block's
routing took 64 min (R12: 55 min).

What changed since run R12
--------------------------

- The block ECO's last round (the shift-mode hold round) also mends what
  the rounds before leave near a limit (``flow/scripts/eco.tcl``,
  ``TDEC_ECO_LAST``; trials L1 and L2): a buffer near clock registers that
  all lie beyond the tree's reach, a buffer at each SRAM output over 90% of
  its 0.064 pF limit at the slow corner by sign-off's extraction, and a
  diode at each gate pin within 10% of the kit's antenna ratio by the
  router's own count.

Repeat of R12
-------------

Every database up to the block's fourth ECO round is byte for byte R12's:
the tile's ``final.odb`` and abstract, the block's ``placed.odb``,
``routed.odb``, ``named.odb`` and ``eco4.odb`` (``cmp``). Sign-off's
extraction before the first round differs only in its header's date. The
last round's ``5_route.odb`` is byte for byte trial L2's. R12's stage
figures (``runs/records/r12.rst``, Stage times) therefore hold for R13 up
to round 4: tile after the tree setup +0.031 ns, hold +0.050 ns (flow);
block at global route WNS -0.05 ns, TNS -0.13 ns after its repair (flow).

The last round
--------------

- Clock: ``clkfix_0`` and ``clkfix_1``, ``sg13g2_buf_16``, each near 6
  ``u_ingest`` registers at the west edge (``clknet_5_10_0_sample_clk`` and
  ``clknet_5_0_0_sample_clk``).
- 10 of 320 SRAM outputs over 0.0576 pF buffered (57.92 to 64.13 fF).
- 6 hold buffers (shift mode, the new clock buffers' registers).
- 25 diodes at gate pins from 180.17 to 198.61 of 200.
- Round 5 took from 10:13 to 10:31 (sign-off's extraction of round 4
  included); the round's own view after it: setup +1.926 ns, hold
  +0.031 ns (flow's extraction).

Result
------

``scripts/signoff_all.sh`` (``runs/excerpts/r13_signoff.txt``): **16 of 16
steps passed**. ``--record`` wrote R13's figures to ``runs/signoff.csv``.

- **SIGNOFF PASS tdec_lane**, 29 passed: setup +0.331 ns, hold +0.012 ns,
  3.356 mW. drc 194 s, lvs 48 s.
- **SIGNOFF PASS tdec_top**, 30 passed: setup +0.044 ns (functional, slow
  corner), hold +0.030 ns (shift, fast corner), 90.634 mW with each tile at
  its own run's 3.356 mW; worst clock slew at the typical corner 71.8 ps;
  worst SRAM output load 57.53 fF at the slow corner. drc 2,206 s, lvs
  1,019 s.
- IR: block VDD 0.877% (10.5 mV at ``delaybuf_57_clk``), VSS 0.716%; tile
  VDD 0.030%, VSS 0.029%; sum 0.907% (VDD) and 0.744% (VSS) against 1.6%.
  At the tiles' pins the worst is tile 6: VDD 7.304 mV (0.609%), VSS 6.463 mV
  (0.539%).
- Flat timing, both modes at both corners: functional slow setup +0.044 ns,
  hold +0.149 ns; functional fast +2.455 and +0.012 ns; shift slow +1.968
  and +0.155 ns; shift fast +2.457 and +0.031 ns; no pin misses flat that
  the tile's views pass.
- Strict antenna deck on the block's filled GDS: 0 gate shapes over 200,
  copies counted. The tile's 207 inputs against a 2,000 um wire each: 0
  shapes.
- Decap 4.91% with the tiles; hold buffers 1.72%; spare distance 129.5 um
  (190 groups); floorplan checks of the tile (10 of 10) and the block (13 of
  13); four-state check; scan simulation (9,849 flops in the chain, 0
  mismatches); tdo cone; memory test on the final netlists (6 of 6): pass.

Stage times (file times in the build folder)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
   * - synthesis, both levels
     - 07:39:33
   * - tile: placement and tree
     - 07:48:05
   * - tile: routing
     - 07:55:23
   * - tile: ECO, fill, GDS, views
     - 08:01:37
   * - block: placement
     - 08:13:51
   * - block: tree, global and detailed route
     - 09:18:10
   * - block: ECO, five rounds
     - 10:31:53
   * - block: fill and GDS
     - 10:37:03
   * - ``signoff_all.sh`` (16 steps)
     - 11:26:34

Release
-------

``signoff run --release`` at both levels on R13's databases is run REL13
(``runs/excerpts/rel13_release.txt``), in R13's clone at 26b028e, 11:28 to
12:03 UTC: SIGNOFF PASS at ``tdec_lane`` (30 passed) and ``tdec_top`` (31
passed). The hand-off views are run H6 (``make handoff``, 5 min 9 s), whose
abstracts carried no antenna areas, and run H7 (5 min 15 s), with the
hand-off scripts of 129b95e, whose abstracts carry them
(``doc/integration.rst``, Views).

A start of H7 by ``make handoff`` from a second clone (``/work/h7``) with
R13's build folder was stopped after about 10 s: the stages' stamps hash
their input files' paths, which hold the checkout's folder, so make saw
every stage's inputs as changed and began the tile's placement again. It
rewrote three stamps and the floorplan files (same content) and emptied the
tile's flow results folder; no database, GDS, view or report of R13 was
touched (file times). The three stamps were written again from R13's own
clone, with the hashes that its clone gives (the method gives the untouched
``route.stamp`` exactly), and their file times set back before their
targets. H7 then ran ``scripts/handoff.sh`` in R13's clone without make.
