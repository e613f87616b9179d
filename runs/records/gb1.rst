Trial GB1: blocked tracks at global route (FR3-9, FR-7)
=======================================================

Trial GB1 ran ``make grid-blockage`` (``scripts/grid_blockage.tcl``, commit
da9c2f7) on a copy of run R20's global-routed block (``5_1_grt.odb``, the
same sha256 as R20's) with R20's ``floorplan.json``, on 3 threads, in 4.2 s.

Method
------

The stored gcell grid counts blocked tracks as used. The script reads that
grid, then routes the block again in memory with every signal net marked
special, so that no net is routed and the new grid's usage is the reduction
alone. One setup keeps the level's layer adjustments (Metal2 0.30, Metal3
0.05, Metal4 0.10, Metal5 0.00) and gives the router's capacity; one sets
them to zero and leaves the tracks that the supply grid and the macros
block. The routed demand is the stored usage less the reduction. Only gcells
clear of every macro and its 20 um halo count, since the router adds tracks
at macro pins. A one-off check on ``4_cts.odb`` (a full global route, then
the same setup) gave Metal3 and Metal5 demand sums equal to the router's own
report: 202,109 and 88,288. Gcells are 7.20 um square, with 17.15 Metal5
tracks each and 15 on Metal2 and Metal4.

The script stops with an error on a database without a gcell grid
(``4_cts.odb``: "no gcell grid ... (not globally routed)") and on a missing
path; make then exits 2.

FR3-9: Metal5 at the TopMetal1 strap columns (42 straps)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Set
     - Blocked tracks, mean
     - Share
     - Range
   * - crossing a strap column, pads' geometry (a track within 0.21 um of a Metal5 pad)
     - 2.87
     - 16.7%
     - 2 to 3 tracks
   * - crossing a strap column, the router's count (2,538 column rows)
     - 1.96
     - 11.4%
     - 1 to 2 tracks
   * - each gcell under a strap (7,683)
     - 0.67
     - 3.9%
     - at most 11.8%
   * - gcells under no strap (10,960)
     - 0
     - 0%
     - \-

The finding's "about 17%" holds for the geometry. The router counts about two
thirds of those tracks; its code was not read to say why. R20 uses 15.4% of
Metal5 under the straps and 15.8% elsewhere, with no gcell over capacity.

FR-7: vertical tracks over the west strip
-----------------------------------------

The west strip spans x = 9.60 to 109.60 um and the band y = 402.00 to
1,117.56 um, with 4 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Blocked, west strip
     - Blocked, rest of the core
     - Demand, west strip
     - Demand, rest of the core
   * - Metal2
     - 0.96 tracks (6.4%)
     - 0.41 tracks (2.7%)
     - 62.7%
     - 52.7%
   * - Metal4
     - 0.96 tracks (6.4%)
     - 0.41 tracks (2.7%)
     - 45.7%
     - 17.0%

The strip's via stacks block 2.4 times the core's share of vertical tracks
(release 1.4's finding: about 12%, four times). No gcell is over capacity.
