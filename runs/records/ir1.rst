Trial IR1: the tiles' current in the block's IR analysis
========================================================

Review findings FR-3 and FR3-4 hold that sign-off's block analysis draws no
current at the eight ``tdec_lane`` tiles, since the tiles' timing views carry
no power. This trial reads what run R11's sign-off did, and then tries the
tiles' power in their Liberty views. Build: a copy of R11's build in
``/var/cache/tdec/ir``, commit 5a378b7, 4 threads.

What sign-off does with a tile
------------------------------

Sign-off gives each copy of a hardened block the power of the block's own
sign-off run (``signoff help layout``, ir: ``macro_mw``, "default for a
hardened block: its own run's"). R11's files show it at both checks:

- ``power/instances.tsv``: the eight ``tdec_lane`` instances read 0 W from
  their Liberty views. The instances sum to 63.542 mW. The check's
  ``power_mw`` is 90.279 mW, with the note "each tdec_lane counts with the
  3.342 mW of its own run": 63.542 + 8 x 3.342 = 90.279 mW.
- ``ir/VSS.tcl`` and ``ir/VDD.tcl``: the per-instance power list gives each
  ``gen_lane[i].u_lane`` 3.342 mW. The list sums to 90.277 mW, and the
  solver's log reads a total power of 90.3 mW on each net.
- The solver, OpenROAD's PSM, joins an instance's supply node to a node at
  the centre of each of its supply pin shapes (public OpenROAD source,
  ``src/psm/src/ir_network.cpp``; not compared with the installed build). A
  tile's current therefore enters the block's grid at its Metal5 supply pins,
  under the TopMetal1 straps. ``ir/NET.voltage.csv`` holds one node for each
  tile, and trial IR1 below moves it with the tile's current.

R11's block drops (VSS 0.777%, VDD 0.692%) and power (90.279 mW) therefore
include the tiles' 26.738 mW. The statements that they leave the tiles out
(Design review, findings FR-3 and FR3-4; Chugach-TDEC integration notes,
IR drop; Chugach-TDEC floorplan, IR drop; the README's targets table) do not
hold for R11.

Trial IR1: the tile's power in its Liberty views
------------------------------------------------

Each view of R11's tile got a ``cell_leakage_power`` equal to the tile's
peak-load power: 3.342 mW at the typical corner (sign-off's ``tdec_lane``
report, R11), and at the slow and fast corners that figure scaled by the
square of the supply, 2.707 and 4.044 mW (scaled, not measured). sta reads
the three views. The script and the modified views are in
``/var/cache/tdec/ir/trial_ir1``. Then::

    signoff run signoff/tdec_top.toml --only power,ir --out /var/cache/tdec/ir/so_top -j 4

power and ir ran without the other groups: 186 s and 293 s, SIGNOFF
PARTIAL. Results:

- power_mw 117.02 mW (R11: 90.279). The instances now read 3.342 mW for each
  tile, and sign-off still adds the tile's own run. Each tile counts twice
  (6.684 mW). leakage_power_mw rose from 0.015 to 26.752 mW.
- VSS 0.88158% (10.579 mV) at ``clkbuf_7_6_0_core_clk_regs`` (940.56,
  770.73 um), the same cell as R11's worst.
- VDD 0.82242% (9.868 mV) at ``clkbuf_4_1_0_core_clk_regs`` (954.48,
  616.65 um).

The method double-counts the tiles, and is not kept. The views in the build
copy were restored to R11's. Setting ``power.macro_mw`` of the tile to 0 would
stop the double count, but it would only replace the tile's own run by a copy
of its figure in the views, with scaled figures at slow and fast.

The trial measures the tiles' share by superposition, since the analysis is
linear and IR1 draws the tiles' current twice. At R11's worst VSS node
(``clkbuf_7_6_0_core_clk_regs``) the eight tiles give 10.579 - 9.322 =
1.257 mV (0.105%). At R11's worst VDD node (``clkbuf_leaf_610_core_clk_regs``)
they give 9.868 - 8.309 = 1.559 mV (0.130%). Without the tiles, R11's block
would read about 8.07 mV (0.672%) on VSS and 6.75 mV (0.563%) on VDD.

Figures with the tiles' current (run R11, peak-load workload ``test=peak``,
typical corner)
-----------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - VSS
     - VDD
   * - Block, power
     - 90.279 mW: own cells and memories 63.542 mW, tiles 8 x 3.342 mW
     - same
   * - Block, worst drop (budget 1.2%)
     - 0.777% (9.322 mV), ``clkbuf_7_6_0_core_clk_regs`` (940.56, 770.73 um)
     - 0.692% (8.309 mV), ``clkbuf_leaf_610_core_clk_regs`` (971.28, 615.63 um)
   * - Block, drop at the worst tile's pins
     - 0.497% (5.968 mV), tile 6 (south row, centre 1,524.00, 211.02 um)
     - 0.492% (5.908 mV), tile 6
   * - Tile, worst drop (budget 0.4%)
     - 0.030% (0.364 mV), ``clkload11``
     - 0.035% (0.415 mV), ``clkbuf_leaf_75_lane_clk_regs``
   * - Sum (limit 1.6%)
     - 0.807%
     - 0.727%

The drop at a tile's pins is the solver's value at the tile's pin node, in
``ir/NET.voltage.csv``. The south row's tiles (4 to 7) read 3.9 to 6.0 mV,
the north row's 1.4 to 3.5 mV on VSS. The block's worst lies in the central
band, between the rows, not at a tile. The project's IR sum adds the two
levels' worse rails: 0.777% + 0.035% = 0.811%. At 1.25 times peak-load power
the block reads 0.971% and that sum 1.014%, against 2%. The block keeps 0.42
points (5.1 mV) of its 1.2% share, so no change to the grid is proposed.

The project's IR sum
--------------------

``scripts/checks/check_ir_sum.py`` (step 12 of ``scripts/signoff_all.sh``)
now also fails when the top's report does not count the tile with the power
of the tile's own report, within 1%, or when the two levels' supply nets
differ. It prints the per-rail sums. On R11's reports: PASS, 0.811%, VDD
0.727%, VSS 0.807%. The earlier script passed a top report without the tile
note (``tests/cases/checks/ir_top_no_tiles.json``, 1.500%); the new one fails
it, and ``tests/test_checks.py`` holds three such cases.
