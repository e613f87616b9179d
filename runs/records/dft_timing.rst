Trials DFT: test-mode constraints, the test clock tree and flat timing
======================================================================

These trials judge the three timing items of the test modes (the closure
review's items 4, 5 and 6) on run R1's databases, copied to a build folder of
their own. Nothing was routed again: constraint changes are judged by
``signoff run --only`` on R1's final databases, flat timing by ``sta`` on R1's
sign-off netlists and extractions, and the clock tree by the flow's
``do-cts`` from R1's placed block, at the tree stage with placement
parasitics. All on 3 threads.

==========  =======  ============================================================
Trial       Commit   What ran
==========  =======  ============================================================
DFT-A       85ed4d4  ``signoff run --only timing,crossings`` at both levels, R1's
                     final databases (tile 57 s, block 5 min 3 s)
DFT-B       a4ae175  ``signoff run signoff/tdec_top.toml --only crossings`` (25 s)
DFT-F       c12a17a  flat and block timing in ``sta`` on DFT-A's sign-off
                     outputs, with R1's tile views and with new views written
                     from R1's final tile (views 42 s for three corners)
DFT-C1      3397e84  ``do-cts`` of the block from R1's placed database, tree built
                     with ``test_mode`` at 1 (5 min 6 s), without the two
                     scripts below
DFT-C2      3397e84  as C1, with ``post_cts_top.tcl`` (hold in test mode) and
                     ``clock_reach.tcl`` (4 min 55 s)
DFT-C4      4836b9e  as C2, with ``clock_reach.tcl`` mended (below) (4 min 30 s)
DFT-C5      4836b9e  as C4, tree built with ``test_mode`` free (working copy;
                     5 min)
DFT-C6      646be06  tree with ``test_mode`` free, then ``test_mode`` at 1,
                     ``sample_tap.tcl`` and the hold pass (4 min 20 s)
==========  =======  ============================================================

Functional mode holds scan enable at 0
--------------------------------------

``flow/sdc/tdec_top.func.sdc`` and ``tdec_lane.func.sdc`` set
``set_case_analysis 0`` on ``scan_en`` (the block: the output of the TAP's
falling-edge register that drives the net; the tile: its port), with the
reason. The tile's flow, ECO and timing views read
``flow/sdc/tdec_lane.impl.sdc``, which reads the functional file and frees
``scan_en`` again (``unset_case_analysis``). The block's flow reads the
functional file: every path from ``scan_en`` there starts at a ``tck``
register and ends in another clock's domain, where the functional constraints
check no hold. The Q-to-scan-input checks stay timed with scan enable at 0: the
kit's scan flops check ``SCD`` without a condition (the tile, R1: hold at
``broadcast_sum_q[103]/SCD`` 0.75 ns with ``scan_en`` held and free alike).

Exceptions, DFT-A against R1's sign-off (endpoints covered, from each mode's
slow-corner audit):

===========================  =========  =====  ==================
Exception                    R1         DFT-A
===========================  =========  =====  ==================
block, func, max delay       5,781      142    tck to clk: 5,454 to 1
block, func, false hold      5,780      141
block, shift, each kind      99         99
tile, func and shift, each   75         75     ``lane_offset``
===========================  =========  =====  ==================

Sign-off's figures: ``excepted_endpoints`` 11,759 to 481 at the block (19 to
20 exceptions, the case analysis counted) and 300 to 300 at the tile (6 to
7); ``timed_endpoints`` 40,112 to 34,473 and 3,703 to 3,175; the block's func
slow setup 740 of 19,609 endpoints missing to 632 of 13,970, WNS -3.598 ns
unchanged, TNS 412.9 to 396.9 ns. The one ``tck`` to ``clk`` endpoint left is
``u_dft.u_sync_request.stage1``.

Crossings at the block: R1's toml with the later crossing entries (run on R1's
database, ``so_top_fix``) failed three items, each "logic between stage 1 and
... takes" another flop through the scan multiplexer. DFT-A passed them all
and failed only ``other/tdi``: ``scan_lockup_0`` and ``scan_en`` are no
crossings with scan enable at 0. DFT-B lists ``tdi`` alone, in func: 11 of 12
items pass, and the twelfth says that the pending row
``tdec_top:crossings`` must go (``signoff/pending`` is not this work's to
edit). The tile's crossings passed in DFT-A.

The test clock tree
-------------------

R1's tree (its log): "Balancing latency for clock tck" found no path across
the clock multiplexers, since ``test_mode`` was held at 0, and put ten delay
buffers (1.4 ns) ahead of the test clock gate. The TAP's registers met ``tck``
at 0.79 ns and ``u_dft.u_sync_request.stage1`` at 5.19 ns (slow, R1's
sign-off), hence hold -4.146 ns at the request synchroniser and 3.80 ns of
port skew.

First version (C1 to C4): ``flow/scripts/cts_test_clock.tcl``
(``PRE_CTS_TCL``) sets ``test_mode`` to 1 before the tree. The builder then put
26 delay buffers on the TAP's branch. ``post_cts_top.tcl`` repairs hold in
that state, with the ports' hold left out
(their delays still count from an ideal edge there), then runs ``post_cts.tcl``
on the functional constraints. ``clock_reach.tcl`` gives register clock pins
over 250 um from their leaf buffer a buffer beside them: R1's tree had
``u_ingest.pin_data[5]`` and ``[13]`` at the west edge on a leaf buffer 880 um
away, the two pins at 206 ps of clock slew.

Tree stage, placement parasitics, ``flow/sdc`` as committed, slow corner
unless stated (own script on each ``4_cts.odb``; port registers here are every
register on a path from an input or to an output, 189 in shift, so the counts
differ from sign-off's 113):

=======================================  =========  =========  =========
Figure                                   R1         DFT-C1     DFT-C2
=======================================  =========  =========  =========
shift: mean ``tck`` arrival              4.584 ns   3.468 ns   3.469 ns
shift: port skew                         3.717 ns   1.250 ns   1.250 ns
shift: hold WNS / TNS                    -4.215 /   -1.171 /   +0.087 /
                                         -25.47 ns  -10.72 ns  0
shift: request_tck to stage1 hold        -4.215 ns  -0.542 ns  met
shift, fast: hold WNS, port skew         -          -          +0.040,
                                                               0.633 ns
func: setup WNS                          -0.286 ns  -0.374 ns  -0.282 ns
func: hold WNS (slow, fast)              +0.060     +0.051     +0.087,
                                                               +0.054
func: ``tck`` mean arrival, port skew    0.84 ns*   3.372,     3.372,
                                                    0.253 ns   0.253 ns
hold buffers (``dlygate``), cells        272        323        441
std-cell area                            791,737    791,813    793,951 um2
=======================================  =========  =========  =========

\* R1's sign-off, routed. In C1 and C2 the block's whole ``tck`` domain meets
the clock about 2.5 ns later in func than in R1; its port budgets count from
the mean arrival, and every path between ``tck`` and the other clocks is a
crossing bounded without clock latency. The hold pass in test mode found 496
endpoints (both corners, 0.05 ns margin) and inserted 432 buffers: the
FIFO's words and Gray pointer from the sample root into the core root, and the
memory test's request and status between the TAP and the core. They cost 2,214
um2 (0.28% of the standard cells).

In C2, ``clock_reach.tcl`` reported six buffers but inserted two: for the
other four, ``get_pins`` of a list of the database's names with escaped
brackets found nothing, and ``insert_buffer`` did nothing without a word. The
clock slew at ``pin_data[5]`` and ``[13]`` stayed 261 ps at the typical
corner (placement parasitics; 206 ps routed in R1). Commit 4836b9e takes one
``get_pins`` per sink and stops the flow when a buffer is missing; on R1's
tree it then inserts all six. DFT-C4 runs it in the flow: all six buffers
stay, and no register clock pin is over 150 ps at the typical corner (worst
84 ps, ``pin_data[12]``; R1's tree on the same estimate: three pins, worst 261
ps). Its other figures equal C2's within 1 ps: shift port skew 1.251 ns, shift
hold +0.087 ns slow and +0.040 ns fast, func setup -0.282 ns and hold +0.087
ns; 440 hold buffers, 794,116 um2.

A side effect, open: with ``test_mode`` at 1 the builder's balancing for
``clk`` (the macros' branch against the registers') finds no path across the
core's multiplexer (1,001 warnings CTS-0179, as ``tck``'s had in R1) and
inserted 23 delay buffers where R1's inserted 49. Func, slow, tree stage:

============================  ==================  ==================
Clock pins                    R1's tree           DFT-C4
============================  ==================  ==================
tiles' ``clk``                2.032 to 2.218 ns   1.892 to 2.213 ns
sample buffer macros          3.353 to 3.511 ns   3.022 to 3.062 ns
codebook macro                3.381 ns            2.012 ns
registers, mean               -                   2.795 ns
============================  ==================  ==================

Setup and hold after the repair are unchanged at this stage, but the codebook
macro meets the clock 0.8 ns ahead of the registers.

DFT-C5 built the tree with ``test_mode`` free: both clocks cross the
multiplexers, ``tck``'s balancing put 26 delay buffers on the TAP's branch as
in C4, and ``clk``'s put 49 as in R1, with no warning CTS-0179. The macros'
clock arrivals equal R1's tree to the picosecond. But the core root, deeper by
those 49 buffers, left the sample root 1.64 ns ahead in shift (12 port
registers over 1.5 ns), and C5's hold pass, run with ``test_mode`` free, left
-2.718 ns unrepaired (shift hold -1.687 ns slow, -0.941 ns fast).

DFT-C6 keeps C5's tree, sets ``test_mode`` to 1 after it, and puts buffers
ahead of the sample multiplexer's test input (``sample_tap.tcl``: 7 buffers,
the sample root's mean arrival then 0.061 ns from the core root's, slow), then
repairs hold in that state (360 endpoints, 292 buffers) before the functional
repair. That input carries no clock in functional mode.

.. list-table::
   :header-rows: 1

   * - Figure, tree stage
     - R1
     - DFT-C6
   * - shift slow: port skew
     - 3.717 ns
     - 0.572 ns
   * - shift slow: hold WNS / TNS
     - -4.215 / -25.47 ns
     - +0.092 / 0
   * - shift slow: setup WNS
     - 6.058 ns
     - 2.508 ns
   * - shift fast: hold WNS, port skew
     - \-
     - +0.023, 0.435 ns
   * - func slow: setup WNS
     - -0.286 ns
     - -0.287 ns
   * - func slow / fast: hold WNS
     - +0.060 / -
     - +0.092 / +0.054 ns
   * - func slow: ``tck`` mean, port skew
     - 0.84 ns*
     - 3.372, 0.253 ns
   * - func slow: tiles, sample buffer, codebook clock arrival
     - 2.03-2.22, 3.35-3.51, 3.381 ns
     - the same
   * - clock pins over 150 ps, typical
     - 3 (261 ps)
     - 0 (84 ps)
   * - cells, hold buffers
     - 47,615, 272
     - 47,672, 304
   * - std-cell area
     - 791,737
     - 793,279 um2

\* R1's sign-off, routed. Commit 646be06 holds C6's scripts: the final form.

Shift setup fell from 6.058 to 2.508 ns at ``tdo``: it leaves the TAP on the
falling edge, now about 2.5 ns later, while its budget counts from the mean
arrival of all registers in shift. In func its budget counts from ``tck``'s
own registers and is unchanged.

The exception route for ``request_tck`` was not taken. It is also not open:
``request_tck`` can change while SCAN is the instruction. The acknowledge
that clears it comes through ``u_sync_acknowledge`` on ``tck``, and if
``clk`` was stopped at the request, ``request_core`` rises only once the test
clock clocks ``u_sync_request`` under SCAN.

Flat timing against the block's view
------------------------------------

R1's flat figures (func slow hold -2.569 ns, fast hold -1.208 ns, shift slow
hold -4.183 ns) were port paths (``m_axis_tready`` into ``u_report``) timed
from an ideal clock: ``flow/scripts/flat_timing.tcl`` read the SDC before
setting ``clock_tree_built``, so ``at_mean_arrival`` gave ``-clock`` alone and
the input delays counted from time 0 against 3.4 ns of clock latency. Flat
timing now reads the block sign-off's constraints as read
(``timing/MODE/CORNER/effective.sdc``, in ns, fF and kohm), whose port budgets
count from the mean arrival at the top's own registers. With each tile by its
view, the same session reproduces sign-off's slack exactly (func slow setup
-3.598 ns, TNS -396.86 ns; hold -0.167 ns, TNS -0.648 ns).

DFT-F, whole-design figures (R1's databases, DFT-A's constraints):

=================  ===============  ===============  ===============
Mode, corner       Flat setup /     View (R1) setup  View (new)
                   hold WNS         / hold WNS       setup / hold
=================  ===============  ===============  ===============
func slow          -3.598 / -0.169  -3.598 / -0.167  -3.598 / -0.169
func fast          +2.427 / -0.137  +2.427 / -0.138  +2.427 / -0.137
shift slow         +6.118 / -4.147  +6.117 / -4.146  +6.118 / -4.147
shift fast         +4.269 / -1.892  +4.269 / -1.893  +4.269 / -1.892
=================  ===============  ===============  ===============

At the tiles' edges the two disagreed more. ``flat_timing.tcl`` with
``TDEC_EDGES`` writes every tile pin's worst setup and hold slack (flat: at the
pins that the port's net reaches across the edge; view: at the macro's pin),
and ``scripts/flat_compare.py`` compares them. Func slow, flat minus view,
median and range in ns, 1,545 input and 575 output pins of the eight tiles:

==============  ======================  ======================
Pins            R1's views              New views
==============  ======================  ======================
setup, inputs   -0.321 (-1.264/-0.055)  -0.119 (-0.641/+0.071)
setup, outputs  -0.263 (-1.264/+1.208)  -0.026 (-0.293/+1.355)
hold, inputs    +0.106 (-0.604/+1.019)  -0.101 (-0.782/+0.200)
hold, outputs   +0.156 (-0.030/+1.019)  -0.000 (-0.395/+0.119)
==============  ======================  ======================

The fast corner, new views: -0.051, -0.018, -0.043 and +0.002 ns medians, all
within -0.326 ns and, outputs aside, +0.082 ns.

Causes found, and what the views do now:

- Each check of R1's views was one number, taken at an ideal input edge, and
  each clock-to-output delay at an ideal clock edge. The block drives the
  tiles' inputs with edges of 0.35 to 1.69 ns (10% to 90%, median 0.63 ns,
  slow, DFT-F) and their clock pins with 0.08 to 0.36 ns. A tile-to-tile path
  (lane 3's ``chain_out[16]`` to lane 4) read 1.631 ns by the view and 0.649
  ns flat: lane 4's input buffer took 1.08 ns behind a 4.9 ns edge. The views
  are now written on a grid of 7 data and 4 clock transitions, and
  ``flow/scripts/view_tables.py`` makes each check a table over
  ``constrained_pin_transition`` and ``related_pin_transition``, and each
  clock-to-output delay a table over the clock's transition and the load.
- R1's views read the flow's extraction (``final.spef``, nominal RC) at every
  corner; flat timing reads sign-off's (max RC slow, min RC fast). The views
  now read sign-off's extraction of the final tile at each corner (the
  Makefile's views rule runs ``signoff run --only parasitics``).
- Paths bounded with ``-ignore_clock_latency`` into or out of a tile keep the
  tile's own clock insertion in the view's arcs: ``bist_fail`` into the
  ``tck`` synchronisers reads 1.2 to 1.4 ns worse by the view than flat (the
  +1.355 above). Pessimistic, and left so.

``scripts/flat_timing.sh build/so/top_a build/so/lane_a build/flatF
build/views_d`` (trial DFT-F2, commit 4836b9e, 3 min 11 s) runs both sessions
for each mode and corner and prints the comparison. It failed, as it must on
R1's databases: setup -3.598 ns and hold -0.169 ns func slow, hold -0.137 ns
func fast, -4.147 ns shift slow, -1.892 ns shift fast; and the edges func slow,
where one pin misses flat and passes by the new view (lane 1's
``phasor_load``, setup +0.083 ns by the view, -0.102 ns flat). The edges of the
other three passed. With R1's views in place of the new ones, the func slow
edges fail on 11 such pins (lane 2's ``rst_n``: +0.076 ns by the view, -0.297
ns flat).

Not found: with the new views, flat timing still reads about 0.11 ns less
slack at the slow corner (0.05 ns fast) than the view, for setup and hold
alike, at most data pins in both directions (path by path on 39 pins of
lanes 0, 3 and 6). A loss in both checks points to the clock's common path or
its derating, not to the data; the cause is not found. ``flat_compare.py``
fails while a pin misses flat and passes by the view.

What needs a new run
--------------------

- The tree (C6) was judged at the tree stage only, on placement parasitics;
  the port skew, the shift hold and the clock slew need a routed block and its
  sign-off. The functional setup miss at the block is item 2's and item 12's.
- The scan_en case analysis changes both levels' constraints, so the tile and
  the block are placed again by the next run (their stamps hold the SDCs).
- New views come from the next tile, through the views rule; the block then
  places and builds its tree against them.
- Crossings at the block pass on R1's database; the pending row leaves once a
  full run shows it.
