Trials G1 to G3: the block's global route without overflow
==========================================================

Trials G1 and G2 global-routed trial CB1's clock-tree database (codebook at
the band's top, ``/var/cache/tdec/t1``, R2's netlist and tile views) as the
flow does (the tiles' diodes, pin access, ``global_route -congestion_iterations
30``), with ``scripts/grt_trial.tcl``, 5 threads each, and no
``-allow_congestion``. Only the horizontal layers' adjustments changed.

Why the horizontal layers
-------------------------

CB1's global route ended 136 gcells over, 169 tracks in all, each gcell by
one or two tracks. In CB1b's report after the repair (477 gcells), 313 are
horizontal and 164 vertical, 266 of them at x = 100 to 200 um (the column's
west ends) and about 190 at x = 800 to 950 um (its east ends). Every net of a
pin channel leaves by one of the channel's two ends, horizontally: no
vertical layer crosses an SRAM. The horizontal capacity of a 7.2 um gcell was
22 to 29 tracks there. The nets in the hot gcells are mostly the repair's
buffer nets (1,941 of 2,980 names in CB1b's report), the sample buffer's
write and read data (267), the broadcast sums to the tiles (83) and the
matched filter's taps.

Cell density by 36 um bins on CB1's clock-tree database: 40% to 90% in the
west strip (x = 0 to 108 um) and east of the column (x = 936 um on), 60% to
100% in the rows under and over the tiles; 2% to 30% in the pin channels.

Metal5 holds no pin of the block's cells, and the grid's straps on it are
already blockages in the router's count. Metal3 carries pin access hops only.

Figures
-------

=====  ==================  ==================  ============================  ==========
Trial  Metal3 adjustment   Metal5 adjustment   overflowing gcells            runtime
=====  ==================  ==================  ============================  ==========
CB1    0.15                0.10                1,619 / 201 / 118 / 136 (1)   17 min 5 s
G1     0.10                0.05                1,445 / 78 / 12 / 0 (2)       31 s
G2     0.05                0.00                1,074 / 64 / 5 / 0 (2)        22 s
=====  ==================  ==================  ============================  ==========

(1) At extra iterations 5, 10 and 15, and at the end (30 iterations, let
through by ``-allow_congestion``). (2) At 5, 10 and 15, and at the end.
Metal2 (0.3) and Metal4 (0.1) stayed. Runtime is the router's own line
(``GRT-0303``); pin access before it took a few minutes.

G2's final usage: Metal2 44.4%, Metal3 51.3%, Metal4 20.3%, Metal5 23.0%;
5.27 m of wire (G1: 5.38 m; 54.1% on Metal3).

The flow takes G2's values (``flow/scripts/fastroute_top.tcl``): G1 ends at
zero as well, but G2 keeps more room for the buffers that the repair at
global route adds, after which every incremental route must also end without
overflow.

Trial G3: repair at global route
--------------------------------

G3 ran the flow's global-route stage (``do-5_1_grt``) on the same clock-tree
database with G2's adjustments, the repair at global route on
(``SKIP_INCREMENTAL_REPAIR = 0``, setup margin 0.3 ns) and antenna repair at
global route on, no ``-allow_congestion``; 5 threads, 17 min in all.

- First route: no overflow (96 s). ``repair_design``: 131 slew and 72
  capacitance faults, 287 buffers on 187 nets, 26 resized; its incremental
  route ended without overflow.
- ``repair_timing``: setup from -1.447 ns (355 endpoints, worst at lane 3's
  ``clock_enable``) to -0.383 ns (193 endpoints) in its own view, 549 cells
  resized, 313 buffers, pin swaps on 145; then 100 hold buffers for 477
  endpoints, most at the sample buffer's ``A_DIN`` (-0.680 ns before).
  Legalising them moved cells by up to 238 um; the incremental route ended
  without overflow.
- Antenna repair: 123 jumpers on 99 nets, 67 diodes, then 1; 0 net and 0 pin
  violations at the end.
- On the written database (``5_1_grt.odb``), the global-route estimate with
  the fitted RC: setup -1.44 ns, TNS -19.4 ns (the flow's own report: -2.18
  ns, TNS -52.4 ns). The worst endpoints are the report unit's
  ``m_axis_tdata`` registers. Their path runs from ``u_report.read_pointer``
  through ``fanout8876`` (buf_1, 0.418 pF, 2.63 ns slew) and ``fanout7545``
  (buf_1, 0.427 pF): both stand in the 60 um strip east of the codebook
  (x = 2,370 to 2,430 um), and their loads lie below the codebook. That strip
  carries the nets of lane 3's pins, which the codebook shadows, round the
  codebook's east end, beside the report unit.

So the global route ends without overflow and the repair runs, but the
codebook's east end is a bottleneck. Commit eb1878b leaves 240 um east of the
codebook at the band's top (run R3b).
