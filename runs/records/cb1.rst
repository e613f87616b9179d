Trial CB1: why the block reads -7 ns routed, and the codebook at the band's top
===============================================================================

Trial CB1 looked for the gap between the block's estimate after its clock
tree (-0.945 ns, run R2) and sign-off's extraction of R2's routed database
(-7.060 ns, TNS -299.5 ns), and tried one fix for it up to global routing.
Build folders ``/var/cache/tdec/t1`` (flow as committed) and
``/var/cache/tdec/t1b`` (the same, with repair at global route), both from
R2's tile databases and R2's synthesis of the block; 8 threads for placement
and tree, 7 for each global route.

Diagnosis on run R2
-------------------

Slow corner alone, func SDC, sign-off's SPEF of R2's routed database:

- The worst path (-7.060 ns) is the scorer's own: ``score_rd_data[16]`` to
  ``u_score.a_even[1][11]``. Its last gate, ``_38740_`` (nor4_1), drives
  397 fF with a fanout of 1 and takes 7.677 ns. The driver stands at
  (2,048.6, 725.8) um, below the codebook (y 812.76 to 931.54 um), and the
  flop at (2,048.2, 956.3) um, above it: 230 um apart, 1,813 um of routed
  wire.
- An SRAM blocks Metal1 to Metal4, and Metal5, the one layer over it, runs
  across. No net crosses a 784 um SRAM upright; it goes round one end.
- 331 nets of R2's block have pins both above and below the codebook within
  its width; 113 to 134 nets so straddle each sample-buffer SRAM. Above the
  codebook stood 7,674 cells, 407 of them the scorer's flops (447 below), 842
  the report unit's.
- The placement estimate does not see the detour and the global route does:
  R2's global-route database reads -0.72 ns (TNS -0.88 ns) on the placement
  estimate and -5.67 ns (TNS -118.0 ns) on the global route's, with the
  fitted RC. The block's flow repairs nothing at global route
  (``SKIP_INCREMENTAL_REPAIR = 1``), so the detours reached the router
  unrepaired. The sample buffer's address paths (-5.814 ns) are the same
  kind: o21ai_1 gates into 244 to 316 fF.

The change
----------

``flow/floorplan.py --codebook top`` (``make CODEBOOK=top``): the codebook
lies at the band's top, pins facing down to the scorer, with a 102 um
channel between it and the north tile row. A hard placement blockage covers
the channel but for two rows under the tiles' halo, where the diodes at the
tile pins go. The shadowed tile pins' nets (lane 3's and part of lane 2's)
run along the channel to the codebook's ends. The default stays ``middle``,
R2's floorplan, which it writes unchanged.

Figures
-------

================================  ================  ================  ====================
Database                          R2                CB1               CB1b (repair at GRT)
================================  ================  ================  ====================
placed, before repair             -5.551 ns         -5.092 ns         as CB1
after tree, placement estimate    -0.72 ns (1)      -0.36 ns          as CB1
global route, its own estimate    -5.67 ns          -3.46 ns          -0.314 ns (2)
global route TNS                  -118.0 ns         -26.5 ns          -2.6 ns (2)
overflowing gcells at the end     7                 136 (169 tracks)  477 (3)
global route time                 4 min 11 s        17 min 5 s        16 min 52 s, then 18 min 50 s of repair
================================  ================  ================  ====================

(1) R2's global-route database with the placement estimate; the flow's own
line after the tree read -0.945 ns. (2) The repair's own final line
(``repair_timing``, 19 endpoints left, worst ``u_peak.candidate_value[22]``),
after 366 buffers for 164 slew and 103 capacitance faults and 85 setup
buffers. (3) The count in CB1b's congestion report (``congestion.rpt``), the
same route as CB1's on 7 threads; why it differs from CB1's 136 was not
found.

The codebook's move takes the vertical detours out: the global route's
estimate is 2.2 ns better and its TNS a fifth of R2's. The repair at global
route then brings the estimate to -0.314 ns. But the overflow grew from 7 to
136 gcells, all at the two ends of the sample buffer's column (x = 100 to
150 um and 850 to 950 um) and south of it (y = 400 to 470 um): the cells
that stood above the codebook moved toward the band's middle, beside the
column's pin channels (picture below). The global route took four times as
long.

.. image:: ../img/tdec_top_congestion_cb1.png

Figure: trial CB1's global route, the band from y = 400 to 1,229 um, in the
colours of doc/floorplan.rst; black: the 136 gcells that overflowed at the
router's last iteration.

Not done: detailed routing, ECO, sign-off. By the rule that detailed routing
starts only with no overflow, CB1 stops here. The floorplan stays ``middle``
by default.

Next: keep the codebook at the top and give the column's ends room (a soft
blockage or a lower density beside the pin channels' mouths, where the
overflow lies), and repair at global route (CB1b) so that the router starts
near timing.
