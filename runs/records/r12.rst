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

Result
------

``scripts/signoff_all.sh`` (``runs/excerpts/r12_signoff.txt``): 13 of 16
steps passed; it ended at 06:36:17 UTC (3 h 10 min from the first start,
less the 20 min between the stop and the resumption). Failed: the block's
sign-off, the strict antenna deck and the tile-input probe. The figures that
``--record`` wrote are in ``runs/excerpts/r12_signoff.csv``;
``runs/signoff.csv`` keeps release 1.2's (run R11).

- **SIGNOFF PASS tdec_lane**, 29 passed: setup +0.331 ns, hold +0.012 ns,
  3.356 mW; the antenna check and the tile's probe (below) pass.
- **SIGNOFF FAIL tdec_top** on two checks; every other check passes.

  - ``electrical``: 1 pin over its capacitance limit in both modes at the
    slow corner: ``u_sbuf.gen_mem[2].u_mem.u_macro/A_DOUT[51]``, 64.13 fF
    against 64 fF. This is review finding FR-5 (the sample buffer's read
    registers far from ``A_DOUT``), at 62.5 fF in R11.
  - ``clocks``: 6 of 5,735 clock pins over the 150 ps slew limit at the
    typical corner, in both modes; the worst 175.12 ps at
    ``u_ingest.pin_data[7]$_DFF_P_/CLK``.
  - ``antenna`` passes and no longer notes the tiles' inputs as unchecked:
    the tile's abstract carries their gate and diode areas.
  - Setup +0.047 ns (slow corner), hold +0.030 ns; power 90.631 mW with
    each tile at its own run's 3.356 mW; DRC (2,001 s) and LVS pass, so the
    new grid's straps leave no TopVia1 marker (review finding FR3-11).

- The project's checks: decap 4.91% with the tiles, hold buffers 1.72%,
  spare distance 129.5 um (190 groups), floorplan of the tile (10 of 10) and
  of the block (13 of 13), four-state check, scan simulation (69,069 bits,
  two seeds), tdo cone, memory test on the final netlists: pass.
- Strict antenna deck on the block's filled GDS (step 14, 2 threads, about
  14 min): **fail**, 2 gate shapes over 200, one gate: a scan flop's input at
  the block, ``u_sbuf.gen_mem[0].u_mem.dout[25]$_DFF_P_`` near (40.1,
  1,015.1) um, 200.8, flagged from Metal2 up. Release 1.2's block gives 28
  shapes. Its cause was not traced; the router's check leaves out a cell's
  own Metal1, which the kit's deck counts (about 3.9 on ``hold1259`` in
  R11's tile), so a net that the router reads at 197 can read 200.8 here.
- The tile's inputs against a 2,000 um wire each (step 15): the step failed
  in R12, since the script gave KLayout a relative report path, which the
  deck resolves against the probe's folder. With that fixed (commit after
  accfbb7), run by hand on R12's tile views: pass, 0 shapes behind 207 pins.
- IR (sign-off's ``ir``, each tile's current at its supply pins): block VDD
  0.877% (10.5 mV at ``delaybuf_57_clk``), VSS 0.716% (8.59 mV); tile VDD
  0.030%, VSS 0.029%. IR sum 0.907% on VDD and 0.744% on VSS (limit 1.6%);
  at 1.25 times peak-load power 1.134% against 2%. The drop at the tiles'
  pins (``scripts/ir_tiles.py``, step 16): worst tile 6, south row, VDD
  7.304 mV (0.609%), VSS 6.464 mV (0.539%). The block's VDD drop rose from
  R11's 0.692% with the fixed supply pins (trial FP7 estimated 0.91%); it
  keeps 0.32 points of the block's 1.2% share.
- Flat timing passes in both modes at both corners: functional slow setup
  +0.047 ns, hold +0.146 ns; functional fast +2.455 and +0.012 ns; shift
  slow +1.969 and +0.146 ns; shift fast +2.457 and +0.031 ns; no pin misses
  flat that the tile's views pass.
- The scan simulation (69,069 bits, two seeds), the tdo cone, the memory
  test and the four-state check pass on R12's final netlists.

What stays open
---------------

- The block's two sign-off misses and the strict deck's gate want an ECO
  stage on the routed block: a buffer or a smaller load on ``A_DOUT[51]``,
  a stronger leaf clock buffer before ``u_ingest.pin_data[7]`` and its
  neighbours (typical corner), and a diode at the flagged scan flop's input.
  Why the clock slew at the typical corner rose past 150 ps was not traced.
- ``pin_diodes.tcl`` should build plain names, and then one clean
  ``make signoff`` should give release 1.3.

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
