Run R2: both levels rebuilt with the closure work
=================================================

Run R2 rebuilt both levels from an empty build folder with ``make signoff
FLOW_CORES=10`` on commit 65b2c3f, the merge of the closure work: the fitted
RC and repair margin, the incremental ECO, the test-mode constraints and
clock tree, the tile views as tables, the element-wise synthesis and the new
chain order, the centred straps, legal decap and fill, and trial FP2's
floorplan. It was run in a clean clone, ``/var/cache/tdec/r2src``, with its
build folder in ``/var/cache/tdec/r2``.

Three faults stopped the block on its way, and each was fixed in the clone by
a later commit on main, pulled before the stage that reads it:

- ``e7a77fc`` and ``aab22f8``: the block's func SDC bounds the scan link from
  the clk root's flops into the s_axis_aclk root's flops (a scan flop's
  scan-input check stays timed with scan_en at 0: -2.367 ns against an ideal
  edge pair of unrelated periods on trial int1's placed block), and drops the
  tck to s_axis_aclk bound that no path uses any more (sign-off's
  ``exceptions`` failed on it in CI-like run C7). The block's placement and
  clock tree ran on the SDC before these changes; its ECO and sign-off on the
  one after them.
- ``c529a88`` and ``3f9f7df``: the block's global route stopped on overflow
  (``GRT-0116``), first in its own route (28 gcells over by one track), then,
  with ``-allow_congestion`` back, in the flow's incremental route after its
  power recovery (7 gcells). Every global route of the stage now accepts the
  overflow that the first leaves. The detailed router then takes it.
- ``429bea1``: ``make signoff`` records each level's figures (``--record``).

The block's clock tree was not run again for these: its stage was taken from
the first attempt, and make was told to keep it (``-o``).

Tile
----

Synthesis gave 6,929 cells (6,536 logic cells). After the tree and repair on
the fitted RC with a 0.2 ns margin the flow read +0.106 ns setup and +0.052
ns hold. The ECO read -0.079 ns on sign-off's extraction before, resized 40
cells, swapped pins on 35 and added 6 hold buffers, and routed 156 nets again
in about 2 min; 0 router violations.

``signoff run signoff/tdec_lane.toml`` (``/var/cache/tdec/r2_so_lane``): 27
checks pass, ``slack`` is open and ``record`` fails until the figures are
recorded::

    setup/func/slow_1p08V_125C: -0.0137 ns, u_bank.u_bank.u_macro (A_DOUT[10])
      to u_bank.u_bank.byte_zeros[1]; 1 of 3,175 endpoints

The path is the bank's memory-test compare: the macro's read data at 5.39 ns,
an inverter, a nand4_1 driving 59 fF (the kit has no stronger nand4), a nor2.
Routing, DRC, LVS, antenna, equiv, rtl, gatesim, crossings, electrical and
clocks pass; hold +0.031 ns (fast), power 3.35 mW at the peak-load workload,
IR drop 0.36 mV (0.030%, share 0.4%), 8,236 cells placed, 316,048 um of wire.
The sign-off with ``--record`` wrote these figures to ``runs/signoff.csv``.

Block
-----

Synthesis gave 34,984 logic cells (floorplan input); the outline stayed at
2,440.32 x 1,629.18 um at 55.8% by the floorplan rule. Placed, before repair:
setup -5.551 ns, hold -0.295 ns (flow estimate). The clock tree stage built
the tree with ``test_mode`` free, put 5 buffers ahead of the sample root's
test input (core root minus sample root 0.142 ns), buffered three far clock
groups, repaired hold in test mode (287 buffers) and then in func, split
fanout (707 buffers), removed 429 chained rebuffers, and placed 97 spare
groups. Timing on that database with the final func SDC and the fitted RC
(placement estimate): setup -0.945 ns, TNS -4.0 ns, hold +0.056 ns.

Global route (6 min 6 s) ended with 7 gcells over by one horizontal track,
at the two ends of the sample buffer's column (x = 130 and 886 um), and was
let through with ``-allow_congestion``. Detailed route with no iteration cap
(49 min 34 s on 10 threads) went 27,734, 12,384, 11,817, 648, 50, 29, 21, 21
and 0 violations; antenna repair after it inserted diodes three times, and
each reroute ended at 0 violations (from 15,415, 1,798 and 136); the last
check found 0 net and 0 pin antenna violations. Wire 4.47 m, 369,406 vias.

ECO (``flow/scripts/eco.tcl``) on sign-off's extraction of the routed block:
before it, setup -7.060 ns (TNS -299.5 ns), hold -0.479 ns (TNS -56.2 ns),
1,168 slew and 102 capacitance faults. It resized 676 cells, swapped pins on
347, added 173 hold buffers, and left 3,108 nets to route. Its detailed
route went from 24,471 violations after the first iteration to 2,936 after
the fourteenth, about 60 fewer an iteration, and was stopped there at 08:46
to land the session's work. No block database after the ECO exists, so the
block has no fill, GDS or sign-off in R2; R1's block sign-off stands as the
last one, and every block row of ``signoff/pending`` keeps R1's figure with
what R2 changed.

Not run in R2: the block's ECO to the end, its fill and GDS, its sign-off,
the project's own checks on its final database, flat timing, and the scan
and memory-test simulations of its final netlist.

What the ECO needs next: its incremental route reroutes 3,108 nets on a block
with 4.47 m of wire and converges slowly; the repair was made on a routed
database that reads 7 ns short of setup on sign-off's extraction, against
-0.945 ns after the tree. The gap between the tree's estimate and the routed
extraction at the block, not the ECO, is the first thing to find (the RC fit
of ``runs/records/rc.rst`` was made on R1's databases and found the block's
worst nets detoured round the codebook).
