Trials FP9 to FP12: revision B's outline through global route
==============================================================

Trials FP9a and FP9b took revision B's round-one RTL with the tile mapped
for area (commit f58e880, trial AB2) through synthesis, the floorplan
generator, the tile's placement and tree, the tile's early views and the
block's placement (``make place-lane views-lane place-top FLOW_CORES=4``
with ``TILE_VIEWS=early``, as CI runs them), then the block's tree and
global route in the flow (``do-cts``, then ``do-5_1_grt`` with the
route's repair moves of ``TOP_GRT_SEQUENCE``). Each ran in its own clone
and build folder on four threads. FP9a places the sample buffer's read
registers FIRM in the two rows in front of their ``A_DOUT`` pins before
global placement (``flow/scripts/read_registers.tcl``); FP9b does not.

Outline
-------

With ``OUTLINE`` empty the generator derives the outline from the netlist
at 56%:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (run R14)
     - FP9
   * - generator input, block's own cells
     - 628,851 um2
     - 507,301 um2
   * - generator input, a tile
     - 86,231 um2
     - 71,442 um2
   * - tile
     - 598.08 x 412.02 um
     - 564.00 x 385.56 um, logic density 64.5%
   * - die
     - 2,440.32 x 1,629.18 um (3,975,721 um2)
     - 2,304.48 x 1,538.46 um (3,545,370 um2), utilisation 55.75%
   * - band density, own logic with 1.273 for tree and repair
     - 69.6% (generator estimate, R13)
     - 68.6%, ceiling 71%

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - FP9a (read registers FIRM)
     - FP9b
   * - tile after its tree (flow, slow corner)
     - setup +0.113 ns, hold +0.045 ns
     - the same netlist and tile
   * - block placed, before repair
     - WNS -5.284 ns, TNS -1,320 ns
     - about the same
   * - CI's global route of the placed block
     - 0 overflow, 3.60 m of wire
     - 0 overflow, 3.64 m of wire
   * - global route after the tree
     - 236 to 1,348 congested gcells in the reports of iterations 5 to
       25, clock nets' NDR dropped; stopped at iteration 25
     - routed; after the route's repair WNS -1.286 ns at ``bc_sum[49]``,
       TNS -9.9 ns (flow)

FP9b's worst path runs from ``u_mf.byte_index_q`` through the select's
decode and fanout buffers (1.15 ns), the tap multiplexer, three XOR levels
of a segment tree and a 12-stage NAND2 ripple carry into ``bc_sum``: 7.9 ns.
Release 1.4 had no tap multiplexer there. The fix is in the RTL (the next
section of the plan, ``doc/revision_b.rst``).

FP9b at global route (``scripts/placed_measures.tcl`` with global-route
parasitics):

.. list-table::
   :header-rows: 1

   * - Finding
     - FP9b
     - Release 1.4
   * - FR-4, FR3-6: chain hops, pin to pin
     - 255.4 um; hop 3 to 4 754 to 780 um (south row in R180, numbered east
       to west)
     - hop 3 to 4 2,975 to 3,100 um routed (R10)
   * - FR-5, FR3-1: ``A_DOUT`` to its farthest load
     - median 121 to 145 um a sample-buffer macro, worst 233 um; codebook
       median 77 um
     - median 250 um, worst 831 um (R10)
   * - FR-5: ``A_DOUT`` net load
     - worst 57.76 fF (``u_sbuf.gen_mem[3]``, ``A_DOUT[36]``)
     - 64.13 fF (R12)

The scan chain check on FP9a's placed netlists found the chain complete:
8,598 flops from ``tdi`` to ``tdo`` (4,894 in the block, 463 in each tile)
and one lockup latch. The scan simulation passed, and the memory test passed
6 of 6 runs on those netlists (design review RB-4).

Trial FP10: read registers in 90 um channels
--------------------------------------------

FP10 repeated FP9a in the same clone with the sample buffer's shared pin
channels 90 um wide in place of 60 um (``PAIR_CHANNEL``). The global route
after the tree reported 749 congested gcells at its 5th iteration, 12 at
its 10th and none after. At global route (``scripts/placed_measures.tcl``)
each 256x64 macro's ``A_DOUT`` reaches its farthest load within 32.0 to
34.6 um, and the worst ``A_DOUT`` net loads 9.32 fF (FR-5 and FR3-1; release
1.4: 64.13 fF). Its worst slack was FP9's matched-filter path. Commit
4feca26 takes the 90 um channels.

Trial FP11: round two
---------------------

FP11 ran the same stages on revision B's RTL after round two and the
matched filter's timing fix (commit 4feca26, with the synthesis fix of
d1f34e9 and its successor), on six threads. The generator gave a tile of 553.92 x
362.88 um and a die of 2,264.64 x 1,512.00 um (3,424,136 um2, 55.73%); the
band's own logic was 66.7% with 1.273 for tree and repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - FP11
   * - tile after its tree (flow)
     - setup -1.231 ns, hold +0.054 ns: the peak compare in the write's cycle
   * - tile routed, sign-off's slow extraction, before its ECO
     - -1.379 ns at the peak gate's enable through the write data's buffer
       chain; -0.167 ns into ``peak_value``; the rotation from
       ``broadcast_valid_q`` -0.092 to +0.094 ns; 0 router violations
   * - block's global route after the tree
     - 380 congested gcells at the 5th iteration, 6 at the 10th, none after
   * - block after the route's repair (flow)
     - WNS -0.125 ns at ``u_track.u_cordic.y[22]``, TNS -0.5 ns
   * - the same with global-route parasitics (``scripts/placed_measures.tcl``)
     - worst slack +0.071 ns, TNS 0
   * - chain hops
     - 245.3 um; hop 3 to 4 774 to 800 um
   * - read registers
     - ``A_DOUT`` to its farthest load 32.7 to 33.9 um; worst net 8.38 fF

The tile's peak path led to commit e859b5a: the compare has its stage again,
and neither the peak registers nor their gate's enable follow the write
data (no-wire slack into the enable 1.484 to 4.960 ns, 2,170 um2 a tile).

.. image:: ../img/tdec_top_grt_fp11.png
   :alt: revision B's block after its tree and global route, trial FP11

That tile sets revision B's frozen outline, 2,270.40 x 1,515.78 um
(3,441,427 um2, 55.96%). FP11's block ran on its earlier tile's views.

Trial FP12: the frozen tile routed
----------------------------------

FP12 ran ``make route-lane FLOW_CORES=4`` on the frozen RTL (commit
9a6dc2c) in a clean clone with an empty build folder: synthesis, the
pinned floorplan, placement, tree, routing, the tile's ECO on sign-off's
extraction, fill and GDS, in about 10 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - routed, before the ECO (sign-off's extraction)
     - -0.067 ns, TNS -0.192 ns
     - +0.016 ns
   * - after the ECO (flow's extraction)
     - +0.152 ns, TNS 0
     - +0.035 ns

The router ended with 0 violations. The compare stage holds: the peak path
of FP11 no longer appears, and the area mapping's rotation paths close in
the ECO (design review RB2-3).

Sign-off of FP12's tile, ``signoff run signoff/tdec_lane.toml -j 4`` in
FP12's clone: 28 checks passed, among them ``equiv`` (6 of 6), ``slack``,
``antenna``, ``drc`` and ``lvs``; setup +0.152 ns, hold +0.052 ns, 2.358 mW.
Two failed:

- ``structure``: 8 unread inputs, bit 12 of each segment sum's part on
  ``bc_sum``, which the tile no longer reads since it carries 12 bits a part.
  ``signoff/tdec_lane.toml`` now lists them under ``[[allow]]`` with the range proof;
  ``--only structure`` then passed 7 of 7 on the same database.
- ``record``: the figures differ from release 1.4's row in
  ``runs/signoff.csv`` (for example 4,817 synthesised cells against 6,929),
  as a new design's must; a whole ``make signoff`` run records revision B's.

The tile is therefore not signed off; release 2.0's run signs it off.

FP12's block
------------

FP12 then ran ``make route-top FLOW_CORES=12 TILE_VIEWS=final`` in the same
clone, on the signed-to-28-checks tile's views. The global route after the
tree reported 854 congested gcells at its 5th iteration, 21 at its 10th and
none after. After the route's repair the flow read WNS -0.671 ns at
``bc_sum[23]`` and TNS -11.0 ns, outside 5% of the period. With
global-route parasitics (``set_rc.tcl``) the worst endpoints are:

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
   * - -1.208 ns
     - ``mbist_busy`` -> ``u_sbuf.gen_mem[1]``'s ``A_ADDR[7]`` (the macro's
       port select between the memory test and the function)
   * - -0.723 to -0.452 ns
     - ``u_mf.u_line.gen_select[0].select_q[2]`` -> segment 0's sums in
       ``bc_sum`` and ``u_mf.real_sum_q[0]``
   * - -0.244 ns
     - ``gen_select[1].select_q[3]`` -> ``bc_sum[49]``
   * - -0.208 ns
     - ``u_cancel.generating`` -> ``u_cancel.accumulator[23]``

Chain hops read 246.7 um and 762 to 788 um for hop 3 to 4; the read
registers lie 32.7 to 33.9 um from ``A_DOUT``, worst net 8.47 fF.

Detailed routing converged as release 1.4's did: 25,252, 11,814 and 10,816
violations in the first three iterations (R14: 25,976, 13,205, 11,623),
then 0 in each of its rounds. On the routed block (``routed.odb``) the block
ECO's first round read, by sign-off's extraction, setup -1.479 ns and TNS
-791.3 ns before its repair (R14: -0.355 ns and -8.5 ns), hold +0.049 ns;
its repair's own view after it read -1.064 ns and TNS -18.4 ns. The worst
path runs from ``u_mf.u_line.gen_select[0].select_q[2]`` into
``bc_sum[25]``. The run was stopped during the ECO's later rounds, before
the session's end.
