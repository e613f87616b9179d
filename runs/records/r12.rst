Run R12: release 1.3 from a clean checkout
==========================================

Run R12 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 0d6bacb (``/work/r12``) with an empty build folder
(``/var/cache/tdec/r12``), from 2026-12-26 03:26:36 UTC. Nothing was pulled
into the clone while it ran, and no stage was restarted. A first start at
8b145cf stopped after 26 min at the block's global route (a Tcl variable
clash between ``tile_diodes.tcl`` and ``pin_diodes.tcl``); commit 0d6bacb
fixed it, and R12 started again from an empty folder. CI-like run C26a ran
beside it for its first 22 min, at the lowest priority.

What changed since run R11 (release 1.2)
----------------------------------------

- Antenna diodes placed with the rows, in line with each pin, and joined to
  their nets before global route (``flow/scripts/pin_diodes.tcl``): at every
  input of the tile (207) and of the block (27), and at each SRAM input whose
  own wiring, by its LEF, is 10 or more (22 in the tile, 110 at the block).
  Trials AT1 to AT4 (``runs/records/at.rst``).
- The tile's abstract carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on
  each input (``flow/scripts/lef_antenna.py``), so that sign-off's
  ``antenna`` at the block checks the tiles' inputs.
- The block's supply pins at fixed places, and no TopMetal1 strap across a
  macro or halo edge; the ECO no longer removes overlapping TopVia1 arrays
  (review findings FR-10 and FR3-11, trial FP7, ``runs/records/fp2.rst``).
- ``make signoff`` adds the strict antenna deck on the block's GDS, the
  tile-input probe and the drop at the tiles' pins (steps 14 to 16 of
  ``scripts/signoff_all.sh``).
- Header comments of ten flow scripts cut; run history moved to ``runs/``.

The restart at the ECO
----------------------

The run stopped at 04:42:53 UTC, at the block ECO's first extraction:
sign-off's SPEF reader refused 84 antenna-diode names that
``pin_diodes.tcl`` builds from ``gen_mem\[k\]`` with backslashes before
underscores (STA-1670). Commit accfbb7 added a stage before the ECO,
``named.odb`` (``flow/scripts/spef_names.tcl``), which makes those names
plain and changes nothing else. The clone was brought to accfbb7 and
``make signoff`` ran again in the same build folder at 05:02:21 UTC. Every
stage before the new one was skipped, since no input of theirs changed
(accfbb7 changes the Makefile and adds a script outside the stamps of the
earlier stages). R12's databases are therefore what ``make signoff`` at
accfbb7 builds from an empty folder, if the flow repeats itself, as run R11
repeated R10 byte for byte; that was not run. ``pin_diodes.tcl`` still
builds the names with backslashes: making them plain where they are made
would change the block's names from placement on, and is left for the next
rebuild.

Stage times (file times in the build folder)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Figures
   * - synthesis, both levels
     - 03:28:27
     - tile 6,930 cells; block 44,096 cells
   * - tile: floorplan, placement and tree
     - 03:30:28
     - 207 diodes at the inputs, 22 at the SRAM's pins; after the tree
       setup +0.031 ns, hold +0.050 ns (flow)
   * - tile: routing
     - 03:33:51
     - 228 diodes joined, 1 removed (``A_DLY``, on a tie cell)
   * - tile: ECO, fill, GDS, views
     - 03:38:07
     - ECO before: setup -0.283 ns, hold +0.012 ns (sign-off's
       extraction); after: +0.456 and +0.032 ns (flow's extraction); the
       abstract carries antenna areas on all 207 inputs
   * - block: placement
     - 03:46:56
     - 27 diodes at the inputs, 110 at the SRAMs' pins; setup -5.846 ns
       before repair
   * - block: tree, global and detailed route
     - 04:42:37
     - 132 diodes joined, 5 removed (``A_DLY``); 1,944 diodes at the tiles;
       global route: no overflow, -0.05 ns after its repair (flow);
       detailed route: 0 violations after antenna repair
   * - block: ECO, five rounds
     - 05:47:26
     - before each functional round (sign-off's extraction): -0.355,
       +0.058, +0.019, +0.017 ns; hold +0.024 to +0.030 ns
   * - block: fill and GDS
     - 05:55 (about)
     - fill 338 s
