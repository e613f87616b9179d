Run R24: release 2.0's RTL from a clean checkout
================================================

Run R24 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 13d7998 (``/work/r24``) with an empty build folder
(``/var/cache/tdec/r24``), from 14:57:55 UTC on 2026-12-27. It builds
revision B with the four mends at the ports (design review RB4), the tile's
outputs constrained to 0.5 pF, the tile plan's 1.28 for tree and repair, and
the outline that 56% gives the netlist (2,287.20 x 1,527.12 um; tile 559.68 x
381.78 um). The clone was moved by ``git pull --ff-only`` to commit 937af28
at 15:13 UTC (the tile's port bench back to its locked text, the race
bench's test length, documents) and to 0875b90 at 15:43 UTC (cases,
documents, the pending row); none of these files is an input of a flow
stage.

Trial R23, started at 14:07 UTC at commit a83bb03 with the tile's output
load and the tile plan's 1.28, was stopped at 14:57 UTC in the block's tree
and route, once the RTL mends were merged: its tile's ECO read setup
+0.089 ns by the flow's extraction.

Stage times (file times in the build folder)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
   * - synthesis, both levels
     - 14:58:16
   * - tile: placement and tree; routing; ECO, fill, GDS and views
     - 14:59:11; 15:01:46; 15:03:31
   * - block: placement
     - 15:10:12
   * - block: tree, global and detailed route
     - 15:53:16
   * - block: ECO, four functional rounds, the trim round and the hold round
     - 17:36:09
   * - block: fill and GDS
     - 17:38:33 (flow); 17:42:41 (own fill)
   * - ``signoff_all.sh``
     - 17:46 the tile's sign-off; 18:05:52 the block's; 18:30:39 the last step

Block before the ECO
--------------------

Global route ended with no overflow. The route stage's repair read WNS
-0.178 ns before and +0.050 ns after its hold pass in its own view (0.3 ns
setup margin; 132 hold buffers). Detailed routing ended with 0 violations.
Sign-off's extraction of the routed block read -0.807 ns (run R20: -2.068
ns), into ``cancel_rd_data[46]`` from the sample buffer's read register.

.. list-table:: The ECO's rounds (setup and hold by sign-off's extraction of each round's input, func, slow corner; the repair's own view after its moves)
   :header-rows: 1

   * - Round
     - Input setup, ns
     - Input hold, ns
     - Repair's view after, ns
   * - 1
     - -0.807
     - +0.032
     - -0.061
   * - 2
     - -0.653 (``u_peak.candidate_value[16]``)
     - -0.027
     - +0.230
   * - 3
     - -0.232 (``u_mf.g_segment[0].u_segment.sum_row_q[3]``)
     - +0.032
     - -0.046
   * - 4
     - -0.918 (the same endpoint)
     - +0.032
     - +0.133
   * - 5, trim
     - -0.400 (the same endpoint)
     - +0.032
     - -0.091 (11 cells upsized, each judged on sign-off's extraction)
   * - 6, hold (shift mode)
     - -0.370 (the same endpoint; ``signoff run --only slack`` on the trim
       round's output)
     - +0.032
     - \-

Rounds 3 and 4 each read a gain in the repair's view and a loss after
routing: round 3 went from -0.232 to -0.918 ns. On the endpoint's path the
round swapped pins and upsized cells, and the rerouted nets grew: the output
of ``_31315_`` (``sg13g2_xnor2_1``) from 0.034 to 0.055 pF, that of
``_31323_`` from 0.022 to 0.051 pF. The trim round judged its 11 moves on
sign-off's extraction, from -0.400 to -0.091 ns at the worst endpoint; after
its touched nets were routed, sign-off read -0.370 ns. The path is the
matched filter's select register through the tap select and the segment's
carry-save tree into segment 0's row register, 6.5 ns of logic with two
``sg13g2_xnor2_1`` stages into 0.055 to 0.064 pF of wire; the kit has no
larger ``xnor2``.

Trial T24a (3 threads, in ``/var/cache/tdec/t24``): the trim round with 40
moves on round 2's output (-0.232 ns) in place of rounds 3 and 4. It
upsized 12 cells, from -0.232 to -0.056 ns in its view; the worst endpoint
was then ``mf_rd_addr[9]`` from ``mbist_busy``, whose ``sg13g2_nor2_2``
drives 0.127 pF and has no larger size. Sign-off's extraction of its output after routing (``signoff run --only slack``) read -0.095 ns at ``mf_rd_addr[9]``, 1 of 12,594 endpoints; the matched filter's segment path met. Main's ECO now runs that order (two functional rounds, then the trim round). Probe T24b on T24a's routed block, sizes changed in place and sign-off's
extraction read again: the ``sg13g2_nor2_2`` drives ``fanout6347``
(``sg13g2_buf_16``, the head of the ``mbist_busy`` enable's tree) and
``fanout6340``; ``fanout6347`` at ``sg13g2_buf_8`` reads -0.139 ns and at
``sg13g2_buf_4`` -0.351 ns (-0.095 ns as routed), so a smaller load does not
mend the path; a buffer behind the gate or a register does.

Result of R24
-------------

The run ended at 18:30:39 UTC (3 h 33 min, exit status 2);
``runs/excerpts/r24_signoff.txt`` holds each step's verdict lines. 16 of 18
steps passed.

- **SIGNOFF PASS tdec_lane**, 29 passed: setup +0.178 ns, hold +0.038 ns,
  6.705 mW at peak load, IR 0.06% on VDD and 0.08% on VSS, die 559.68 x
  381.78 um, 4,851 cells by sign-off's count of the synthesised netlist.
- **SIGNOFF FAIL tdec_top**, 29 passed, ``slack`` failed: -0.419 ns at the
  slow corner, ``u_mf.u_line.gen_select[0].select_q[1]`` into
  ``u_mf.g_segment[0].u_segment.sum_row_q[3]``, 7 of 12,594 endpoints, 1.067
  ns in all. Hold +0.032 ns (fast corner). ``electrical`` 19 of 19 (run R20:
  2.631 ns of slew on ``lane_peak_bin[3]``), ``clocks`` 16 of 16 (worst clock
  slew 70.9 ps; R20: 213.41 ps), ``crossings`` 12 of 12. DRC with density and
  fill (0 violations), LVS, antenna, routing (0 router violations), gatesim
  24 of 24, equiv, rtl, coverage and mutants (96.7% and 80%; survivors 25,
  93, 98, 102, 109) pass. Power 107.940 mW at peak load (one decode of case
  ``peak``, 84,739 ns): own cells and SRAMs 54.302 mW, tiles 8 x 6.705 mW;
  IR 0.814% (9.77 mV) on VDD and 0.78% on VSS. 27,787 cells by sign-off's
  count, 62,281 at all levels; wire 3.590 m.
- Step 12, the IR sum: 0.890% (block 0.814% with each tile at 6.705 mW, tile
  0.076%), against 1.6%; by rail VDD 0.876%, VSS 0.858%.
- Step 13, flat timing, failed on the same setup path (func, slow corner:
  -0.419 ns); the other three modes and corners pass (hold +0.031 ns at
  the fast corner).
- Step 6, the tile's floorplan check: logic density 64.6% against 65% (R20:
  65.6%).
- Passed as well: decap 4.91%, hold buffers 2.49%, spare distance 130.6 um,
  the block's floorplan check, the four-state check of the RTL (5 of 5), the
  scan simulation (8,698 flops from ``tdi`` to ``tdo``: 5,026 in the block, 459
  in each tile, one lockup latch; both seeds unloaded the same 61,010 bits),
  the tdo cone, the memory test on the final netlists (6 of 6), the strict
  antenna deck (0 gate shapes over 200), the tile's 189 inputs against a
  2,000 um wire (0), IR at the tiles' pins (worst 0.707% on VDD at tile 5,
  0.649% on VSS at tile 6), the reset bench on the final netlists, and the
  four-state check on the final netlists (3 of 3).

``runs/signoff.csv`` holds the tile's figures of R24, whose sign-off
passed. Its block rows stay release 1.4's: R24's block did not sign off, and
its figures stay in this record and the excerpt.

Run REL24L, ``signoff run signoff/tdec_lane.toml --release`` on R24's tile
with those recorded figures (``runs/excerpts/rel24_lane_release.txt``):
SIGNOFF PASS, 30 passed. The block has no release run: its sign-off fails.
