Run R4: both levels from a clean clone
======================================

Run R4 rebuilt both levels from an empty build folder with ``make signoff
FLOW_CORES=8`` in a clean clone of commit 1eb6518 (``/var/cache/tdec/r4src``,
build folder ``/var/cache/tdec/r4``). After the block's detailed route the
make was stopped as its ECO began, the clone was brought to commit b6562e8,
and ``make signoff FLOW_CORES=8`` ran again with the block's placed and
routed databases kept (``-o``): the tile's ECO and views, the block's ECO
(scan enable free, kept cells' supplies, overlapping TopVia1 arrays, commits
70220f7 and 1d7b594), fill, GDS and sign-off. Between 1eb6518 and b6562e8
the scripts of the stages before the ECO changed only in ``sample_tap.tcl``
and ``clock_reach.tcl`` (supplies connected before a cell is kept), which the
ECO's step stands in for. Up to 26 threads shared the machine's 15 cores
while R3c, its sign-off and CI-like run C12 ran beside it.

Block, as the flow saw it
-------------------------

- Placed, before repair: setup -5.412 ns, TNS -2,894 ns (R3b: -5.372 ns).
  The tree stage took 7 min 2 s.
- Global route (8 min 46 s): no overflow in any global route; repair at
  global route 286 buffers on 200 nets for slew and capacitance, setup to
  +0.041 ns in the repair's own view (17 endpoints under the 0.3 ns margin),
  94 hold buffers; the flow's report after the stage: setup -0.06 ns, TNS
  -0.06 ns (R3b: +0.02 ns). R4's placement is not R3b's: the two ran on 8 and
  6 threads.
- Detailed route: 0 violations with no cap, 72 min 41 s under the load
  above.
- ECO: before, on sign-off's extraction and the implementation constraints,
  setup -43.2 ns on the scan enable's paths; ``repair_design`` 183 buffers on
  66 nets, 1 wire buffer, 272 new or resized cells, 633 nets routed again,
  the incremental detailed route to 0 in 2,525 s.
