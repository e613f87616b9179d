Chugach-TDEC integration notes
==============================

Chugach-TDEC reaches the chip as one hard block, ``tdec_top``, 2,440.32 x
1,629.18 um, with its eight lane tiles (``tdec_lane``) and 13 SRAMs inside it.
Signals enter on Metal3 at the west and east edges. Each supply enters at five
TopMetal1 pins on the north edge. The block uses Metal1 to Metal5 for signals
and Metal5 and TopMetal1 for its grid, and leaves TopMetal2 to the chip.

Both levels are signed off. Unless a figure names another run, it comes from
run R11 (commit dfa1bbd, ``make signoff`` from a clean checkout and an empty
build folder), the run of release 1.2: SIGNOFF PASS at ``tdec_lane`` and at
``tdec_top``, flat timing met in both modes at both corners. Run R10's final
databases, those of release 1.1, are the same bytes. The outline, the pins
and the supply pins are the same in every run from R3c to R11; the supply
pins move to fixed places after release 1.2 (see Supplies). The tile rows and
the band are the floorplan generator's plan for runs R9 to R11 (trial FP5,
see Outline and placement).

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
       the block, Metal1 to Metal5 for the tile), none on TopMetal2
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

    make handoff FLOW_CORES=1 RUN="R11 (commit dfa1bbd)" \
      -o $PWD/build/tdec_top/final.odb -o $PWD/build/tdec_lane/final.odb

Run H5 built the views of run R11 at the release commit of release 1.2,
064863b, in R11's own clone and build folder (``make handoff FLOW_CORES=4
RUN="R11 (release 1.2, commit 064863b)"``) in 3 min 49 s beside a CI run,
and both levels' stand-alone SDCs read in plain ``sta`` in each mode. Run H4
had built them at commit dfa1bbd, whose scripts are the same, in 2 min 51 s. Run H3 built the views of run R8, release 1.0, in
3 min 48 s on four threads. Run H2
built run R3c's views on commit 70220f7 with two threads in about 4 min;
run H1 built run R1's on commit afe2677 with one thread in 5 min 46 s, with
at most 0.9 GB of memory. make prints each step's time, and each step's log
is in ``build/handoff/LEVEL/logs``.

.. list-table:: Run H1 step times, one thread
   :header-rows: 1

   * - Step
     - ``tdec_lane``
     - ``tdec_top``
   * - extraction at three corners (``signoff run --only parasitics``)
     - 29 s
     - 210 s
   * - two SDCs
     - 6 s
     - 47 s
   * - three Liberty views
     - 8 s
     - 31 s
   * - abstract and netlists
     - under 1 s
     - 4 s
   * - reading both SDCs in ``sta``
     - 1 s
     - 9 s

Outline and placement
---------------------

The LEF origin is the lower-left corner of the die. The block is placed in
R0, so that the supply pins face north, the sample stream and the TAP west,
and the report stream east, as the specification places them.

.. list-table:: Trial FP5's plan at ``LANES`` = 8 (the floorplan generator at
   commit 50356b4 on run R8's synthesis statistics; byte for byte the plan of
   commit 36b9c62 and of runs R9 to R11)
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

A tile is 598.08 x 412.02 um (trial FP5, runs R9 to R11). The die is
1.498:1 (the core is 1.5:1), was set at RTL freeze, and never grows. The
derivation is in the floorplan notes (Chugach-TDEC floorplan, Sizes). Run
R8's layout, release 1.0 (run H3), had the older tile of 598.08 x 400.68 um:
the north row from y = 1,220.94 um, the south row up to y = 408.24 um, and
the band from 432.24 to 1,196.94 um. The die, the pins and the supply pins
are the same in both.

Pins
----

Every signal pin is a Metal3 rectangle of 1.0 x 0.3 um at the die's edge, on
a pitch of 2.52 um, with one empty place between groups. The y figure is the
pin's centre, from the floorplan generator's output
(``build/tdec_top/floorplan/floorplan.json``), the same in runs R1, R3c, R8
and R9 to R11 and in trials P1 and FP5.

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
floorplan generator keeps the pinned straps there or stops. The table gives
them (trial FP7), and the places in release 1.2 (run R11), which sat on the
grid's strap pairs, 504.4 um apart but for one gap of 403.5 um, and moved
with ``LANES``. Release 1.2's views carry the old places. The new places have
been placed (trial FP7), not yet routed or signed off.

.. list-table::
   :header-rows: 1

   * - Pair
     - ``VDD`` x (um)
     - ``VSS`` x (um)
     - ``VDD`` x, release 1.2 (um)
     - ``VSS`` x, release 1.2 (um)
   * - 1
     - 198.03 to 226.03
     - 262.03 to 290.03
     - 222.58 to 250.58
     - 273.02 to 301.02
   * - 2
     - 686.10 to 714.10
     - 750.10 to 778.10
     - 726.98 to 754.98
     - 777.42 to 805.42
   * - 3
     - 1,174.16 to 1,202.16
     - 1,238.16 to 1,266.16
     - 1,231.38 to 1,259.38
     - 1,281.82 to 1,309.82
   * - 4
     - 1,662.22 to 1,690.22
     - 1,726.22 to 1,754.22
     - 1,634.90 to 1,662.90
     - 1,685.34 to 1,713.34
   * - 5
     - 2,150.29 to 2,178.29
     - 2,214.29 to 2,242.29
     - 2,139.30 to 2,167.30
     - 2,189.74 to 2,217.74

Inside the block, 54 vertical TopMetal1 straps (ten of 28 um under the pins,
the rest 10 um) carry the supplies over the whole core (trial FP7; release
1.2 had 52, run R3c's grid 54, with eight over the west strip). No strap lies
across the edge of a macro or of its halo. Metal5 straps cross every SRAM and
every tile. The chip feeds each rail at its five pins, from its own TopMetal2
through TopVia2. Sign-off's IR check feeds the grid at those pins only, so a
drop figure below holds only when the chip feeds all ten.

TopMetal2 over the block belongs to the chip. The block draws no TopMetal2
wires, and its abstract has no blockage on TopMetal2, so the chip may route
signals and its own grid there. A via down from TopMetal2 may land only on
the ten pins, because the abstract blocks TopMetal1 over the rest of the
block. The block's GDS carries floating TopMetal2 fill (TopMetal2:filler,
134/22, squares of 5 x 10 um), drawn so that the block passes the kit's
TopMetal2 density rule on its own (``flow/scripts/fill.py``). The chip removes
that fill where it routes and fills TopMetal2 again at its own level.
``fill.py --no-topmetal2`` writes the block without it.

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
     - Sign-off ``ir``, run R11
     - Sign-off ``ir``, run R3c
     - Power at the peak-load workload, typical corner (R11)
   * - block grid, north pins to the tiles' and cells' pins
     - 1.2%
     - 0.777% (9.32 mV), VSS; VDD 0.692% (8.31 mV)
     - 2.80% (33.6 mV), VSS
     - 90.279 mW: own cells and SRAMs 63.542 mW, tiles 8 x 3.342 mW
   * - tile grid, tile's Metal5 to its worst cell
     - 0.4%
     - 0.035% (0.415 mV), VDD; VSS 0.030% (0.364 mV)
     - 0.029% (0.35 mV)
     - 3.342 mW a tile
   * - sum
     - 1.6%
     - 0.811% (the project's IR sum)
     - 2.83%
     -

R3c's 2.80% missed the block's share. It lay in the west strip beside the
sample buffer, where three of the four VSS straps were never drawn. The cause
is fixed in the grid since commit d6bd28f (Chugach-TDEC floorplan, Power
grid); R7 to R11 read 0.78% or less on the final block.

The block's figures include the tiles. The tiles' timing views carry no
power, but sign-off gives each copy of a hardened block the power of that
block's own sign-off run, at both ``power`` and ``ir``. In run R11 each
``gen_lane[i].u_lane`` draws 3.342 mW at its supply pins in the block's
analysis, and 90.279 mW = 63.542 mW + 8 x 3.342 mW (trial IR1, on R11's
files). The tiles' current enters the block's grid at their Metal5 supply
pins and flows in the TopMetal1 straps above. At the peak-load workload the
block takes 90.279 mW, about 75 mA a rail at 1.2 V, or 15 mA a pin when the
pins share it evenly, and 25% more at 1.25 times that power (arithmetic on
R11's figure).

Trial IR1 measured the tiles' share of R11's worst drops: 1.257 mV on VSS
and 1.559 mV on VDD. The worst drop at a tile's pins is 0.497% (5.968 mV) on
VSS, at tile 6 in the south row; the block's worst lies between the rows.
The IR sum is 0.811% (0.777% + 0.035%), and 1.014% at 1.25 times peak-load
power, against 2%. Release 1.3's run, on its new grid (trial FP7), will
give new figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (specification)
     - Registers it reaches
     - Mean latency at the registers, slow / fast (runs H4 and H5 on R11)
   * - ``clk``
     - 7.299 ns (137 MHz)
     - the core, the tiles, the SRAMs
     - 2.903 / 1.263 ns
   * - ``s_axis_aclk``
     - 58.82 ns (17.0 MHz) or slower
     - the sample stream's input registers and the ingest FIFO's write side
     - 1.441 / 0.603 ns
   * - ``tck``
     - 50 ns (20 MHz)
     - the TAP, and in scan every register through the test clock gate
     - 3.595 / 1.568 ns in func, 3.691 / 1.606 ns in shift

The three clocks are asynchronous to each other and may start and stop in any
order. Each path between two of them ends in a two-flop synchroniser or is a
FIFO entry read after its synchronised pointer. The constraints bound each
crossing at one ``clk`` period without clock latency and check no hold across
it. The chip needs no phase relation between the three clocks, and their
frequencies need only one: a decode must end before the next window has
arrived. A window is 2,048 sample clocks at least, and the bench's longest
decode is 10,758 ``clk`` cycles (the sign-off bench, runs R1 to R11), so ``clk`` must
run at least 10,758 / 2,048 = 5.25 times as fast as ``s_axis_aclk``
(89.3 MHz at 17.0 MHz). This is a
derivation from the bench's figure, and no run was made at a lower ``clk``.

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
     - asserts at any time. Each domain releases it through its own
       synchroniser. The stream is ignored until 3 ``s_axis_aclk`` cycles after
       release, and ``m_axis_tvalid`` is 0 until 3 ``clk`` cycles after it.
   * - ``trst_n``
     - 1 ``tck`` cycle (50 ns)
     - resets the TAP only and does not stop a memory test

The chip must hold ``rst_n`` high while the SCAN instruction is loaded and
must apply it after leaving SCAN, because the switch back to the functional
clocks can cut a clock pulse short. The
buffer and codebook contents survive ``rst_n``. At power-up the chip must
assert ``trst_n`` together with ``rst_n`` (see Known limits). The full reset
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
``source`` disabled, and fails on any warning or error. In runs H1 and H2 all
four SDCs read cleanly, and in runs H3 and H4. The check was seen to fail on a reference pin that
does not exist and on the flow's own SDC, which sources the sign-off library,
and the script was seen to stop on an SDC that calls ``mean_clock_arrival``.

In R11's layout the references are these clock pins (runs H4 and H5):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Clock
     - Reference register
   * - ``tdec_top``, func
     - ``clk``
     - ``u_cancel.queue_data[0][41]$_DFFE_PP_``
   * - ``tdec_top``, func
     - ``s_axis_aclk``
     - ``u_ingest.u_fifo.entry[1][2]$_DFFE_PP_``
   * - ``tdec_top``, func
     - ``tck``
     - ``u_dft.u_tap.data_shift[13]$_DFFE_PN0P_``
   * - ``tdec_top``, shift
     - ``tck``
     - ``u_mf.u_line.entry_q[23][1]$_DFFE_PP_``
   * - ``tdec_lane``, func and shift
     - ``clk``, ``tck``
     - ``chain_out[19]$_DFF_P_`` (1.303 / 0.560 ns, slow / fast)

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
     - every scan chain in series, 9,849 bits in run R11: 527 in each tile,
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
the response and load the next pattern. The scan simulation of R11's final
netlists passed with each of two seeds (69,069 bits unloaded the same).

To run the memory test, the tester loads MBIST_CTRL, shifts a 1 and goes
through Update-DR, then loads MBIST_STATUS and scans it (20 ``tck`` cycles a
scan, 1 us) until ``done`` (bit 1) is 1. The test runs at ``clk`` and holds
``busy`` for 2,566 ``clk`` cycles (18.7 us at 137 MHz). It starts only once
no decode runs and no complete window waits. Status bits 2 to 5 are the
sample-buffer macros, bit 6 the codebook and bits 7 to 14 the lanes' banks.
A bit is 1 for a failed macro. The fail bits and ``done`` hold until the next
test. The test destroys the sample buffer and the codebook, so the host must
load the codebook again, and samples are dropped until the next window
starts. The memory-test simulation of R11's final netlists passed on all 13
macros and caught stuck bits in a lane's bank and in the codebook (6 of 6
runs).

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
     - Groups (run R11's tree stage)
     - Farthest cell from a group (run R11, project's check)
   * - ``tdec_top``, own logic
     - 94
     - 128.9 um, with the tiles (190 groups)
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
written again with the new tile. No metal-only change has been made on this
block.

Known limits of this release
----------------------------

Both levels are signed off in run R11 (SIGNOFF PASS, 29 and 30 passed), and
``signoff run --release`` passes at both levels on R11's databases (run
REL12). The views were built from R11's databases at the release commit
(run H5). The figures
below are R11's. What the chip should know:

- Hold at the block is met by 0.033 ns at its worst (shift mode, fast
  corner) and by 0.035 ns in functional mode at the fast corner. The ports'
  hold budgets are 0 ns, so a chip-side hold margin must come from the chip's
  own side of each port.
- The sample buffer's read data pins carry up to 62.5 fF against their
  64.0 fF limit (trial RM2, review finding FR-5); the read registers stand a
  median 249.7 um from the macros. Timing from them passes by 0.256 ns.
- By the kit's deck made stricter (trial AN1, ``make antenna-strict``), 28
  gate shapes exceed the antenna ratio of 200. AN1 printed 14 (seven gates);
  since commit 3fdd029 an item inside the tile counts once for each of the
  eight copies. Twelve are six hold buffers inside the tiles on tile inputs,
  which the block's wires extend, up to 281.8 behind lane 1's
  ``bc_sum[89]``. Sixteen are a flip-flop inside each tile's SRAM behind
  ``A_BIST_ADDR[6]``, at 215.3, where OpenROAD's check leaves out the SRAM's
  own wiring (54.07 of the 215.3). Sign-off's ``antenna`` passes and does not
  check the tiles' inputs. The fix, diodes at the tile's input pins and at
  the SRAM's pins with 10 or more of own wiring, is for release 1.3.
- The IR figures count the tiles' current (trial IR1): block 0.777% VSS and
  0.692% VDD, IR sum 0.811% against 1.6% (run R11). They hold only when the
  chip feeds all ten supply pins, and they are release 1.2's grid (see IR
  drop).
- The supply pins move to fixed places, 488.06 um apart, in the next release
  (see Supplies, review FR-10). Release 1.2's views have the old places.
- The block's GDS carries TopMetal2 fill (see Supplies).
- Equivalence at the block holds but for the TAP's ``tdo`` register, which
  reads the chain's end in test mode. ``make tdo-cone`` proves it otherwise
  equal.
- Resets (the reset bench's three listed misses). With ``rst_n`` alone at
  power-up and the TAP powered up in SCAN, test mode holds the synchronised
  resets off, and ``m_axis_tvalid`` can stay 1 until five ``tms``-high cycles
  end SCAN, up to 275 ns against the 236 ns minimum reset. With the TAP's
  memory-test request flop powered up at 1, a memory test starts after
  ``rst_n`` alone. A sample beat on the third ``s_axis_aclk`` edge after
  release, 2 to 3 cycles after it, is taken, where the interface says that
  beats are ignored for 3 cycles. With ``trst_n`` asserted at power-up the
  first two do not occur.
- The bench's SCAN steps check what the specification defines (trial GS2);
  gatesim passes 24 of 24 on R11's final netlists at both levels, and the
  scan simulation passes.
