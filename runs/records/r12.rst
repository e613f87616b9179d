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
