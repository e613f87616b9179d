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

=====  ==================  ==================  ==========================  =========
Trial  Metal3 adjustment   Metal5 adjustment   overflowing gcells          runtime
=====  ==================  ==================  ==========================  =========
CB1    0.15                0.10                1,619 / 201 / 118 / 136 (1)  17 min 5 s
G1     0.10                0.05                1,445 / 78 / 12 / 0 (2)      31 s
G2     0.05                0.00                1,074 / 64 / 5 / 0 (2)       22 s
=====  ==================  ==================  ==========================  =========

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
