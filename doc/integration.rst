Chugach-TDEC integration notes
==============================

Chugach-TDEC reaches the chip as one hard block, ``tdec_top``, 2,440.32 x
1,629.18 um, with its eight lane tiles (``tdec_lane``) and 13 SRAMs inside it.
Signals enter on Metal3 at the west and east edges. Each supply enters at five
TopMetal1 pins on the north edge, at fixed places. The block uses Metal1 to
Metal5 for signals and Metal5 and TopMetal1 for its grid, and leaves TopMetal2
to the chip.

These notes describe release 1.4: release 1.3's layout with ECO 1, a
metal-only change for the resets (``eco/README.rst``). Unless a figure names
another run, it comes from run R14 (``make signoff`` from a clean checkout and
an empty build folder; see the README for its commits), the run of release
1.4: SIGNOFF PASS at ``tdec_lane``, at ``tdec_top`` (the frozen design) and at
``tdec_top.eco1`` (the block with ECO 1), 25 of 26 steps of ``make signoff``
(step 22, the strict antenna deck on the ECO's GDS, failed on its own report
path; after its fix, run R14b passed all 26 steps on R14's databases). R14's
frozen databases are byte for byte run R13's, the databases of release 1.3.
The views are those of run H9, from the ECO's databases (see Views). The
outline, the signal pins, the supply pins, the tile rows and the band are
those of release 1.3.

Changes in revision B
---------------------

Revision B (Chugach-TDEC revision B: area recovery) changes the RTL to shrink
the block. It has no signed-off layout yet, so every layout figure in these
notes is release 1.4's unless this section gives it. Its ports and registers
are release 1.4's. What changes for the chip:

- Outline. Revision B's die is 2,321.28 x 1,549.80 um (release 1.4:
  2,440.32 x 1,629.18 um), the outline that 56% and the band's ceiling give
  the netlist with every mend of revision B (commit 6cdce5c). Pins keep
  their sides.
- Supply taps. The five TopMetal1 pins of each rail lie on the north edge,
  28 um wide and 10 um deep, centred 32 um west (``VDD``) and 32 um east
  (``VSS``) of (2k + 1)/10 of the die's width, k = 0 to 4: ``VDD`` at x =
  200.13, 664.38, 1,128.64, 1,592.90 and 2,057.15 um, ``VSS`` at 264.13,
  728.38, 1,192.64, 1,656.90 and 2,121.15 um (pin centres, run R27's
  floorplan).
- Power at peak load: 116.013 mW, about 96.7 mA a rail (run R27, see IR
  drop). Views and clock latency come with release 2.0's run.
- Behaviour at the ports (interface specification, Where requests meet): a
  ``WRITE`` packet's writes take effect together at its last beat; a
  memory-test request while a test runs is ignored, and a window whose last
  sample is taken as a test would start is decoded first; the test holds
  ``busy`` for 2,568 cycles, and every fail flag reaches the ``tck`` side
  before ``done``. A ``FLUSH`` header taken as a memory test is chosen still
  gives its framing-error word. Release 1.4 has none of these five mends
  (design review RB4).
- Lane count and lane spacing. Lanes whose centres lie a multiple of fs/16
  apart see the same tag: at ``DPHI`` = 512 lanes 8 apart at ``LANES`` 9 and
  10, and at any ``LANES`` once ``LANES DPHI`` exceeds 4,096 (at 8 lanes from
  ``DPHI`` = 513). The tracker finds which lane holds the tag, and
  the report, the amplitude and the canceller use that lane (specification,
  Track, Alias). Release 1.4 built at ``LANES`` 9 or 10, or run with such a
  ``DPHI``, reports such a tag in the other lane and may leave it in the
  buffer (design review RB5, RB6). At the planned 8 lanes and ``DPHI`` = 512
  no two lanes alias.
- Codeword twins. A codeword ``c`` and its twins ``c ^ 0xAAAA`` and
  ``c ^ 0x5555`` score equal values with opposite half turns; the scorer
  takes the one whose half turn is the tracker's preferred one
  (specification, Score). Release 1.4 takes the lower index, so it reports
  a tag by its twin's index, half a turn a pulse off, when the twin lies
  below it in the codebook (design review RB6).

- Clock ratio. ``clk`` must run at least 5.85 times as fast as
  ``s_axis_aclk``, 99.5 MHz at a 17.0 MHz sample clock, in place of
  release 1.4's 5.25 (89.3 MHz). This is an interface change against release
  1.4 (design review RB-2). A chip that ran release 1.4 between the two
  ratios must raise ``clk``. See Clocks.
- Timing at the ports. A decode takes longer (11,699 cycles on the peak
  workload against 10,758), so the order of read-back and framing-error words
  against a window's packet, the drop counts in a window-end word, whether a
  codebook write falls inside a search, and the start of a held memory test
  can differ from release 1.4 for the same stream, within the interface's
  rules (design review RB-3; interface specification, Where requests meet).

Changes since release 1.3
-------------------------

Release 1.3 is run R13 with the views of run H7. Release 1.4 changes the
block's wiring only: no cell is added, removed, resized or moved, and the
base layers of the GDS are release 1.3's (sign-off's ``frozen`` check and
the project's GDS comparison, run R14). What changed for the chip:

- Resets (interface specification, Resets). ``rst_n`` now resets the core
  in any state of the TAP: it clears test mode, scan enable, the test clock
  enable and the memory-test request, and the ``tck`` side's copies of the
  memory test's status, through the new net ``control_rst_n`` (``trst_n``
  AND ``rst_n``). With ``rst_n`` alone at power-up, ``m_axis_tvalid`` is 0
  from the first ``clk`` edge, and no memory test starts. The sample side's
  reset synchroniser has three stages: the first beat taken after release
  is the one on the 4th ``s_axis_aclk`` edge (the 5th when release falls
  within the recovery time of the first edge). ``trst_n`` still resets the
  TAP alone, and ``tdo`` and ``tdo_en`` still need ``trst_n`` (or five
  ``tck`` cycles with ``tms`` high) to be known.
- Spare cells. ECO 1 uses 8 spares of groups 6 and 8, near the TAP at the
  west edge: ``spare_g08_nand_a`` (``control_rst_n``), ``spare_g06_inv``,
  ``spare_g08_inv`` and four ``sg13g2_nor2_1`` (``spare_g06_nor_a``,
  ``spare_g06_nor_b``, ``spare_g08_nor_a``, ``spare_g08_nor_b``), which drive
  the 36 reset pins in six branches, and ``spare_g06_flop``, the sample
  reset's third stage, clocked from the sample clock's tree. Groups 6 and 8
  keep their two muxes, three NAND2 and ``spare_g08_flop`` free, but count
  as used; every cell still lies within 150 um of another whole group
  (129.5 um at most, run R14).
- Scan. The spare flop joins no scan chain: the chain is release 1.3's
  (9,849 bits). The cost is at most 38 stuck-at pin faults not tested by
  scan (56 per million of the block's pin faults; ``eco/README.rst``).
- Timing and power (run R14, ``tdec_top.eco1``): setup +0.044 ns,
  hold +0.029 ns, power 90.637 mW; release 1.3: +0.044 ns,
  +0.030 ns, 90.634 mW. These powers average the whole run of case
  ``peak``, not peak load (see IR drop).
- Views: the block's netlist, SPEF and timing models carry the ECO's nets;
  its GDS differs from release 1.3's on Metal1 to Metal5 and their vias and
  fill only; the abstract, pins and outline are release 1.3's (run H9).

Changes in release 1.3
----------------------

Release 1.2 is run R11 with the views of run H5. What changed for the chip:

- Supply pins. The ten TopMetal1 pins sit at fixed places, 488.06 um apart
  (review FR-10, trial FP7, see Supplies). They no longer move with
  ``LANES``. The block's grid has 54 TopMetal1 straps (release 1.2: 52).
- Antenna diodes at the inputs. An ``sg13g2_antennanp`` diode sits in line
  with every input pin: 207 in the tile and 27 at the block's inputs (run
  R13). A diode also sits at each SRAM input whose own wiring is 10 or more by
  the SRAM's LEF: 21 in the tile and 105 at the block (run R13; the SRAMs'
  ``A_DLY`` is tied and keeps none). The method is that of trials AT1 to AT4.
  A chip wire on a block input thus meets a diode at the pin. The probe with a
  2,000 um wire on each input ran on the tile's 207 inputs (run R13: 0 gate
  shapes), not on the block's.
- Antenna areas on the tile's abstract. The flow's tile abstract
  (``build/tdec_lane/views/tdec_lane.lef``) carries ``ANTENNAGATEAREA`` and
  ``ANTENNADIFFAREA`` (the diode, 2.0154 um2) on each of its 207 inputs
  (run R13). Sign-off's ``antenna`` at the block therefore checks the
  tiles' inputs. The hand-off abstracts carry the same areas, and the block's
  abstract carries them on its 27 inputs (run H7; run H6's had none).
- The block ECO's last round (the shift-mode hold round) mends what the rounds
  before leave near a limit (trials L1 and L2, run R13): 2 clock buffers
  (``sg13g2_buf_16``) near 12 ``u_ingest`` registers at the west edge, a
  buffer at 10 of 320 SRAM outputs over 57.6 fF at the slow corner, 6 hold
  buffers, and 25 diodes at gate pins within 10% of the kit's antenna ratio by
  the router's own count. The worst clock slew at the typical corner is 71.8
  ps, the worst SRAM output load 57.53 fF against 64 fF (run R13).
- The kit's antenna deck made stricter lists 0 gate shapes on the block's
  filled GDS with the tiles' copies counted (run R13; release 1.2: 28).
- The block's setup slack is +0.044 ns, its hold slack +0.030 ns and its
  power 90.634 mW, averaged over the whole run of case ``peak`` (run R13;
  release 1.2, run R11: +0.182 ns, +0.033 ns, 90.279 mW). The IR drop on
  VDD rose with the fixed pins.
- The hand-off SDCs name new reference registers, with new mean clock
  latencies (runs H6 and H7, see Clocks and Constraints).
- The outline, the signal pins, the RTL and the flow's constraints
  (``flow/sdc/``) are those of release 1.2. The clocks, resets, port
  budgets and test access are therefore unchanged.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/tdec_top``
and ``build/handoff/tdec_lane`` (``scripts/handoff.sh``). They are built from
each level's ``final.odb`` and ``final.gds``. The views are generated files and
are not committed.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``tdec_top`` or ``tdec_lane``)
     - Contents
   * - ``LEVEL.gds``
     - the filled layout, the flow's ``final.gds``
   * - ``LEVEL.lef``
     - abstract: outline, signal pins, the supply pins, and a blockage over the
       whole outline on every layer that the level uses (Metal1 to TopMetal1 for
       the block, Metal1 to Metal5 for the tile), none on TopMetal2. Each
       input carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``: the gates
       and the diode behind it (run H7: 207 inputs on the tile, 27 on the
       block)
   * - ``LEVEL.slow.lib``, ``LEVEL.typical.lib``, ``LEVEL.fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, with the
       tiles and SRAMs at the same corner
   * - ``LEVEL.v``
     - netlist without fill and decap cells, for simulation and timing. The
       antenna diodes stay, because the extraction names their pins
   * - ``LEVEL.physical.v``
     - netlist of every cell with its supply pins, for LVS
   * - ``LEVEL.slow.spef``, ``LEVEL.fast.spef``
     - parasitics with the slow and fast corners' capacitance, the extraction
       that sign-off times
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, made from ``flow/sdc/`` (see Constraints)

Each Liberty view is written in an OpenROAD session of its own corner. With
several corners loaded, the fast view took the slow corner's clock-to-output.
The models are written without driving cells, because
``write_timing_model`` would add the clock port's driver to every arc. They
carry timing only, no power. ``rst_n`` and ``trst_n`` appear in the block's
models with setup and hold arcs to the clocks whose registers they reach. The
block's own constraints bound them without a clock instead (see What the chip
drives and loads).

The views need the final databases of both levels. To build them from a run's
results that were copied into the build folder, keep make from rebuilding the
databases::

    make handoff FLOW_CORES=1 RUN="R13 (commit 26b028e)" \
      -o $PWD/build/tdec_top/final.odb -o $PWD/build/tdec_lane/final.odb

Release 1.4's views are run H9, built from run R14's databases in R14's own
clone and build folder::

    make handoff FLOW_CORES=2 RUN="R14 (release 1.4, ECO 1)"

The block's views come from ECO 1's databases (``build/eco1/tdec_top``,
``HANDOFF_ECO=eco1``, the default), the tile's from its own. It took 8 min 8
s, on 2026-12-26 from 17:31:14 to 17:39:22 UTC, beside run REL14's block and
ECO sign-offs on 10 threads (tile 122 s, block 343 s, the four ``sta`` reads
18 s). All four stand-alone SDCs read in plain ``sta`` with no warning or
error. The block's abstract is H7's line for line; its netlist, SPEF, timing
models and GDS carry the ECO, and its SDCs name the reference registers of
the ECO's layout (the core's is ``u_score.b_code[1][3]``).

Run H6 built the views of release 1.3 from run R13's databases, in R13's own
clone (commit 26b028e) and build folder::

    make handoff FLOW_CORES=3 RUN="R13 (release 1.3, flow at commit 26b028e)"

It took 5 min 9 s, on 2026-12-26 from 11:36:57 to 11:42:06 UTC (the dates
around make and the views' file times), beside run REL13's block sign-off on
10 threads (load 11.3 on 15 cores at its end). The steps took 32 s for the
tile, 254 s for the block and 20 s for the four ``sta`` reads. All four
stand-alone SDCs read in plain ``sta`` with no warning or error. The scripts
of the hand-off are those of release 1.2. Run H5 had built release 1.2's views
from run R11 at commit 064863b in 3 min 49 s on four threads; runs H1 to H4
built earlier views in 2 min 51 s to 5 min 46 s (H1: one thread, at most 0.9
GB of memory). make prints each step's time, and each step's log is in
``build/handoff/LEVEL/logs``.

H6's abstracts carried no antenna areas (``scripts/handoff.sh`` wrote them
with ``write_abstract_lef`` alone). From commit 129b95e the hand-off dumps
each pin's loads and adds the areas with ``flow/scripts/lef_antenna.py``,
as the flow does for the tile's own abstract. Run H7 built the views again
from R13's databases with those scripts, in R13's clone and build folder,
with the two hand-off scripts of 129b95e copied in for the run and taken
out after it::

    BUILD=/work/r13/build CORES=3 RUN="R13 (release 1.3, flow at commit 26b028e; hand-off scripts of 129b95e)" bash scripts/handoff.sh

It took 5 min 15 s, on 2026-12-26 from 12:26:36 to 12:31:51 UTC, alone but
for other runs on up to 4 threads. The steps took as in H6 within a
few seconds (tile 55 s, block 245 s, the four ``sta`` reads 21 s); the
antenna step took under 1 s a level. ``tdec_lane.lef`` carries the same 621
antenna lines as the flow's tile abstract, and ``tdec_top.lef`` 81 on its 27
inputs (a gate area, a diode area and the oxide model each). All four SDCs
read in plain ``sta`` with no warning or error. H7's views replace H6's in
the build folder.

.. list-table:: Run H6 step times, three threads (make's output)
   :header-rows: 1

   * - Step
     - ``tdec_lane``
     - ``tdec_top``
   * - extraction at three corners (``signoff run --only parasitics``)
     - 17 s
     - 126 s
   * - two SDCs
     - 8 s
     - 68 s
   * - three Liberty views
     - 7 s
     - 53 s
   * - abstract and netlists
     - under 1 s
     - 7 s
   * - reading both SDCs in ``sta``
     - 2 s
     - 18 s

Outline and placement
---------------------

The LEF origin is the lower-left corner of the die. The block is placed in
R0, so that the supply pins face north, the sample stream and the TAP west,
and the report stream east, as the specification places them.

.. list-table:: Run R13's plan at ``LANES`` = 8 (its ``floorplan.json``): the
   die, rows and band of trial FP5 (the floorplan generator at commit 50356b4
   on run R8's synthesis statistics), the same in runs R9 to R13
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
   * - die (LEF ``SIZE``)
     - 0, 0
     - 2,440.32, 1,629.18
   * - core rows
     - 9.60, 7.56
     - 2,430.72, 1,621.62
   * - north tile row (lanes 0 to 3, R0)
     - 9.60, 1,209.60
     - 2,430.72, 1,621.62
   * - central band
     - 9.60, 443.58
     - 2,430.72, 1,185.60
   * - south tile row (lanes 4 to 7, MX)
     - 9.60, 7.56
     - 2,430.72, 419.58

A tile is 598.08 x 412.02 um (trial FP5, runs R9 to R13). The die is
1.498:1 (the core is 1.5:1), was set at RTL freeze, and never grows. The
derivation is in the floorplan notes (Chugach-TDEC floorplan, Sizes). Run
R8's layout, release 1.0 (run H3), had the older tile of 598.08 x 400.68 um:
the north row from y = 1,220.94 um, the south row up to y = 408.24 um, and
the band from 432.24 to 1,196.94 um. The die and the signal pins are the
same in both.

Pins
----

Every signal pin is a Metal3 rectangle of 1.0 x 0.3 um at the die's edge, on
a pitch of 2.52 um, with one empty place between groups. The y figure is the
pin's centre, from the floorplan generator's output
(``build/tdec_top/floorplan/floorplan.json``), the same in runs R1, R3c, R8
and R9 to R13 and in trials P1 and FP5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, south to north
     - Layer
     - y (um)
   * - west (x = 0)
     - ``rst_n``, ``clk``
     - Metal3
     - 811.86, 814.38
   * - west
     - ``s_axis_aclk``
     - Metal3
     - 819.42
   * - west
     - ``s_axis_tdata[0]`` to ``[15]``
     - Metal3
     - 821.94 to 859.74
   * - west
     - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - Metal3
     - 862.26, 864.78, 867.30
   * - west
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``
     - Metal3
     - 872.34 to 884.94
   * - east (x = 2,440.32)
     - ``m_axis_tdata[0]`` to ``[63]``
     - Metal3
     - 732.48 to 891.24
   * - east
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - Metal3
     - 893.76, 896.28, 898.80
   * - north (y = 1,619.18 to 1,629.18)
     - ``VDD`` and ``VSS``, five pins each (see Supplies)
     - TopMetal1
     -

Supplies
--------

``VDD`` and ``VSS`` each have five TopMetal1 pins of 28 x 10 um on the north
edge, from y = 1,619.18 to 1,629.18 um. Each pin is the end of a 28 um wide
TopMetal1 strap that runs the full height of the block and is centred on it.
The straps stay under 30 um because the kit wants a slot in wider TopMetal1.

The chip's five TopMetal2 taps, one for each pin pair, have fixed places
(review FR-10). Pair k (k = 1 to 5) is centred at (2k - 1) / 10 of the die's
width, so the pairs are 2,440.32 / 5 = 488.06 um apart, with the VDD pin
32 um west and the VSS pin 32 um east of the centre. The places follow the
outline alone: at the locked outline they do not move with ``LANES``, and the
floorplan generator keeps the pinned straps there or stops (trial FP7).
Release 1.3 carries these places: the table gives them from run R13's
``floorplan.json``, and sign-off's floorplan check of R13 finds 5 pins of
each net on the north edge on TopMetal1.

.. list-table:: Supply pins, release 1.3 (run R13)
   :header-rows: 1

   * - Pair
     - ``VDD`` x (um)
     - ``VSS`` x (um)
   * - 1
     - 198.03 to 226.03
     - 262.03 to 290.03
   * - 2
     - 686.10 to 714.10
     - 750.10 to 778.10
   * - 3
     - 1,174.16 to 1,202.16
     - 1,238.16 to 1,266.16
   * - 4
     - 1,662.22 to 1,690.22
     - 1,726.22 to 1,754.22
   * - 5
     - 2,150.29 to 2,178.29
     - 2,214.29 to 2,242.29

Release 1.2 (run R11, views of run H5) had the pins on the grid's strap
pairs, VDD from x = 222.58 um, 504.4 um apart but for one gap of 403.5 um.

Inside the block, 54 vertical TopMetal1 straps (ten of 28 um under the pins,
the rest 10 um) carry the supplies over the whole core (run R13, the plan of
trial FP7; release 1.2 had 52). No strap lies across the edge of a macro or of
its halo. Metal5 straps cross every SRAM and every tile. The chip feeds each
rail at its five pins, from its own TopMetal2 through TopVia2. Sign-off's IR
check feeds the grid at those pins only, so a drop figure below holds only
when the chip feeds all ten.

TopMetal2 over the block belongs to the chip. The block draws no TopMetal2
wires, and its abstract has no blockage on TopMetal2, so the chip may route
signals and its own grid there. A via down from TopMetal2 may land only on the
ten pins, because the abstract blocks TopMetal1 over the rest of the block.
The block's GDS carries floating TopMetal2 fill (TopMetal2:filler, 134/22,
squares of 5 x 10 um; 37,572 shapes in run R13), drawn so that the block
passes the kit's TopMetal2 density rule on its own (``flow/scripts/fill.py``).
The chip removes that fill where it routes and fills TopMetal2 again at its
own level. ``fill.py --no-topmetal2`` writes the block without it.

IR drop
-------

The specification allows a static drop of 2% per rail at 1.25 times the
peak-load power, which is 1.6% at the peak-load power. The budget counts from
the block's north pins to the worst cell, so the chip's own drop up to the
pins is outside it and must be budgeted by the chip. Inside the block the
drops of the two levels add, and the budget is shared as below.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak-load power
     - Sign-off ``ir`` at peak load, revision B (run R27)
     - Power at peak load, typical corner (run R27)
   * - block grid, north pins to the tiles' and cells' pins
     - 1.2%
     - 0.878% (sign-off's figure)
     - 116.013 mW: own cells and SRAMs 61.125 mW, tiles 8 x 6.861 mW
   * - tile grid, tile's Metal5 to its worst cell
     - 0.4%
     - 0.058%
     - 6.861 mW a tile
   * - sum
     - 1.6%
     - 0.936% (0.878% + 0.058%), the project's IR sum; by rail VDD 0.936%, VSS 0.839%
     -

Peak load is both passes back to back on a window of overlapping tags, with
all lanes live (statement of work, Physical requirements). Sign-off takes
power and IR over one decode of case ``peak`` at 7.299 ns, from its ``LOAD``
to its return to ``IDLE`` (181,990 to 266,729 ns of the run, 84,739 ns;
``make power-window`` measures the window and fails when a level's
configuration differs). Release 1.4's figures (run R14: 90.637 mW, IR sum
0.907%) average the whole run of case ``peak``, in which the sequencer
decodes in 40% of the cycles; they are not peak-load figures, and release
1.4's peak-load power is not measured.

The block's figures include the tiles. The tiles' timing views carry no
power, but sign-off gives each copy of a hardened block the power of that
block's own sign-off run, at both ``power`` and ``ir`` (trial IR1, on run
R11's files). In run R27 each ``gen_lane[i].u_lane`` draws 6.861 mW at its
supply pins in the block's analysis, and 116.013 mW = 61.125 mW + 8 x
6.861 mW (the block's figure less the tile's own run, eight times).
The tiles take 54.888 mW, 47.3% of the block's power at peak load. Their
current enters the block's grid at their Metal5 supply pins and flows in the
TopMetal1 straps above. At peak load the block takes 116.013 mW, about
96.7 mA a rail at 1.2 V, or 19.3 mA a pin when the pins share it evenly,
and 25% more at 1.25 times that power: 145.0 mW, 120.8 mA a rail
(arithmetic on run R27's figure).

The drop at the tiles' pins (``scripts/ir_tiles.py``, step 16 of ``make
signoff``) is worst at tile 5 in the south row: 0.759% (9.108 mV) on VDD
and 0.704% (8.443 mV) on VSS (run R27). The IR sum is 0.936% (0.878% +
0.058%) against 1.6% (run R27).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (specification)
     - Registers it reaches
     - Mean latency at the registers, slow / fast (runs H6 and H7 on R13, the same figures)
   * - ``clk``
     - 7.299 ns (137 MHz)
     - the core, the tiles, the SRAMs
     - 2.976 / 1.290 ns
   * - ``s_axis_aclk``
     - 58.82 ns (17.0 MHz) or slower
     - the sample stream's input registers and the ingest FIFO's write side
     - 1.396 / 0.586 ns
   * - ``tck``
     - 50 ns (20 MHz)
     - the TAP, and in scan every register through the test clock gate
     - 3.617 / 1.575 ns in func, 3.618 / 1.570 ns in shift

The three clocks are asynchronous to each other and may start and stop in any
order, except that ``s_axis_aclk`` must give one more edge after a stream's
last beat or idle clock before it stops (interface specification, Sample
stream and windows). Each path between two of them ends in a two-flop
synchroniser or is a FIFO entry read after its synchronised pointer. The constraints bound each
crossing at one ``clk`` period without clock latency and check no hold across
it. The chip needs no phase relation between the three clocks, and their
frequencies need only one: a decode must end before the next window has
arrived. A window is 2,048 sample clocks at least. Revision B's longest known
decode is the specification's case ``budget`` (Chugach-TDEC specification,
Cycle budget): 11,899 ``clk`` cycles at 137 MHz and 11,965 at a ratio of 5.85
(``make budget`` at commit effa5f0, with the matched filter's tree register;
11,866 and 11,930 before it, at commit 804047a). Its codebook writes make the decode
depend on the ratio. ``clk`` must therefore run at least 5.85 times as fast as
``s_axis_aclk``, 99.5 MHz at 17.0 MHz: at that ratio a window lasts
2,048 x 5.85 = 11,980.8 ``clk`` cycles, 15 whole cycles more than the decode. This is an interface change against
release 1.4 (design review RB-2). Release 1.4's longest decode on the bench
was 10,758 cycles (the sign-off bench, runs R1 to R13), which gave a ratio of
10,758 / 2,048 = 5.25 (89.3 MHz at 17.0 MHz). The ratio of 5.85 is derived
from the case's figure at that ratio before the tree register; no run was
made at a lower ratio at commit 804047a or effa5f0. At a lower ratio the ingest FIFO can overflow, and the
interface leaves the outcome undefined (interface specification, Where
requests meet).

Under the SCAN instruction both clock roots switch to ``tck`` through
multiplexers that are not glitch-free. ``clk`` and ``s_axis_aclk`` may run
or stop while SCAN is the instruction, and the scan simulation stops them.

Port budgets count from the mean clock arrival at the registers, so the
block's insertion delay is inside the budget, and the chip times each port
from the clock at the block's pin. In the hand-off SDCs, each budget is
written against the clock pin of the register nearest that mean (see
Constraints).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length (specification)
     - Notes
   * - ``rst_n``
     - 4 cycles of the slower running clock of ``clk`` and ``s_axis_aclk``
       (236 ns at 17.0 MHz)
     - asserts at any time, in any state of the TAP, and ends test mode.
       Each domain releases it through its own synchroniser (the sample
       side's has three stages since release 1.4). The stream is ignored
       until 3 ``s_axis_aclk`` cycles after release; the first beat taken is
       the one on the 4th edge. ``m_axis_tvalid`` is 0 from the first ``clk``
       edge of the reset until 3 ``clk`` cycles after release.
   * - ``trst_n``
     - 1 ``tck`` cycle (50 ns)
     - resets the TAP only and does not stop a memory test

The chip must hold ``rst_n`` high while the SCAN instruction is loaded and
while the chains shift, since ``rst_n`` low ends test mode, and must apply it
after leaving SCAN, because the switch back to the functional clocks can cut
a clock pulse short. The buffer and codebook contents survive ``rst_n``. At
power-up the chip should assert ``trst_n`` together with ``rst_n``: since
release 1.4 ``rst_n`` alone resets the core whatever the TAP's state, but
``tdo`` and ``tdo_en`` stay unknown until ``trst_n`` or five ``tck`` cycles
with ``tms`` high (see Known limits). The full reset
behaviour is in the interface specification (Chugach-TDEC interface,
Resets).

What the chip drives and loads
------------------------------

The constraints assume that the chip drives every input, the clocks too,
through a repeater no stronger than ``sg13g2_buf_4``, and loads every output
with 10 fF of wire and repeater input. The chip must register each stream
close to the block, so that its side of the budget below holds.

.. list-table:: Port budgets (specification), func mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max / min
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast`` (in)
     - ``s_axis_aclk``
     - 24.0 / 0.0 ns
   * - ``m_axis_tready`` (in)
     - ``clk``
     - 3.3 / 0.0 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` (out)
     - ``clk``
     - 3.3 / 0.0 ns
   * - ``tms``, ``tdi`` (in)
     - ``tck``
     - 22.0 / 0.0 ns
   * - ``tdo``, ``tdo_en`` (out, from the falling edge of ``tck``)
     - ``tck``
     - 22.0 / 0.0 ns
   * - ``rst_n`` (in)
     - none
     - bound of 7.299 ns into the synchronisers, no hold check
   * - ``trst_n`` (in)
     - none
     - bound of 20 ns into the TAP, no hold check

``tdo`` leaves the TAP on the falling edge of ``tck``, as IEEE 1149.1
requires, so it has half a period and the 22 ns output budget between it and
the next rising edge, which leaves about 3 ns in the block. ``tdo_en`` is
meant for the enable of the chip's ``tdo`` driver. In shift mode the tester
drives and strobes both streams against ``tck`` with the same budgets.

Constraints
-----------

``scripts/handoff.sh`` makes the hand-off SDCs from ``flow/sdc/`` at every
build, so they follow the flow's constraints. The flow's SDCs take each port
budget's reference register from a sign-off library at run time. The hand-off
copy names that register instead: the script reads the flow's SDC on the
final database with the slow and fast corners and their extraction, and
writes the chosen clock pin into the ``-reference_pin`` of each budget, with
the mean latency at both corners in a comment. Every other line, comments and
exception reasons included, is copied as it stands, and
``set_propagated_clock [all_clocks]`` is added at the end. A line that uses
the sign-off library in another way stops the script.

``scripts/handoff_sdc_check.sh`` then reads each SDC in plain OpenSTA
(``sta``) with the hand-off netlist, the slow Liberty and the slow SPEF, with
``source`` disabled, and fails on any warning or error. In every run from H1
to H6 all four SDCs read cleanly. The check was seen to fail on a reference
pin that does not exist and on the flow's own SDC, which sources the sign-off
library, and the script was seen to stop on an SDC that calls
``mean_clock_arrival``.

In release 1.3's layout the references are these clock pins (runs H6 and H7 on run
R13's databases). Release 1.2's views (run H5) named other registers. A chip
flow that copied those names must take these.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Clock
     - Reference register
   * - ``tdec_top``, func
     - ``clk``
     - ``u_score.a_code[0][7]$_DFF_P_``
   * - ``tdec_top``, func
     - ``s_axis_aclk``
     - ``u_ingest.follow_count[3]$_DFFE_PN0P_``
   * - ``tdec_top``, func
     - ``tck``
     - ``u_dft.u_tap.data_shift[20]$_DFFE_PN0P_``
   * - ``tdec_top``, shift
     - ``tck``
     - ``u_report.packet_open$_DFFE_PN0P_``
   * - ``tdec_lane``, func and shift
     - ``clk``, ``tck``
     - ``broadcast_sum_q[42]$_DFF_P_`` (1.313 / 0.563 ns, slow / fast)

Test access
-----------

Test runs through the TAP (IEEE 1149.1, 4-bit instruction register, data
shifted LSB first) at ``tck`` up to 20 MHz. The design for test notes
(Chugach-TDEC design for test) have the detail.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, ``0x1DEC0001``; selected after ``trst_n``
   * - SCAN
     - 0010
     - every scan chain in series, 9,849 bits in run R13: 527 in each tile,
       then 5,633 in the block's own logic (a lockup latch between its
       ``clk`` and ``s_axis_aclk`` roots adds no bit)
   * - MBIST_CTRL
     - 0011
     - 1 bit. Update-DR with a 1 requests a memory test
   * - MBIST_STATUS
     - 0100
     - 15 bits (``LANES`` + 7): ``busy``, ``done``, then the fail flags
   * - BYPASS
     - 1111 and every other code
     - 1 bit

Under SCAN, ``test_mode`` switches both clock roots to ``tck`` through a
clock gate that is open only in Capture-DR and Shift-DR, so each DR scan gives
one capture edge, and ``scan_en`` is high in Shift-DR. The chain order from
``tdi`` is lanes 0 to 7, then the block's ``clk`` root and its
``s_axis_aclk`` root, to ``tdo``. A pattern is one DR scan of 9,849 bits,
492 us at 20 MHz: the capture at Capture-DR, then the shifts, which unload
the response and load the next pattern. The scan simulation of run R13's
final netlists passed with each of two seeds (69,069 bits unloaded the
same, 0 mismatches).

To run the memory test, the tester loads MBIST_CTRL, shifts a 1 and goes
through Update-DR, then loads MBIST_STATUS and scans it (20 ``tck`` cycles a
scan, 1 us) until ``done`` (bit 1) is 1. The test runs at ``clk`` and holds
``busy`` for 2,568 ``clk`` cycles (18.7 us at 137 MHz). It starts only once
no decode runs and no complete window waits. Status bits 2 to 5 are the
sample-buffer macros, bit 6 the codebook and bits 7 to 14 the lanes' banks.
A bit is 1 for a failed macro. The fail bits and ``done`` hold until the next
test. The test destroys the sample buffer and the codebook, so the host must
load the codebook again, and samples are dropped until the next window
starts. The memory-test simulation of run R13's final netlists passed on
all 13 macros and caught stuck bits in a lane's bank and in the codebook (6
of 6 runs).

Spare cells
-----------

``flow/scripts/spares.tcl`` places spare groups after each level's clock tree.
A group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an
``sg13g2_inv_2``, an ``sg13g2_mux2_1`` and an ``sg13g2_dfrbpq_1``. Every input
is tied by the group's own ``sg13g2_tielo`` and ``sg13g2_tiehi`` (the flop's
``RESET_B`` high, every other input low). The cells are named
``spare_gNN_`` and their function (``spare_g07_nand_a``, ``spare_g07_flop``),
are marked dont-touch, and join no scan chain. Groups are added until every
standard cell lies within 130 um of one, against the specification's 150 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (run R13)
     - Farthest cell from a group (run R13, project's check)
   * - ``tdec_top``, own logic
     - 94
     - 129.5 um, with the tiles (190 groups)
   * - ``tdec_lane``, each tile
     - 12
     -

A metal-only change keeps the base layers. It cuts a spare cell's input from
its tie net and connects the cells that it needs with new wires on Metal1 to
Metal5. In OpenROAD these are the steps of the flow's ECO stage
(``flow/scripts/eco.tcl``): the changed connections, an incremental global
route and a detailed route of the touched nets, then fill and GDS. That
stage also sizes cells, adds buffers and repairs antennas with diodes, which
are base-layer changes that a metal-only change must leave out. A spare
flop's clock is tied low, so its ``CLK`` must be taken from a nearby leaf of
the clock tree. The eight tiles share one layout, so a change
inside ``tdec_lane`` changes all eight lanes, and the block's GDS must be
written again with the new tile. Release 1.3 carries no metal-only change.

Release 1.4 carries ECO 1 (see Changes since release 1.3): it uses 8 spares
of groups 6 and 8 at the block's level, whose inputs now take the ECO's nets,
and ``spare_g06_flop``'s clock comes from a leaf of the sample clock's tree.
Without groups 6 and 8 the farthest cell lies 129.5 um from a whole
group (run R14, ``check_spare_distance.py --exclude 6,8``). Group 7 stands
beside them. The tiles' spares are all free.

Known limits of this release
----------------------------

The tile, the frozen block and the block with ECO 1 are signed off in run R14
(SIGNOFF PASS, 29, 30 and 31 passed). ``signoff run --release`` passes on
R14's databases at all three (run REL14). The views were built from the
ECO's databases (run H9). The figures below are R14's; the frozen design's
are R13's to the last digit. What the chip should know:

- Hold at the block is met by 0.029 ns at its worst, in shift mode and in
  functional mode at the fast corner (0.0295 ns, run R14). The ports' hold
  budgets are 0 ns, so a chip-side hold margin must come from the chip's
  own side of each port.
- The sample buffer's read data pins carry up to 57.53 fF against their
  64.0 fF limit at the slow corner (``gen_mem[1]`` ``A_DOUT[53]``, runs R13
  and R14; review finding FR-5). The block ECO's last round buffers each
  SRAM output over 57.6 fF (10 of 320). Release 1.2 read 62.5 fF.
- The kit's deck made stricter (``make antenna-strict``, steps 14 and 22 of
  ``make signoff``) lists 0 gate shapes over 200 on the frozen block's and
  on the ECO's filled GDS, with the tiles' copies counted (run R14; the
  ECO's in run R14b, after the step's path fix). The tile's 207 inputs,
  each with a 2,000 um wire, give 0 shapes (step 15). Sign-off's
  ``antenna`` passes at both levels and for the ECO.
- The hand-off abstracts carry antenna areas on every input (tile 207,
  block 27; runs H7 and H9). In the layout each of them has a diode at the
  pin.
- The IR figures count the tiles' current. Release 1.4's (run R14, with
  and without ECO 1: block 0.877% VDD, IR sum 0.907%) average the whole run
  of case ``peak`` and are not peak-load figures; revision B's at peak load
  are in IR drop (run R27). They hold only when the chip feeds all ten
  supply pins.
- The block's GDS carries TopMetal2 fill (see Supplies).
- Equivalence at the block holds but for the TAP's ``tdo`` register, which
  reads the chain's end in test mode; sign-off holds test mode at that gate
  (``equiv`` 6 of 6 for the ECO, run R14).
- Resets. Release 1.4 resets as the interface specification says (Resets):
  ``rst_n`` alone clears both domains and the TAP's controls to the core in
  any state of the TAP, and the first sample beat taken after release is the
  one on the 4th ``s_axis_aclk`` edge. ``tdo`` and ``tdo_en`` still need
  ``trst_n`` or five ``tck`` cycles with ``tms`` high after power-up.
  Test-Logic-Reset reached by ``tms`` alone does not clear the memory-test
  request; ``trst_n`` and ``rst_n`` do. Release 1.3's netlist, without ECO 1,
  keeps the three reset faults that its reset bench lists (the TAP powered
  up in SCAN holds the core's resets off for up to 275 ns of a 236 ns reset;
  a memory-test request flop powered up at 1 starts a test after ``rst_n``;
  the beat on the 3rd ``s_axis_aclk`` edge after release is taken).
- ECO 1's spare flop joins no scan chain: at most 38 stuck-at pin faults
  (56 per million of the block's) are not tested by scan (see Changes since
  release 1.3).
- The bench's SCAN steps check what the specification defines (trial GS2);
  gatesim passes 24 of 24 on run R14's final netlists at both levels and on
  the ECO's, and the scan simulation passes on both blocks' netlists.
- A ``FLUSH`` header taken in the cycle before the sequencer chooses a memory
  test is taken but its flush does nothing: the partial window is dropped
  without its framing-error word (design review RB4-2). Revision B mends it.
- Built at ``LANES`` 9 or 10, or run with a ``DPHI`` at which lanes lie
  fs/16 apart, release 1.4 can report a tag in a lane fs/16 from its own, with
  that lane's amplitude scale, and its canceller then leaves the tag in the
  buffer, so that pass 2 reports it again and misses a weaker tag (design
  review RB5, RB6). Revision B mends it.
- Release 1.4 reports a tag by the index of a codeword twin (``c ^ 0xAAAA``
  or ``c ^ 0x5555``) that lies below it in the codebook, with the other half
  turn, and its canceller then works half a turn a pulse off (design review
  RB6). A codebook with one codeword of each twin class avoids it. Revision
  B mends it.
- A tag more than half a spacing outside the span's edge lanes aliases into
  a lane fs/16 away, and is reported there and not cancelled, at any lane
  count (design review RB5-4).
- The alias step (specification, Track, Alias) is specified while ``LANES
  DPHI`` is at most 6,500. From 7,000 to 8,192 peak 1 can put an edge lane's
  tag in a lane that is no image, and the step can move it to a third lane
  (design review RB6-4, RB7-2).
- After a move the amplitude comes from the old lane's pulse magnitudes with
  the new lane's ``K``, so the cancellation is shallower: 27.0 to 27.4 dB
  against 35.3 to 37.5 dB in the tag's own lane at ``DPHI`` = 512, and 10.3
  dB against 30.0 dB at ``LANES`` = 8 and ``DPHI`` = 547 (design review
  RB6-2). ``K`` holds for ``DPHI`` = 512 only, so at other spacings a tag
  cancels shallowly in its own lane too: 17.5 dB at ``LANES`` = 8 and
  ``DPHI`` = 600, lane 0's centre (RB6-3).
- Edge-lane tags were reported in their own lanes up to ``DPHI`` = 800 at 8
  lanes and 650 at 10; at 8 lanes and ``DPHI`` = 1,000 lanes 0 and 7 were
  wrong in 18 of 18 (RB6-4).
- With a wrong preferred half turn (low SNR) the scorer takes a codeword's
  twin, where the codebook holds one (RB6-9).
