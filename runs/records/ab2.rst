Trial AB2: the tile mapped for area
===================================

The flow maps both levels with the kit flow's area script
(``$FLOW_HOME/scripts/abc_area.script``: ``strash``, ``dch``, ``map -B 0.9``,
then ``buffer``, ``upsize`` and ``dnsize`` against the clock). Its
``map -B 0.9`` maps for delay, and on this kit it builds the tile's
XOR-heavy arithmetic (the rotation's Booth rows and carry-save tree) from
many NAND2 gates. Trial AB2 mapped the same RTL with ``map -a`` (area) in
place of ``map -B 0.9``, followed by the same sizing against the same delay
target (``flow/scripts/abc_area_sized.script``).

Figures are the floorplan generator's input (standard cells after scan,
without synthesis buffers) and OpenSTA's worst setup slack on the
synthesised netlist at the slow corner without wires
(``flow/sdc/tdec_lane.func.sdc`` or ``tdec_top.func.sdc``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Level
     - Mapping
     - Generator input um2
     - Cells
     - Worst slack
     - Into ``u_rotate.sum_q``
   * - release 1.4
     - ``tdec_lane``
     - kit flow's script
     - 86,231
     - 6,538
     - +1.19 ns
     - \-
   * - release 1.4
     - ``tdec_lane``
     - ``map -a`` alone
     - 76,285
     - 5,227
     - -0.25 ns
     - \-
   * - release 1.4
     - ``tdec_lane``
     - ``map -a``, then sized
     - 77,319
     - 5,227
     - not measured
     - \-
   * - release 1.4
     - ``tdec_top``
     - ``map -a``, then sized
     - 625,647 (kit flow's: 628,851)
     - 34,065
     - not measured
     - \-
   * - revision B, round one
     - ``tdec_lane``
     - kit flow's script
     - 81,314
     - 6,481
     - +1.19 ns
     - +2.33 ns
   * - revision B, round one
     - ``tdec_lane``
     - ``map -a`` alone
     - 70,673
     - 4,977
     - -0.49 ns
     - -0.49 ns
   * - revision B, round one
     - ``tdec_lane``
     - ``map -a``, then sized
     - 71,442
     - 4,977
     - +1.19 ns
     - +2.03 ns

Mapped for area and then sized, the tile takes 12% less area and keeps its
worst slack (the SRAM's compare register); the rotation's path loses
0.30 ns. Mapped for area alone, the rotation misses the clock. The block
gains 0.5% and keeps the kit flow's script. The Makefile sets
``ABC_SCRIPT`` for the tile only. The placed and routed tile's timing is the
test of this setting; trial FP9 places it.
