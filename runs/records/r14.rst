Run R14: release 1.4 from a clean checkout
==========================================

Run R14 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 32fd9b5 (``/work/r14``) with an empty build folder
(``/var/cache/tdec/r14``), from 2026-12-26 13:41:04 UTC to 17:14:59 UTC
(3 h 34 min). It builds the frozen design (release 1.3's stages), then ECO 1
on the block's final database, and signs off the tile, the block and the
ECO's configuration.

At 14:22:17 UTC, while the block's tree and routing ran, the clone was moved
to commit 5fcab8c by ``git pull --ff-only``. That commit changes the ECO's
GDS stage (Activ fill kept as release 1.3's, trial EL23 in
``eco/README.rst``), adds step 26 (the GDS files' base layers) to
``scripts/signoff_all.sh``, and changes hand-off, CI, tests and documents.
It changes no input of the frozen design's stages, and the Makefile that
make had read at the start differs from 5fcab8c's only in the ``handoff``
target. The ECO's stages and ``signoff_all.sh`` ran as committed in 5fcab8c.
CI-like run C30 shared the machine from 14:30 UTC, at a lower priority.

What changed since run R13
--------------------------

- ``make signoff`` builds ECO 1 after the frozen design
  (``eco/eco1_layout.mk``) and signs it off with
  ``signoff/tdec_top.eco1.toml`` beside the block's own sign-off; steps 17
  to 26 of ``scripts/signoff_all.sh`` are the ECO's.
- The patched synthesis that the ECO's ``equiv`` reads gives release 1.3's
  name to the ``tdo`` register's input gate (``eco/eco1_names.py``, trial
  EL21).
- The ECO's GDS keeps release 1.3's Activ fill (``eco/eco1_activ.py``).

Repeat of R13
-------------

Every database of the frozen design is byte for byte run R13's (``cmp``):
the tile's ``final.odb`` and abstract and timing views, the block's
``placed.odb``, ``routed.odb``, ``named.odb``, ``eco1.odb`` to ``eco4.odb``,
the last round's ``5_route.odb`` and ``final.odb``, and the block's
``final.v``. The GDS files differ only in their header's date: ``strmxor``
finds no difference between R13's and R14's block GDS. R13's figures
therefore hold for the frozen design (``runs/records/r13.rst``).

The ECO
-------

``make -f eco/eco1_layout.mk eco1-layout`` on 12 threads, 16:04 to
16:12 UTC: the patched synthesis (44,121 cells), its ``tdo`` gate named as
in release 1.3 (``eco1_names.py``), the map onto the 8 spares of groups 6
and 8, 24 nets changed and routed (detailed route 97 s, 0 violations,
``check_antennas`` 0 nets), then the metal fill and release 1.3's Activ
fill (15,615 shapes). Slew at the slow corner on the flow's extraction:
NAND output 0.313 ns, ``RESET_B`` pins 0.698 ns at most. The ECO's
``final.odb`` and ``final.v`` are byte for byte trial EL9's (3 threads),
so the trials on EL9 (``eco/README.rst``) hold for R14's ECO; ET19's 76
seeded reset runs ran on this netlist.

Result
------

``scripts/signoff_all.sh`` (``runs/excerpts/r14_signoff.txt``): **25 of 26
steps passed**; ``make signoff`` ended with exit status 2. ``--record``
wrote the figures of the three configurations to ``runs/signoff.csv``
(``runs/excerpts/r14_signoff.csv``).

- **SIGNOFF PASS tdec_lane**, 29 passed: setup +0.331 ns, hold +0.012 ns,
  3.356 mW, as R13.
- **SIGNOFF PASS tdec_top** (the frozen design), 30 passed: setup +0.044
  ns, hold +0.030 ns, 90.634 mW, as R13.
- **SIGNOFF PASS tdec_top.eco1** (the block with ECO 1), 31 passed: setup
  +0.044 ns (0.043832), hold +0.029 ns (0.029481), 90.637 mW; ``frozen`` 8
  of 8 (0 cells added, removed, resized or moved; 40 nets rerouted; the one
  allowed change is the spare flop's clock), ``equiv`` 6 of 6, ``rtl`` 7 of
  7, ``crossings`` 12 of 12, drc 3 of 3 (3,059 s on 6 threads), lvs 11 of
  11, gatesim 24 of 24, mutants 2 of 2 (survivors 21, 93, 97 and 106), IR
  0.877% (VDD).
- The ECO's steps: spare distance without groups 6 and 8, 129.5 um at most
  (188 groups); reset bench on the patched RTL, 11 of 11 runs and 76 of 76
  seeded runs, no listed miss; on the ECO's final netlists the reset bench
  (11 of 11 runs, 734 s), the scan simulation, the memory test and the
  four-state check; IR sum 0.907%; flat timing as the frozen block's (func
  slow setup +0.044 ns, func fast hold +0.012 ns, shift fast hold +0.031
  ns); IR at the tiles' pins as R13; the GDS files' base layers, 0 base
  layers differ and 13 metal and via layers do (5,749 shapes of the XOR).
- The frozen design's steps 3 to 16 pass with R13's figures.
- Step 22, the strict antenna deck on the ECO's GDS, **failed**:
  ``antenna_strict: klayout failed (0)``. The deck ran to its end, and
  KLayout then could not write its report: the step gave a relative
  ``--out``, and KLayout takes a relative report path from the input GDS's
  folder (``build/eco1/tdec_top//build/eco1/antenna_strict/...``). Step 14
  passes an absolute path, and trial W1 did too. Commit fd4d0e8 makes both
  paths absolute in ``scripts/antenna_strict.py``. The step run again alone
  with that script from R14's clone, with the same relative ``--out``
  (17:00 to 17:17 UTC, 2 threads): PASS, 0 gate shapes over 200 with the
  tiles' copies counted.

Run R14b: make signoff again with step 22's fix
-----------------------------------------------

After REL14 and H9, R14's clone was moved to commit f987be3 (step 22's
script fixed in fd4d0e8, and documents), and ``make signoff FLOW_CORES=12
CORES=12`` ran again in R14's build folder, from 17:55:15 to 18:51:43 UTC
(56 min). Every stage was up to date by content: make rebuilt nothing and
went straight to ``scripts/signoff_all.sh``
(``runs/excerpts/r14b_signoff.txt``): **26 of 26 steps passed**, exit
status 0. SIGNOFF PASS at ``tdec_lane`` (29), ``tdec_top`` (30) and
``tdec_top.eco1`` (31 passed), with R14's figures (``runs/signoff.csv``
unchanged by its ``--record``); step 22 passes with 0 gate shapes over 200.

Stage times (file times in the build folder)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
   * - synthesis, both levels
     - 13:42:15
   * - tile: placement and tree
     - 13:45:14
   * - tile: routing
     - 13:48:44
   * - tile: ECO, fill, GDS, views
     - 13:53:20
   * - block: placement
     - 14:02:20
   * - block: tree, global and detailed route
     - 15:07:51
   * - block: ECO, five rounds
     - 15:59:58
   * - block: fill and GDS
     - 16:04:20
   * - ECO 1: patched synthesis, layout, fill and GDS
     - 16:12:57
   * - ``signoff_all.sh``: tile's sign-off
     - 16:16:04
   * - ``signoff_all.sh``: block's and ECO's sign-offs side by side
     - 17:02:13 and 17:07:19
   * - ``signoff_all.sh`` (26 steps)
     - 17:14:59

Release
-------

``signoff run --release`` on R14's databases is run REL14
(``runs/excerpts/rel14_release.txt``), in R14's clone at 5fcab8c, 17:17 to
17:50 UTC, the tile on 2 threads and the block's two configurations on 5
each side by side: SIGNOFF PASS at ``tdec_lane`` (30 passed), ``tdec_top``
(31 passed) and ``tdec_top.eco1`` (32 passed). ``record`` compares each
run's figures with R14's rows in ``runs/signoff.csv``.

The hand-off views are run H9 (``make handoff FLOW_CORES=2``, 17:31 to 17:39
UTC beside REL14's block runs, 8 min 8 s): the tile's views from its own
databases and the block's from ECO 1's. The block's abstract is run H7's
line for line; the four stand-alone SDCs read in plain ``sta`` with no
warning or error.
