Runs R20 and R21: revision B from a clean checkout
==================================================

Run R20 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 3fd07d4 (``/work/r20``) with an empty build folder
(``/var/cache/tdec/r20``), from 00:53:13 to 03:42:19 UTC on 2026-12-27
(2 h 49 min, exit status 2). It builds revision B with the matched filter's
tree register (commit effa5f0) on the outline that 56% gives that netlist
(2,276.16 x 1,519.56 um). At 00:58 UTC, during the tile's route, the clone
was moved to commit ef66779 by ``git pull --ff-only``; that commit changes
only ``signoff/tdec_top.toml`` (the name of the tdo select gate in the new
netlist, ``_32329_``), which no stage reads before sign-off.

A first start at effa5f0 stopped at the floorplan: at the outline of commit
6d19bbf the new netlist read 56.17%, outside the generator's 55% to 56%.
Commit 94743e1 pins the outline that 56% gives it.

Stage times (file times in the build folder)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
   * - synthesis, both levels
     - 00:53:14
   * - tile: placement and tree; routing; ECO, fill, GDS and views
     - 00:56:54; 01:00:46; 01:05:27
   * - block: placement
     - 01:16:32
   * - block: tree, global and detailed route
     - 02:09:55
   * - block: ECO, four functional rounds and the hold round
     - 03:01:34
   * - block: fill and GDS
     - 03:10:04
   * - ``signoff_all.sh``: the tile's sign-off; the block's
     - 03:15:35; 03:40:17

Block before the ECO
--------------------

Global route converged in 44 s with no overflow. After the route's repair the
flow read WNS -0.051 ns and TNS -0.1 ns at ``u_track.u_cordic.y[22]``
(trial FP12 on the RTL before the tree register: -0.671 ns and -11.0 ns at
``bc_sum``). Detailed routing ended with 0 violations. Sign-off's extraction
of the routed block read -2.068 ns, on ``scan_en`` into a tile's scan enable
through a chain of ``buf_1`` fanout buffers (a max-delay path), which the
first round's repair mended. The matched filter's worst path read -0.505 ns,
into segment 0's row registers (trial FP12 before the tree register: -1.479
ns into ``bc_sum``); the others were the canceller's read data (-0.889 ns)
and the peak unit's candidate (-0.650 ns). After round 2 all of them met.

.. list-table:: The ECO's rounds (setup by sign-off's extraction of each round's output, slow corner)
   :header-rows: 1

   * - Round
     - Setup, ns
     - Hold, ns
   * - routed (round 1's input)
     - -2.068
     - +0.033
   * - 1
     - -0.329
     - +0.040
   * - 2
     - +0.024
     - +0.037
   * - 3
     - -0.011
     - +0.034
   * - 4
     - -0.015
     - +0.036

Round 4 swapped pins on 24 cells and no more; its own view read +0.202 ns at
``u_track.fine_re[11]``, and sign-off read -0.015 ns there after routing. The
repair estimates each net that a move touches from placement, over
sign-off's extraction, so a pin swap shows a gain that routing does not keep.

Result of R20
-------------

``runs/excerpts/r20_signoff.txt``: 14 of 18 steps passed.

- **SIGNOFF PASS tdec_lane**, 29 passed: setup +0.044 ns, hold +0.046 ns,
  2.344 mW, die 556.80 x 370.44 um.
- **SIGNOFF FAIL tdec_top**, 26 passed, 4 failed:

  - ``slack``: -0.018 ns at ``u_track.fine_re[11]`` (1 of 12,485 endpoints);
  - ``crossings``: ``rst_n`` into the TAP's ``scan_en``, ``test_mode`` and
    ``u_dft.request_tck``, which ECO 1's configuration listed with their
    reason and the block's did not;
  - ``clocks``: 213.41 ps of slew at the typical corner at
    ``u_ingest.pin_user``, 6 of 5,077 clock pins: the tree's reach step hung
    six flops on one buffer, 1,602 um apart;
  - ``electrical``: 2.631 ns of slew against 2.507 ns at the loads of
    ``lane_peak_bin[3]`` (see Open).

  DRC with density and fill (1,477 s), LVS, antenna, IR, gatesim 24 of 24,
  mutants (93.3% and 85%), power 64.809 mW, equiv and rtl pass.
- Step 6, the tile's floorplan check, failed: the tile holds 65.6% of its
  free area in logic against the plan's 65%. The area-mapped tile grows
  1.271 times its synthesis area through tree, repair and ECO (83,685 um2
  of logic against 65,828 um2), where the generator plans 1.25.
- Step 13, flat timing, failed on the same setup path.
- Step 18, the four-state check on the final netlists, failed to compile:
  the netlist wrapper took names in a tile's submodule (``u_bank``) as one
  name.
- Passed: decap 4.90%, hold buffers 2.50%, spare distance 127.9 um, the
  block's floorplan check, the four-state check of the RTL, scan simulation
  (58,411 bits unloaded alike by both seeds), the tdo cone, memory test (6 of
  6), IR sum 0.575% (block 0.545%, tile 0.029%), the strict antenna deck (0
  gate shapes over 200), the tile's inputs against a 2,000 um wire (0), IR at
  the tiles' pins (worst 0.447%, VSS, tile 4), the reset bench on the final
  netlists.

Trials on R20's databases
-------------------------

Trial T1 (commit 33d4c5a's trim round, in a copy of R20's build folder, 3
threads): the trim round on R20's round-4 database upsized 9 cells on the
path into ``u_track.fine_re[11]``, each judged on sign-off's extraction read
again after the move, from -0.015 to +0.106 ns in that view. After routing,
sign-off's extraction read setup +0.093 ns and hold +0.036 ns. T1 kept moves
of 2 ps; the committed round keeps moves of 5 ps or more and checks the worst
slack of the whole block after each move, which T1's script read in the
wrong unit.

Trial M2 (commit e30dd7f's last round, on R20's round-4 database, 12
threads): the clock step moved ``u_ingest.pin_user``, ``pin_last`` and
``pin_data[7]`` onto the reach nets of their neighbours and
``u_ingest.pin_valid`` and two FIFO entries onto sample-clock leaf nets
within 73 um; ``clocks`` passed 16 of 16. M2 also buffered five tile
outputs at their pins. The buffers were placed 190 um from the pins, and
their input nets still went round the tile (0.368 pF): 2.72 ns of slew at a
buffer's input. That step is not committed.

Run R21: the trim round and the clock step on R20's routed block
----------------------------------------------------------------

Run R21 ran ``make signoff FLOW_CORES=12 CORES=12`` at commit e30dd7f in a
copy of R20's build folder (``/var/cache/tdec/r20b``, taken at 02:56 UTC with
R20's databases up to its fourth ECO round), from 04:14:13 UTC. Every stage
before the ECO was up to date by content. The tile's ECO ran again, since
``eco.tcl`` is one of its inputs, and wrote the same ``final.odb`` and
``final.v`` byte for byte (``cmp``), so its views and the block's placement
and route stood. The block's ECO ran from its routed database. At 05:06 UTC
the clone moved to commit fd4716b (the netlist four-state run's scripts and
documents; no stage input).

- Rounds 1 to 4 repeated R20's: the same figures at each round (-2.068,
  -0.329, +0.024, -0.011 and -0.015 ns by sign-off's extraction).
- The trim round upsized 4 cells on the path into ``u_track.fine_re[11]``
  (-0.015 to +0.077 ns in its view, moves of 5 ps or more). Sign-off's
  extraction of its output read setup +0.030 ns (func, slow corner) and hold
  +0.036 ns (func, fast corner).
- The last round moved the six flops of ``clkreach_10_net8042`` onto leaf
  nets of their neighbours and then stopped in its hold repair: ``EST-0104
  inconsistent parasitics state``. The moves were made on the database after
  the parasitics were set up. R21 ended there; it has no final block.

Commit 92de535 makes the moves before the round sets up its parasitics,
routes the changed nets again and keeps the part of the flops nearest the
driver on its net. Trials on R20's round-4 database, with the last round of
the commit before each fix:

- M3 (moves before the parasitics, every part moved): the touch of the
  changed nets took their first pin, the tree buffer's output, which is
  dont_touch (``ODB-0370``).
- M3a (as M3, touching a load, and the driver left without loads removed):
  the detailed router stopped on the removed driver's input net
  (``DRT-0222``, no guide at ``clkbuf_5_11_0_sample_clk/X``).
- M4 (commit 92de535's last round): the three west flops moved onto
  ``clkreach_7`` and ``clkreach_8``, the three east ones stayed; detailed
  route 0 violations. Sign-off on its output: ``clocks`` 16 of 16, worst
  clock slew 86.4 ps at the typical corner (R20: 213.41 ps); setup -0.016 ns
  (no trim round in this trial); ``electrical`` failed on
  ``lane_peak_bin[3]`` as in R20 and on ``fanout7013/X``, 300.3 fF against
  300 fF, which R20's final did not show.

Run R22 started ``make signoff FLOW_CORES=12 CORES=12`` at commit 92de535
in the same folder at 05:44:39 UTC, with every round of the ECO to run
again. It was stopped at this landing, before its final block.

The four-state check on R20's final netlists
--------------------------------------------

``make net-fourstate`` with R20's ``final.v`` files at commit fd4716b (run
N1, 1,683 s): the netlist runs with start seeds 1 and 2 pass (503 s and
581 s), and the copy without ``broadcast_valid_q``'s reset fails as it must
(596 s): 3 of 3. The wrapper found 57 of 86 names and listed the others.
