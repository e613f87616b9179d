Trial P1: the block from placement on commit ee63c11, with run R5's tile
========================================================================

Trial P1 ran the block from its floorplan on commit ee63c11 (a clean clone,
``/work/p1``, build folder ``/var/cache/tdec/p1``). The tile, both levels'
synthesis and the tile's views were copied from run R5's build folder, whose
tile stages had the same inputs (the stamps' hashes differ only in the
absolute paths, so make was told to keep those files with ``-o``). It is not a
build from an empty folder.

- Placement (``make place-top FLOW_CORES=4``): setup -5.633 ns before repair
  (R5: -5.307 ns); 404 ties placed before their macro pins, the farthest move
  357.0 um.
- Tree and global route (the flow's ``do-cts do-5_1_grt`` by hand, 4
  threads, 13 min 18 s and 15 min 24 s): ``clkbuf_0_tck_regs`` split into 2
  groups; 129 and 17 hold buffers; the repair after the tree ended at
  +0.002 ns. Global route: no overflow at the end. The repair at global route
  began at -0.278 ns, not R5's -3.332 ns, and ended at -0.093 ns on 10
  endpoints in ``u_track`` (R5: -0.868 ns, all in the peak unit).
- Detailed route (12 threads, 1 h 14 min 34 s): 0 violations after 36 min;
  then three rounds of antenna repair, 157 diodes in the first, each routed
  again to 0; 0 pin and 0 net antenna violations at the end.
- ``make signoff FLOW_CORES=12`` from there, with the placed and routed
  databases kept (``-o``), for the ECO, fill, GDS and sign-off; at commit
  3cd5e0f for ``signoff_all.sh`` (the flow's inputs are ee63c11's).

Pictures: ``runs/img/tdec_top_placed_p1.png`` (the placed block) and
``runs/img/tdec_top_congestion_p1.png`` (``scripts/congestion_picture.py`` on
P1's global-route guides: worst estimated usage 333% in a gcell by its own
capacity estimate, 0 overflowing gcells by the router; the densest rows run
along the sample buffer's column, north and south of it, toward the tiles).

ECO (12 threads; ``/var/cache/tdec/p1/tdec_top/eco.log``), as seen at landing:

- Before, on sign-off's extraction of the routed block and the implementation
  constraints (scan enable free): setup -49.1 ns on scan enable's paths, 726
  slew and 9 capacitance faults; hold +0.031 ns.
- ``repair_design`` (``test_mode`` free): 211 buffers on 97 nets, 15 cells
  resized. Setup repair (0.25 ns margin): from -1.876 ns to +0.072 ns by
  sizing and pin swaps, then to +0.199 ns with 65 buffers, in the repair's
  own view before routing; no hold fault. 375 new or resized cells, 0 cells
  moved, 758 nets to route.
- The incremental detailed route took 4,128 s from the ECO's start to 0
  violations (31,246 at its first iteration). Antenna repair after it: 57
  violations and 101 diodes in the first round, routed again to 0; 8 and 17
  diodes in the second, whose route was at 79 violations when the session
  landed.

P1 had reached neither fill nor sign-off when the session ended; the stop
ends it. Its placed and routed databases are in its build folder, which is
not kept across machines; a new run from commit ee63c11 or later rebuilds
them.
