Trial AB1: area by unit and by kind
===================================

Trial AB1 ran ``make area-breakdown`` at commit b4a1785, release 1.4's RTL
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
The block's total here is 696,595 um2 against 616,000 um2 of standard cells
in flat synthesis (run R14: 1,087,252 um2 with five 256x64 SRAMs), and the
tile's 90,027 um2 against 83,700 um2. The shares are what the trial is for.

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
     - 11,985
     - 182,266
     - 70,299
     - 20,120
     - 36,161
     - 0
     - 19,405
     - 36,281
     - 1,435
   * - ``u_track``
     - 9,298
     - 129,969
     - 52,271
     - 31,430
     - 16,908
     - 2,874
     - 7,880
     - 18,606
     - 1,067
   * - ``u_score``
     - 6,451
     - 91,269
     - 32,431
     - 37,453
     - 8,241
     - 0
     - 2,765
     - 10,380
     - 662
   * - ``u_cancel``
     - 7,002
     - 86,225
     - 25,817
     - 28,579
     - 11,455
     - 5,747
     - 4,318
     - 10,308
     - 527
   * - ``u_sbuf``
     - 3,440
     - 58,006
     - 25,572
     - 73
     - 21,308
     - 0
     - 6,316
     - 4,737
     - 522
   * - ``u_report``
     - 2,264
     - 44,299
     - 27,013
     - 659
     - 12,060
     - 0
     - 2,312
     - 2,255
     - 554
   * - ``u_ingest``
     - 1,319
     - 20,610
     - 10,631
     - 354
     - 3,409
     - 0
     - 1,453
     - 4,763
     - 217
   * - ``u_cfg``
     - 1,222
     - 20,013
     - 10,631
     - 294
     - 3,150
     - 0
     - 922
     - 5,017
     - 217
   * - ``u_frame``
     - 889
     - 14,914
     - 7,985
     - 1,368
     - 1,158
     - 0
     - 757
     - 3,647
     - 163
   * - ``u_seq``
     - 839
     - 14,207
     - 7,250
     - 316
     - 2,983
     - 0
     - 791
     - 2,867
     - 148
   * - ``u_peak``
     - 1,048
     - 12,684
     - 4,213
     - 3,135
     - 64
     - 0
     - 998
     - 4,274
     - 86
   * - ``u_cbook``
     - 432
     - 10,611
     - 7,250
     - 0
     - 2,079
     - 0
     - 582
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
     - 134
     - 1,139
     - 0
     - 189
     - 0
     - 0
     - 209
     - 742
     - 0
   * - total
     - 46,868
     - 696,595
     - 287,713
     - 124,370
     - 120,235
     - 8,621
     - 49,292
     - 106,365
     - 5,876

The largest parts one level down: ``u_mf.u_line`` (the delay line) 139,112
um2 with 1,114 flops; ``u_track``'s own logic 101,284 um2 with 981 flops;
``u_track.u_cordic`` 25,650 um2; the four segment trees of ``u_mf``
15,700 um2; each SRAM wrapper 4,705 um2 with 75 flops; the three trig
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
     - 4,718
     - 45,580
     - 2,792
     - 40,086
     - 1,196
     - 0
     - 1,506
     - 0
     - 57
   * - (glue)
     - 866
     - 20,808
     - 14,697
     - 410
     - 2,482
     - 0
     - 513
     - 2,705
     - 300
   * - ``u_bank``
     - 841
     - 11,716
     - 5,438
     - 2,916
     - 865
     - 0
     - 550
     - 1,947
     - 111
   * - ``u_metric``
     - 842
     - 10,277
     - 3,135
     - 3,868
     - 1,931
     - 0
     - 425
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
     - 7,453
     - 90,027
     - 26,093
     - 47,280
     - 6,474
     - 1,500
     - 3,110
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
     - 7,453
     - the rotation: eight 13 x 5 Booth multipliers and a 25-row carry-save tree, 40,086 um2 of arithmetic in 45,580 um2, half the tile
   * - ``u_mf``
     - 3,500
     - 11,985
     - the delay line: 1,114 flops, each behind a hold, byte-shift or word-shift choice (33,278 um2 of multiplexers, 31,004 of other logic, 16,892 of buffers for the shift controls)
   * - rest of ``tdec_top``
     - 6,500
     - 34,883
     - registers (4,441 flops), the scorer's four correlators and the canceller's and tracker's arithmetic

Registers dominate the block: 5,876 flops hold 287,713 um2, 41% of its
area before scan and about 48% after it. The kit has no full-adder cell, so
an adder costs about seven cells a bit, and the tile's rotation alone holds
3,124 cells. The tables are small: the three copies of the trig table hold
8,621 um2 and the tile's phasor grid 1,500 um2.

Units that exceed the plan most: the tile (2.6 times its plan, eight times
over) and the matched filter (3.4 times). The plan counted the delay line's
992 flops but not the choice in front of each of them, and it counted the
tile's multipliers at three to four cells a bit.
