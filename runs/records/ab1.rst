Trial AB1: area by unit and by kind
===================================

Trial AB1 ran ``make area-breakdown`` at commit 3f3592b, release 1.4's RTL
with ECO 1's reset fix folded in (the fix adds one flop). The script
(``scripts/area/breakdown.tcl``) synthesises each level as the flow does,
with the same Liberty (slow corner), ABC area script and Kogge-Stone adders,
but keeps the hierarchy. Before mapping, each unit's adders, comparators and
multipliers, its multiplexers and its tables are moved into submodules of
their own, so that their mapped area is counted apart. The lane's Booth rows
and carry-save tree, written gate by gate in the RTL, count as arithmetic,
and the trig and phasor tables as tables. "buffers" holds buffers,
inverters and ties, "logic" everything else that is not a flop. Areas are
before scan insertion, which adds about 15 um2 a flop.

Kept hierarchy costs area: the units are not optimised across their edges.
The block's total here is 739,175 um2 against 616,000 um2 of standard cells
in flat synthesis (run R14: 1,087,252 um2 with five 256x64 SRAMs), and the
tile's 94,381 um2 against 83,700 um2. The shares are what the trial is for.

Block (``tdec_top``) by unit
------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area um2
     - flops um2
     - arith um2
     - mux um2
     - table um2
     - buffers um2
     - logic um2
     - Flops
   * - ``u_mf``
     - 13,424
     - 192,709
     - 70,299
     - 20,251
     - 36,161
     - 0
     - 29,718
     - 36,281
     - 1,435
   * - ``u_track``
     - 10,342
     - 137,546
     - 52,271
     - 31,655
     - 16,980
     - 2,874
     - 15,159
     - 18,606
     - 1,067
   * - ``u_score``
     - 7,181
     - 96,567
     - 32,431
     - 37,482
     - 8,299
     - 0
     - 7,976
     - 10,380
     - 662
   * - ``u_cancel``
     - 7,579
     - 90,412
     - 25,817
     - 29,066
     - 11,469
     - 5,747
     - 8,005
     - 10,308
     - 527
   * - ``u_sbuf``
     - 4,164
     - 63,261
     - 25,572
     - 94
     - 21,308
     - 0
     - 11,549
     - 4,737
     - 522
   * - ``u_report``
     - 2,787
     - 48,094
     - 27,013
     - 673
     - 12,060
     - 0
     - 6,093
     - 2,255
     - 554
   * - ``u_ingest``
     - 1,501
     - 21,931
     - 10,631
     - 354
     - 3,409
     - 0
     - 2,774
     - 4,763
     - 217
   * - ``u_cfg``
     - 1,312
     - 20,666
     - 10,631
     - 294
     - 3,157
     - 0
     - 1,568
     - 5,017
     - 217
   * - ``u_frame``
     - 966
     - 15,473
     - 7,985
     - 1,368
     - 1,158
     - 0
     - 1,315
     - 3,647
     - 163
   * - ``u_seq``
     - 947
     - 14,991
     - 7,250
     - 316
     - 2,990
     - 0
     - 1,568
     - 2,867
     - 148
   * - ``u_peak``
     - 1,111
     - 13,141
     - 4,213
     - 3,135
     - 64
     - 0
     - 1,455
     - 4,274
     - 86
   * - ``u_cbook``
     - 623
     - 11,997
     - 7,250
     - 0
     - 2,079
     - 0
     - 1,969
     - 699
     - 148
   * - ``u_dft``
     - 336
     - 7,443
     - 5,028
     - 0
     - 791
     - 0
     - 434
     - 1,190
     - 103
   * - ``u_mbist``
     - 209
     - 2,941
     - 1,323
     - 401
     - 468
     - 0
     - 151
     - 599
     - 27
   * - (glue)
     - 253
     - 2,003
     - 0
     - 210
     - 0
     - 0
     - 1,051
     - 742
     - 0
   * - total
     - 52,735
     - 739,175
     - 287,713
     - 125,299
     - 120,394
     - 8,621
     - 90,784
     - 106,365
     - 5,876

The largest parts one level down: ``u_mf.u_line`` (the delay line) 147,190
um2 with 1,114 flops; ``u_track``'s own logic 108,317 um2 with 981 flops;
``u_track.u_cordic`` 26,194 um2; the four segment trees of ``u_mf``
15,700 um2; each SRAM wrapper 5,634 um2 with 75 flops; the three trig
tables 3,035 um2 each.

Tile (``tdec_lane``) by unit
------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area um2
     - flops um2
     - arith um2
     - mux um2
     - table um2
     - buffers um2
     - logic um2
     - Flops
   * - ``u_rotate``
     - 4,889
     - 46,821
     - 2,792
     - 40,790
     - 1,196
     - 0
     - 2,043
     - 0
     - 57
   * - (glue)
     - 1,082
     - 22,375
     - 14,697
     - 425
     - 2,482
     - 0
     - 2,067
     - 2,705
     - 300
   * - ``u_bank``
     - 974
     - 12,681
     - 5,438
     - 2,916
     - 865
     - 0
     - 1,515
     - 1,947
     - 111
   * - ``u_metric``
     - 922
     - 10,857
     - 3,135
     - 3,868
     - 1,931
     - 0
     - 1,005
     - 918
     - 64
   * - ``u_grid``
     - 185
     - 1,617
     - 0
     - 0
     - 0
     - 1,500
     - 116
     - 0
     - 0
   * - ``u_clock_gate``
     - 1
     - 31
     - 31
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - total
     - 8,053
     - 94,381
     - 26,093
     - 47,998
     - 6,474
     - 1,500
     - 6,746
     - 5,570
     - 533

"(glue)" is the level's own module: here the broadcast, tag, phasor and
chain registers.

Against the plan
----------------

The architecture planned 2,900 cells a tile and about 10,000 at the top,
3,500 of them in the matched filter; run R1 corrected this to 6,600 and
34,000. It gave no estimate for the other units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Trial AB1 (cells)
     - Main cause
   * - ``tdec_lane``, each
     - 2,900
     - 8,053
     - the rotation: eight 13 x 5 Booth multipliers and a 25-row carry-save tree, 40,790 um2, half the tile
   * - ``u_mf``
     - 3,500
     - 13,424
     - the delay line: 1,114 flops, each behind a hold, byte-shift or word-shift choice (33,278 um2 of multiplexers, 31,004 of other logic, 24,970 of buffers for the shift controls)
   * - rest of ``tdec_top``
     - 6,500
     - 39,311
     - registers (4,441 flops), the scorer's four correlators and the canceller's and tracker's arithmetic

Registers dominate the block: 5,876 flops hold 287,713 um2, 39% of its
area before scan and about 45% after it. The kit has no full-adder cell, so
an adder costs about seven cells a bit, and the tile's rotation alone holds
3,125 cells. The tables are small: the three copies of the trig table hold
8,621 um2 and the tile's phasor grid 1,500 um2.

Units that exceed the plan most: the tile (2.8 times its plan, eight times
over) and the matched filter (3.8 times). The plan counted the delay line's
992 flops but not the choice in front of each of them, and it counted the
tile's multipliers at three to four cells a bit.
