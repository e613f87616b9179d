Run R10: the block from its tree on, without chained rebuffer cells
===================================================================

Run R10 built the block from its clock tree on with commits d6e1a07 and
84b149c, on run R9's synthesis, tile and block placement:

- d6e1a07: the chained rebuffer cells that the second repair after the tree
  leaves come out (``post_cts_top.tcl``), the repair that follows and the
  repair at global route do not buffer (``SETUP_MOVE_SEQUENCE`` without
  ``buffer``, given to the flow's routing stages by the Makefile);
- 84b149c (pulled into the clone at 15:54, before the block's ECO read
  ``eco.tcl``): a cell's output over its capacitance limit after the ECO's
  repair gets an ``sg13g2_buf_4`` midway to its loads.

How it ran. The content stamps hold each input's path, and R9's folder
serves R9's record, so R10 ran in a clone of d6e1a07 (``/work/r9b``) with a
copy of R9's build folder (``/var/cache/tdec/r9b``), mounted over R9's path
``/work/r9`` in a private mount namespace (``unshare -m``), with ``make
signoff FLOW_CORES=12 CORES=12``, from 15:23 UTC. Every stage whose inputs
had not changed was kept: synthesis, both floorplans (the same bytes), the
whole tile and the block's placement. The block's tree, routing, ECO, GDS
and fill ran again. R9's sign-off ran beside it until 16:08.

At 17:36, when ``make`` reached the sign-off step, it was stopped, and
``signoff run signoff/tdec_top.toml --only parasitics,slack,electrical,clocks
-D stage=final`` ran on the final block: setup +0.18161 ns, hold
+0.032684 ns, electrical and clocks clean, each failing only on its pending
row. Commit 1d9ef43 emptied the pending list. A second ``make signoff`` at
17:38 began the tile's ECO again, since its stamp reads ``eco.tcl`` and
84b149c had changed it after the tile's stamp was read; it was stopped after
37 s, and the tile's ECO folder, log and parasitics were copied back from
R9's folder (the tile's ``final.odb`` and view GDS compare equal to R9's).
The sign-off step then ran as the Makefile's recipe does,
``CORES=12 scripts/signoff_all.sh``, from 17:39. So the tile in R10 is R9's
tile, built with 36b9c62's ``eco.tcl``; the later step for cells' outputs
over their capacitance limit finds nothing to do in the tile only if its
ECO's own view has no such pin, which was not run.

Block
-----

Tree stage 6 min 49 s (R9's sign-off beside it). The first repair after
the tree ended at -0.609 ns with 466 buffers, 245 of them chained rebuffer
cells, which were removed; the second reached +0.001 ns and left 40 chained
cells, which were removed; the third, without buffering, ended at
-0.123 ns by the placement estimate (``u_cancel.word[0]``), 0 chained cells
left. Global route 8 min 33 s, no overflow, without ``-allow_congestion``;
its repair, without buffering, ended at -0.006 ns (flow; R9 -0.076 ns).
Detailed route 39 min 56 s to 0 violations; 0 antenna faults. Routed at
16:19.

ECO rounds (``build/tdec_top/eco1.log`` to ``eco5.log``), 12 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (sign-off's extraction)
     - Repair
     - Own view after repair
     - After (flow's extraction)
     - Round time
   * - 1
     - -0.358 ns; 3 capacitance faults
     - 6 trunk registers, 2 wire buffers, 2 SRAM outputs buffered; 181 new or
       resized cells, 581 nets
     - +0.167 ns
     - +0.257 ns; 0 capacitance faults
     - 2,287 s (antenna repair 1,402 s)
   * - 2
     - +0.108 ns; hold -0.023 ns
     - 2 SRAM inputs over their slew buffered; 84 new or resized cells, 207 nets
     - +0.182 ns
     - +0.311 ns
     - 604 s
   * - 3
     - +0.124 ns
     - pin swaps only, 34 nets
     - +0.233 ns
     - +0.311 ns
     - 296 s
   * - 4
     - +0.175 ns
     - pin swaps only, 24 nets
     - +0.226 ns
     - +0.311 ns
     - 306 s
   * - 5 (hold, shift)
     - hold +0.023 ns in shift
     - 3 hold buffers, 6 nets
     - hold +0.031 ns
     - hold +0.023 ns
     - 228 s

Sign-off
--------

``scripts/signoff_all.sh`` from 17:39 to 18:08 UTC (29 min 30 s),
``runs/excerpts/r10_signoff.txt``: 13 of 13 steps passed.

- **SIGNOFF PASS tdec_lane**, 29 passed (R9's tile): setup +0.22112 ns,
  hold +0.033777 ns.
- **SIGNOFF PASS tdec_top**, 30 passed; not applicable: frozen, rebuilt,
  faults, record. Setup +0.181615 ns at the slow corner (shift +1.963 ns);
  hold +0.032684 ns (shift, fast corner), +0.035189 ns in functional mode
  at the fast corner, +0.072322 ns at the slow; 0 router and 0 DRC
  violations; clock slew 64.9 ps; power 90.279 mW; IR 0.777% (9.322 mV);
  20 exceptions over 481 endpoints; mutants 100% and 85.0%; lines 98.8%,
  branches 97.8%.
- The project's checks: decap 4.94% with the tiles, hold buffers 1.76%,
  spare distance 128.9 um, floorplan of the tile (63.4% against 65%) and of
  the block (13 of 13, the SRAM pin edges against the router's stored
  gcell grid included), four-state check, scan simulation, tdo cone, memory
  test on the final netlists, IR sum 0.811% (0.777% + 0.035%, limit 1.6%).
- Flat timing passes in both modes at both corners: functional slow setup
  +0.077 ns, hold +0.074 ns; functional fast +2.425 and +0.036 ns; shift
  slow +1.963 and +0.074 ns; shift fast +2.468 and +0.033 ns; no pin misses
  flat that the tile's views pass.

What R10 does not show: a ``make signoff`` from an empty folder at one
commit. Its tile and the block's placement are R9's; the tile's ECO stamp at
the head reads the later ``eco.tcl``, so ``make`` would run the tile's ECO
again.

Release check
-------------

``signoff run signoff/NAME.toml --release -j 12`` in R10's clone at commit
56d10b7, on R10's databases (run REL11, 18:09 to 18:26 UTC,
``runs/excerpts/rel11_release.txt``): **SIGNOFF PASS tdec_lane**, 30
passed (not applicable: frozen, rebuilt, levels, faults); **SIGNOFF PASS
tdec_top**, 31 passed (not applicable: frozen, rebuilt, faults). Release
1.1 is commit 56d10b7 with these databases.
