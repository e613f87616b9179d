Run R25: the flush mend and the tap selects, stopped
====================================================

Run R25 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit ee25dd9 (``/work/r25``) with an empty build folder, from 19:56 UTC on
2026-12-27. Its RTL had the flush mend (design review RB4-2), the sample
buffer's matched-filter grant without ``mbist_busy``, and the delay line's tap
selects in eight groups, on the outline of 2,292.96 x 1,530.90 um that 56%
gives that netlist (a first start at 19:53 stopped at the tile's floorplan:
the pinned 2,287.20 x 1,527.12 um gave 56.06%).

It was stopped at 20:12 UTC in the block's global route, once the alias step
(design review RB5) was in the RTL: that change leaves the netlist at 8 lanes
logically the same but not the same file (27,882 cells against 28,030), so
run R26 lays out the final RTL instead.

What it showed before it stopped:

.. list-table::
   :header-rows: 1

   * - Stage
     - R24 (13d7998)
     - R25 (ee25dd9)
   * - tile, after its ECO (flow's extraction)
     - setup +0.089 ns (trial R23)
     - setup +0.033 ns, hold +0.030 ns
   * - block, placement (before the tree and repair)
     - setup -8.872 ns, total -2,031.6 ns
     - setup -5.265 ns, total -621.7 ns
