Trial RM1: the floorplan reviews' open findings measured on run R10's block
===========================================================================

Trial RM1 ran ``make review-measures`` (``scripts/review_measures.tcl``,
commit b521c4c) on run R10's databases, ``BUILD=/var/cache/tdec/r9b``, with
``REVIEW_OUT`` in this trial's folder, 3 threads: the final database with
sign-off's slow extraction, then ``REVIEW_CORNER=fast`` with its fast one.
Each took about 16 s. The floorplan, the flow and the RTL are unchanged. The
findings are those of ``doc/design_review.rst`` ("Floorplan review", "Third
review") whose test needs a routed database. Excerpt:
``runs/excerpts/rm1_review_measures.txt``.

The session reads as sign-off does: its worst functional slacks equal
sign-off's ``report.json`` of R10 (setup +0.182 ns and hold +0.072 ns at the
slow corner, setup +2.425 ns and hold +0.035 ns at the fast one). The
script's routed lengths lie within 0.3 um of OpenROAD's
``report_wire_length`` on three nets (388.32 against 388.22 um, 1,110.2
against 1,110.13 um, 39.8 against 40.11 um).

Figures and findings
--------------------

FR-4, FR3-6 (tracking chain, lane 3 to lane 4). The hop's 39 nets
(``chain_data[152]`` to ``[189]``, ``chain_valid[4]``) are 2,975 to 3,100 um
routed, three sg13g2_buf_8 each (117 buffers), with the pins 2,959.66 um
apart. The other six hops are 287 to 419 um, unbuffered, pins 262.08 um
apart. Worst setup through the hop is +2.859 ns at the slow corner
(``chain_out[15]``); the capture clock arrives 0.656 ns before the launch
clock (1.487 against 2.143 ns of latency). The other hops read +4.398 ns or
more. Hold through the hop is +1.040 ns at the fast corner (other hops
+0.334 to +0.516 ns). The failing case, a miss in one cycle, does not happen
on R10: the hop is the chain's tightest setup, with 2.859 ns to spare. Open:
the fix (south row in R180) was not made, and the hop still costs 117
buffers and 0.656 ns of skew.

FR-5, FR3-1 (A_DOUT of the four sample-buffer SRAMs, 256 pins). The read
register, the first register through buffers, lies a median 249.7 um from its
pin (Manhattan, pin to D pin), worst 831.2 um. 232 pins are over 100 um and
159 over 200 um. One read register of 256 stands in a pin channel, and 153
pins are buffered. FR3-1's failing case (read registers far from their pins,
a median of 211 um estimated) happens on R10. Its timing does not fail: the
worst setup from A_DOUT is +0.256 ns (``gen_mem[1]``), and the others read
+0.273 to +0.309 ns. The block's worst is +0.182 ns. Hold from A_DOUT is
+1.546 ns or more at the fast corner. Net capacitance is at most 62.5 fF
against the Liberty limit of 64.0 fF (1.5 fF under). 27 nets are over the
flow's 20% margin (51.2 fF). FR-5 predicted over 51 fF of wire alone for 22
pins a macro. Pin slew
is at most 0.213 ns against 1.000 ns (the library's default; A_DOUT has no
limit of its own). A_CLK: ``gen_mem[1]`` and ``[2]`` share
``clknet_leaf_0_core_clk`` (6 pins, 1,110.2 um, 252.1 fF). Its slew at
``gen_mem[1]`` is 0.269 ns against A_CLK's 0.595 ns (slow). ``gen_mem[0]``
and ``[3]`` are driven by delay buffers 26 and 44 um away. Open: the
specification's read register beside each macro is not what R10 placed, and
the channels have no placement region. The risk shows as distance and
capacitance (2.3% under the limit), not as a miss.

FR-5, FR3-10 (cells in the pin channels' rows, 23.12 um high). South channel
(y 640.04 to 663.16 um): 375 buffers, 25 clock buffers, 1 register, 36
spare cells, 130 tie cells, 59 other logic, 12 antenna diodes, 780 filler or
decap. North channel (964.04 to 987.16 um): 345 buffers, 33 clock buffers, 1
clock gate, 1 inverter, no register, 36 spare cells, 130 tie cells, 59 other
logic, 16 antenna diodes, 819 filler or decap. Four spare groups have their
centroid in each channel. The farthest channel cell is 89.1 um from a block
spare group's centroid, against the 150 um target. FR3-10's failing case
does not happen on R10. Open: the floorplan asks for no group there. The
flow's spare placement (``flow/scripts/spares.tcl``) put them there.

FR-6 (report stream, east strip). The failing case's geometry is gone in
R10's plan. The codebook lies at the band's top (y 985.56 to 1,104.34 um).
The 67 east pins span y 732.48 to 898.80 um, and none lies within the
codebook's height and halo. The strip east of the codebook is 240.32 um
wide, not 60.32 um. The output ports' worst setup is +2.292 ns (slow) and
their worst hold +0.201 ns (fast). ``m_axis_tready`` reads +0.520 ns setup
and +0.117 ns hold. The router's stored usage over the strip (x 2,190.40 to
2,430.72 um, y 443.58 to 1,185.60 um, routed and blocked tracks) against
the core clear of macros: Metal2 84.6% (76.9%), Metal3 61.0% (68.7%),
Metal4 31.6% (36.0%), Metal5 3.6% (25.2%). No gcell is over capacity. The
first global route's list at iteration 5 (``congestion-5.rpt``, the only
congestion report in R10's folder) has none of its 642 overflows there. The
failing case does not happen on R10. Open: the finding's own fix (centred
pins or a wider ``EAST_STRIP``) was not made. The codebook's move made the
room.

FR3-5 (rows above the codebook's hard blockage). R10's plan ends the
blockage at y 1,179.36 um, on the row grid. Two full rows (y 1,179.36 and
1,183.14 um) lie below the tile halo (1,189.60 um): 3,436 sites over
824.48 um. In the final database 2,619 sites (76.2%) hold cells: 337
antenna diodes (1,010 sites), 90 spare cells (650), 47 buffers (602), 9
clock-tree cells (225), 29 other cells (132). 817 sites (23.8%) hold only
filler. In the placed database 676 sites (19.7%) hold cells. The failing
case (one row for 350 diodes, tile 3's clock buffer and a spare group) does
not happen on R10. Open: this trial measured R10's plan only. Nothing here
holds a later plan to two rows.

FR3-9 (Metal5 at strap columns): not measured. The gcell grid stored in the
database gives every gcell its nominal tracks (17.14 on Metal5). It counts
blocked tracks as used: Metal2 inside the macros reads 98.7% used. The via
stacks' share can't be read apart from the wires without a new global
route, which this trial did not run. For reference only: Metal5 reads 26.3%
used or blocked in the 132 gcell columns under the 52 TopMetal1 straps, and
24.4% elsewhere. No gcell is over capacity in either set. Open.

The script fails on a bad input
-------------------------------

``TDEC_CHAIN_DATA=chain_dta make review-measures ...`` stops with
``Error: review_measures: chain net chain_dta[38] not found`` (make exits
2, and the report stays a ``.tmp`` file). A missing extraction
(``REVIEW_TOP_OUT`` to an absent folder) stops with ``extraction ... is
missing``. Both are in the excerpt.

Limits of these figures
-----------------------

- The read register distance is Manhattan, from the A_DOUT pin's centre to
  the register's D pin. It is not the routed length.
- Cell types come from the Liberty and from names. A register has a setup
  arc. A buffer is a Liberty buffer. A clock buffer's output carries a
  clock. Spare cells are ``spare_g*``, and fillers are ``*_fill_*`` and
  ``*_decap_*``.
- The spare distance counts the block's own 94 groups, not the tiles'. It is
  therefore an upper bound on the distance to the nearest group.
- The usage is the gcell grid that the last global route (the ECO's
  incremental one) left in the final database. It is not the detailed
  routes.
- Hold is read at each corner, and the fast corner is the one that binds.
  All figures are for the functional mode only; shift mode was not measured.

Trial RM2 on run R11
--------------------

Trial RM2 ran the same two commands at commit f03392a on run R11's build
folder (``BUILD=/var/cache/tdec/r11``, ``REVIEW_OUT`` in a folder of its
own), 21:32 to 21:33 UTC on 3 threads. R11's final block is the same bytes
as R10's, and both reports are line for line RM1's but for the paths of
their inputs.
