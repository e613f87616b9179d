Run R11: make signoff from a clean checkout at the head
=======================================================

Run R11 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit dfa1bbd (``/work/r11``) with an empty build folder
(``/var/cache/tdec/r11``), from 2026-12-25 19:08:28 to 21:26:54 UTC
(2 h 18 min 26 s). Nothing was pulled into the clone while it ran, and no
stage was restarted. The flow code at dfa1bbd is the code of run R10's
block stages (d6e1a07 and 84b149c) and R9's synthesis and tile, with the
later ``eco.tcl`` at both levels. Trial RM1 ran beside it on 3 threads
(``runs/records/rm1.rst``).

This is the release check: one ``make signoff``
from a clean checkout and an empty build folder.

Result
------

``scripts/signoff_all.sh``: 13 of 13 steps passed
(``runs/excerpts/r11_signoff.txt``).

- **SIGNOFF PASS tdec_lane**, 29 passed: setup +0.22112 ns, hold
  +0.033777 ns.
- **SIGNOFF PASS tdec_top**, 30 passed (not applicable: frozen, rebuilt,
  faults, record): setup +0.181615 ns at the slow corner, hold
  +0.032684 ns (shift, fast corner); power 90.279 mW; 20 exceptions over
  481 endpoints; mutants 100% and 85.0% (three control survivors, as
  listed).
- The project's checks: decap 4.94% with the tiles, hold buffers 1.76%,
  spare distance 128.9 um (190 groups), floorplan of the tile (63.4%
  against 65%) and of the block (13 of 13), four-state check, scan
  simulation, tdo cone, memory test on all 13 macros on the final
  netlists, IR sum 0.811% (0.777% + 0.035%, limit 1.6%).
- Flat timing passes in both modes at both corners: functional slow setup
  +0.077 ns, hold +0.074 ns; functional fast +2.425 and +0.036 ns; shift
  slow +1.963 and +0.074 ns; shift fast +2.468 and +0.033 ns; no pin misses
  flat that the tile's views pass.

R11 repeats R10. The final databases of both levels (``final.odb``) and the
final netlists are byte for byte those of run R10 (md5 compared), and
``runs/signoff.csv``, which ``--record`` wrote again, is unchanged. The tile's
ECO at the head's ``eco.tcl`` gave R9's tile: the steps that 84b149c and
2ad654d added find nothing to do in the tile.

Stage times (file times in the build folder)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Time
     - Figures
   * - synthesis, both levels
     - 19:09:24
     - 56 s
     - tile 6,930 cells; block 44,096 cells with buffers and ties
   * - tile: floorplan, placement and tree
     - 19:10:22
     - 58 s
     - placed -2.541 ns; tree +0.048 ns, hold +0.047 ns
   * - tile: routing, ECO, fill, GDS
     - 19:14:16
     - 3 min 54 s
     - ECO before +0.035 ns, own view +0.258 ns, after +0.378 ns (flow)
   * - tile: views (three corners, one session each)
     - 19:14:55
     - 39 s
     - 6 min 27 s after the start
   * - block: floorplan and placement
     - 19:20:12
     - 5 min 17 s
     - -4.939 ns before repair; utilisation 55.8% by the floorplan rule
   * - block: tree
     - 19:23:45
     - 3 min 33 s
     - chained rebuffer cells removed after the repairs
   * - block: global route
     - 19:28:26
     - 4 min 41 s
     - no overflow, without ``-allow_congestion``
   * - block: detailed route and antenna repair
     - 19:54:14
     - 25 min 46 s
     - 0 violations, 0 antenna faults; routed 45 min 46 s after the start
   * - block: ECO round 1
     - 20:22:35
     - 28 min 21 s
     - -0.358 ns before (sign-off's extraction); 181 new or resized cells,
       581 nets; own view +0.167 ns; after +0.257 ns (flow); antenna repair
       ended at 1,648 s of 1,650 s
   * - round 2
     - 20:30:21
     - 7 min 46 s
     - +0.108 ns, hold -0.023 ns before; 84 cells, 207 nets; +0.311 ns after
   * - round 3
     - 20:36:17
     - 5 min 56 s
     - +0.124 ns before; pin swaps, 34 nets
   * - round 4
     - 20:41:29
     - 5 min 12 s
     - +0.175 ns before; pin swaps, 24 nets
   * - round 5 (hold, shift constraints)
     - 20:46:36
     - 5 min 7 s
     - shift hold +0.023 ns before; 3 hold buffers, 6 nets; +0.031 ns own view
   * - report, fill and GDS
     - 20:52:47
     - 6 min 11 s
     - fill and GDS 261 s
   * - sign-off, project checks, flat timing
     - 21:26:54
     - 34 min 7 s
     - 13 of 13 steps; the block's ``drc`` is the longest check

Release check
-------------

``signoff run signoff/NAME.toml --release -j 6 --out FOLDER`` in R11's clone
at commit 064863b (the record of R11; the flow's code is dfa1bbd's), on R11's
databases (run REL12, 21:34:49 to 21:53:59 UTC,
``runs/excerpts/rel12_release.txt``): **SIGNOFF PASS tdec_lane**, 30 passed
(not applicable: frozen, rebuilt, levels, faults), 3 min 26 s; **SIGNOFF
PASS tdec_top**, 31 passed (not applicable: frozen, rebuilt, faults), 15 min
44 s, of which ``drc`` 933 s. Release 1.2 is commit 064863b with these
databases.

Hand-off views (run H4)
-----------------------

``make handoff FLOW_CORES=4 RUN="R11 (commit dfa1bbd)"`` in R11's clone,
21:32:48 to 21:35:39 UTC: views of both levels in ``build/handoff``, and the
four stand-alone SDCs read in plain ``sta``. The block's extraction at three
corners took 73 s, its two SDCs 38 s, its three Liberty views 25 s. Run H5
built them again at the release commit 064863b in the same clone
(22:13:11 to 22:17:00 UTC, beside CI-like run C24); the scripts are the same.

Antenna by a stricter deck (trial AN1)
--------------------------------------

Sign-off's ``antenna`` passes at both levels, but notes at the block that
the tiles' inputs are not checked, for want of ``ANTENNAGATEAREA`` in the
tile's abstract. Trial AN1 ran the kit's antenna deck on R11's filled block
GDS with two changes made at run time (a ``sed`` on the kit's deck into the
trial's folder, nothing copied into the repository): a diode counts only with
more than 0.16 um2, and a driver's diffusion that only a higher metal joins
is not counted. KLayout, 4 threads, 10 min 53 s, 1.5 GB. As AN1 read it
then, the deck listed 14 gate shapes, two for each of seven gates.
``make antenna-strict`` (``scripts/antenna_strict.py``) makes the same deck
from the kit's and reads its report; on AN1's report it then listed the 14
shapes and failed, and it stops on a report value that it cannot parse. The
kit's deck as it stands, run the same way on the same GDS (21:55 to
22:06 UTC), lists no item.

That count was low. The report gives an item in the cell where the deck
finds it: 12 shapes in ``tdec_top``, in the block's coordinates, and 2 in
``tdec_lane``, in the tile's own coordinates, which hold for each of the
eight tiles. Since commit 3fdd029 the script names the cell of each item and
counts it once for each copy. Run on AN1's report again (``--report``, at
commit 95efd80, R11's block GDS, 3.5 s) it reads "FAIL antenna_strict: 28
gate shapes over 200, 28 listed, copies counted": six hold buffers at the
block, two shapes each, and two shapes in each of the 8 tiles.

.. list-table::
   :header-rows: 1

   * - Gate (um: flat block GDS, or the tile's own coordinates)
     - Cell in the tile
     - Net (tile input)
     - Worst cumulative ratio (limit 200)
   * - lane 1, (871.4, 1,229.3)
     - ``hold1420`` sg13g2_dlygate4sd3_1
     - ``bc_sum[89]``
     - 281.8
   * - lane 7, (2,258.1, 318.3)
     - ``hold1259`` sg13g2_dlygate4sd3_1
     - ``bist_addr[1]``
     - 223.6
   * - lane 1, (949.6, 1,221.7)
     - ``hold1408`` sg13g2_dlygate4sd3_1
     - ``bc_sum[99]``
     - 217.1
   * - every tile, (283.1, 324.6) in ``tdec_lane`` (AN1 read it as lane 4)
     - a flip-flop inside the SRAM ``u_bank.u_bank.u_macro``
       (RM_IHPSG13_1P_256x32_c2_bm_bist / RM_IHPSG13_1P_ROWREG6 /
       RSC_IHPSG13_DFNQMX2IX1), at Metal3 (AN1 read it as ``_09832_``
       sg13g2_xnor2_1)
     - ``net589``, ``input590`` (sg13g2_buf_1) to the SRAM's pin
       ``A_BIST_ADDR[6]`` (inside the tile; AN1 read ``_00631_`` or
       ``_03365_``)
     - 215.3
   * - lane 6, (1,587.0, 389.9)
     - ``hold1416`` sg13g2_dlygate4sd3_1
     - ``bc_sum[91]``
     - 212.7
   * - lane 5, (718.7, 409.0)
     - ``hold1428`` sg13g2_dlygate4sd3_1
     - ``bc_bin[1]``
     - 209.3
   * - lane 1, (1,124.3, 1,217.8)
     - ``hold1335`` sg13g2_dlygate4sd3_1
     - ``scan_in``
     - 200.5

Six of the seven gates are hold buffers that the tile's own repair put on
an input, near the tile's pin edge. Their gates are small, and the block's
wire to the pin adds to their ratio. The block's diode beside each tile input
(``flow/scripts/tile_diodes.tcl``) does not clear them. The likely cause, by
reasoning and not traced, is that the diode joins the net only through a
layer above the flagged one, which the stricter deck does not count. The
tile's own antenna repair cannot see the block's wire. Two gates exceed 220 (the margin that
``signoff help closing`` allows for this deck); the other four hold buffers
lie between 200.5 and 217.1.

AN1's record read the seventh item as an ``xnor2_1`` on a net inside lane 4
alone, with something at the block adding to that net's area. That was a
misreading of the tile's own coordinates as the block's (commits a71ec7b and
3fdd029). The item is in ``tdec_lane`` and holds for all eight tiles.
``scripts/antenna_net_trace.py`` (commit a71ec7b) on R11's block GDS traces
the same net at lanes 0, 4 and 5: a gate of 0.2009 um2 in the SRAM macro,
and ratios of 0.91 on Metal1, 75.16 on Metal2 and 139.27 on Metal3,
215.34 in all. Every traced shape comes from the tile or its cells, so the
block adds nothing to that net. OpenROAD's ``check_antennas -net net589`` on R11's tile
reads 160.94 at Metal3 for the tile's wiring and passes. The SRAM's LEF
gives the pin an ``ANTENNAMAXAREACAR`` of 54.07 on Metal2 for the macro's own
wiring, which the router's check leaves out: 160.94 + 54.07 = 215.01, against
the deck's 215.34.

The tile alone also fails the stricter deck. ``antenna_strict.py`` on R11's
tile GDS (``--top tdec_lane``, 3 threads, 2 min 9 s, in
``/var/cache/tdec/xnor/tile_strict``) lists the SRAM's flip-flop at 215.3 and
``hold1259`` (``bist_addr[1]``) at 200.2 at Metal4. OpenROAD reads 193.90 on
that net; the deck counts the cell's own Metal1 and the pin shape as well.

The fix, a diode at each tile input pin and at each SRAM pin with 10 or
more of the macro's own wiring (``flow/scripts/pin_diodes.tcl``), is being
built for release 1.3. No result of it is given here.
