Runs
====

One row per run that decided something. Records are in ``records/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2 (with macros)
   * - F1
     - 9059327
     - lane: tree and repair
     - -1.147
     - -1.71
     - +0.050
     - \-
     - \-
     - lane 100,438 cells only
   * - F1
     - 9059327
     - top: global placement
     - -9.355
     - -5,070.6
     - -0.452
     - \-
     - \-
     - top 677,085 cells only
   * - C1
     - 622ea45
     - lane: tree and repair
     - -0.339
     - -7.42
     - +0.040
     - \-
     - \-
     - lane 150,552
   * - C1
     - 622ea45
     - top: global placement
     - -5.693
     - -3,914.9
     - -0.447
     - \-
     - \-
     - top 3,028,465
   * - S1
     - 7b09d75
     - lane: tree and repair
     - -0.300
     - -4.45
     - +0.043
     - \-
     - \-
     - lane 150,598
   * - S1
     - 7b09d75
     - top: global placement
     - -5.687
     - -3,903.8
     - -0.436
     - \-
     - \-
     - top 3,028,392
   * - R1
     - d09ce0a
     - lane: ECO, GDS, sign-off
     - -0.143
     - -0.43
     - +0.043
     - \-
     - 0
     - lane 106,612 cells
   * - R1
     - d09ce0a
     - top: routed, GDS, sign-off
     - -3.598
     - -412.9
     - -0.167
     - 0 *
     - 2 +
     - top 803,004 cells
   * - C2
     - d09ce0a
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14 of 15 steps pass
   * - C4
     - 3a5e69c
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15 of 15 steps pass
   * - C5
     - 7ee2217
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15 of 15 steps pass
   * - R2
     - 65b2c3f +
     - lane: ECO, GDS, sign-off
     - -0.014
     - -0.014
     - +0.031
     - \-
     - 0
     - lane 106,826 cells
   * - R2
     - 65b2c3f +
     - top: routed, ECO stopped
     - -7.060 x
     - -299.5 x
     - -0.479 x
     - 7 *
     - 0
     - \-
   * - C7
     - 5d898e9
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1 of 19 steps fails
   * - C8
     - 3f9f7df
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps pass
   * - C9
     - 331680d
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, 11 min 9 s
   * - C10
     - 4b65094
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, about 12 min
   * - R3b
     - 28ef568 +
     - lane: ECO, GDS, sign-off
     - +0.125
     - 0
     - +0.031
     - \-
     - 0
     - lane 106,841 cells
   * - R3b
     - 28ef568 +
     - top: ECO, GDS, sign-off
     - -0.402 (1)
     - -2.50
     - +0.022
     - 0
     - 68
     - top 829,060 cells
   * - R3c
     - 70220f7 +
     - top: R3b's route, new ECO
     - -0.394
     - -1.21
     - +0.023
     - 0
     - 68
     - top 830,752 cells
   * - R4
     - 1eb6518 +
     - lane: ECO, GDS, sign-off
     - +0.125
     - 0
     - +0.031
     - \-
     - 0
     - lane, as R3b
   * - R4
     - 1eb6518 +
     - top: ECO, GDS, sign-off (2)
     - -0.682
     - -2.95
     - pass
     - 0
     - \-
     - sign-off unfinished (r4.rst)
   * - C11
     - 28ef568
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, about 15 min (1)
   * - C12
     - 4c45550
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, about 14 min (2)
   * - R5
     - d6bd28f
     - lane: ECO, GDS
     - +0.358 (3)
     - 0
     - +0.049 (3)
     - \-
     - \-
     - lane, as R4
   * - R5
     - d6bd28f
     - top: global route, stopped
     - -0.868 (3)
     - -11.6 (3)
     - \-
     - 0
     - \-
     - detailed route stopped (r5.rst)
   * - C13
     - d6bd28f
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 18 of 19 steps, 14 min (4)
   * - C14
     - ee63c11
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, 18 min (5)
   * - C15
     - e8793bf
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, 19 min (5)
   * - C16
     - 3879e3b
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, 22 min (6)
   * - C17
     - ce221b6
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, 16 min (6)
   * - R6
     - 4d001f6 (7)
     - lane: sign-off
     - +0.1245
     - 0
     - +0.0307
     - \-
     - 0
     - SIGNOFF PASS, 29 passed (r6.rst)
   * - R6
     - 4d001f6 (7)
     - top: ECO, antenna round 2
     - +0.199 (3)
     - 0 (3)
     - \-
     - 0
     - \-
     - routed.odb as P1's; sign-off not reached (r6.rst)
   * - C18
     - 1d95daf
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, 14 min 38 s (8)
   * - R7
     - 1d95daf (9)
     - lane: sign-off
     - +0.1245
     - 0
     - +0.0307
     - \-
     - 0
     - SIGNOFF PASS, 29 passed (r7.rst)
   * - R7
     - 1d95daf (9)
     - top: ECO (one round), sign-off
     - -1.820
     - -3.48
     - +0.032
     - 0
     - 0
     - SIGNOFF FAIL, 24 passed; slack, electrical, clocks open (r7.rst)
   * - C19
     - 269ead0
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, 23 min 56 s (10)
   * - R8
     - 269ead0 (11)
     - lane: sign-off
     - +0.1747
     - 0
     - +0.0288
     - \-
     - 0
     - SIGNOFF PASS, 29 passed (r8.rst)
   * - R8
     - 269ead0 (11)
     - top: ECO (two rounds), sign-off
     - -0.539
     - -2.158
     - +0.0009
     - 0
     - 0
     - SIGNOFF FAIL, 27 passed; slack, electrical open; release 1.0 (r8.rst)
   * - C20
     - 2ad654d
     - CI-like: placement, sims
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19 of 19 steps, 15 min 19 s (12)
   * - C21
     - 833ae01
     - CI-like: placement, global route, sims
     - \-
     - \-
     - \-
     - 0
     - \-
     - 21 of 21 steps, 32 min on 3 pinned cores (13)
   * - R9
     - 36b9c62 (14)
     - lane: sign-off
     - +0.2211
     - 0
     - +0.0338
     - \-
     - 0
     - SIGNOFF PASS, 29 passed (r9.rst)
   * - R9
     - 36b9c62 (14)
     - top: ECO (four rounds and a hold round), sign-off
     - -0.189
     - -0.189
     - +0.0343
     - 0
     - 0
     - SIGNOFF OPEN, 28 passed; slack, electrical on their pending rows (r9.rst)
   * - R10
     - d6e1a07 + (15)
     - top: from the tree, ECO (four rounds and a hold round), sign-off
     - +0.182
     - 0
     - +0.0327
     - 0
     - 0
     - SIGNOFF PASS, 30 passed; tile SIGNOFF PASS (R9's) (r10.rst)
   * - C22
     - 1d9ef43
     - CI-like: placement, global route, sims
     - \-
     - \-
     - \-
     - 0
     - \-
     - 21 of 21 steps, 22 min 44 s on 3 pinned cores (16)
   * - REL11
     - 56d10b7
     - both levels: ``signoff run --release`` on R10's databases
     - +0.182
     - 0
     - +0.0327
     - 0
     - 0
     - SIGNOFF PASS at both levels (30 and 31 passed); release 1.1 (r10.rst)
   * - C23
     - 74a4952
     - CI-like: placement, global route, sims
     - \-
     - \-
     - \-
     - 0
     - \-
     - 21 of 21 steps, 13 min 46 s, alone on the machine (17)
   * - C24
     - e1d143f
     - CI-like: placement, global route, sims
     - \-
     - \-
     - \-
     - 0
     - \-
     - 20 of 21 steps, 16 min 21 s beside hand-off run H5; model tests failed (18)
   * - C25
     - c0a5873
     - CI-like: placement, global route, sims
     - \-
     - \-
     - \-
     - 0
     - \-
     - 21 of 21 steps, 15 min 39 s, alone on the machine (19)
   * - R11
     - dfa1bbd
     - both levels from an empty folder: ``make signoff``, 2 h 18 min
     - +0.182
     - 0
     - +0.0327
     - 0
     - 0
     - SIGNOFF PASS at both levels (29 and 30 passed), 13 of 13 steps; databases equal R10's (r11.rst)
   * - REL12
     - 064863b
     - both levels: ``signoff run --release`` on R11's databases
     - +0.182
     - 0
     - +0.0327
     - 0
     - 0
     - SIGNOFF PASS at both levels (30 and 31 passed); release 1.2 (r11.rst)
   * - C26a
     - 0d6bacb
     - CI-like from an empty build folder in the checkout, beside R12 at the lowest priority
     - \-
     - \-
     - \-
     - 0
     - \-
     - 21 of 21 steps, 21 min 53 s, sharing the machine with R12's 12 threads
   * - C26
     - cca0760
     - CI-like from an empty build folder in the checkout
     - \-
     - \-
     - \-
     - 0
     - \-
     - 21 of 21 steps, 20 min 40 s; its first 7 min beside the end of R12's sign-off (DRC decks, flat timing); the tile's early views 164 s, the block's placement 401 s
   * - R12
     - 0d6bacb, accfbb7
     - both levels from an empty folder: ``make signoff``, resumed once at the block's ECO
     - +0.331 (tile)
     - 0
     - +0.012 (tile)
     - 0
     - 0
     - tile SIGNOFF PASS (29 passed); block SIGNOFF FAIL: ``electrical`` (``A_DOUT[51]`` 64.13 fF) and ``clocks`` (slew 175.12 ps at the typical corner, 6 pins); strict antenna 1 gate at 200.8; tile inputs' probe 0 shapes (r12.rst)
   * - L1
     - 1ac9d02
     - block: the ECO's last round on R12's round-4 database
     - \-
     - \-
     - \-
     - 0
     - \-
     - 2 clock buffers, 10 SRAM output buffers, 6 hold buffers; ``repair_antennas -ratio_margin 10`` found 0 nets; stopped at its closing extraction on a script edited while it ran (l1.rst)
   * - L2
     - 26b028e
     - block: the ECO's last round on R12's round-4 database, then the flow's fill and GDS and sign-off's timing and layout groups
     - +0.044
     - 0
     - +0.030
     - 0
     - \-
     - as L1 and 25 diodes at gate pins within 10% of the ratio; clocks (71.8 ps), electrical (57.53 fF), slack, antenna, routing, structure, equiv, grid pass; strict antenna deck 0 shapes (l1.rst)
   * - C27
     - 6da51d5
     - CI-like from an empty build folder in the checkout, at the lowest priority beside R13, L2 and ECO 1 trials (load 25 on 15 cores)
     - \-
     - \-
     - \-
     - 0
     - \-
     - 21 of 21 steps, 33 min 1 s on the loaded machine; the new CI order and the tile's views side by side (100 s against C26's 164 s)
   * - R13
     - 26b028e
     - both levels from an empty folder: ``make signoff``
     - +0.044 (block)
     - 0
     - +0.030 (block)
     - 0
     - 0
     - SIGNOFF PASS at both levels (29 and 30 passed); 16 of 16 steps; strict antenna 0 shapes; IR sum 0.907%; databases up to the block's round 4 byte for byte R12's (r13.rst)
   * - REL13
     - 26b028e
     - both levels: ``signoff run --release`` on R13's databases
     - +0.044
     - 0
     - +0.030
     - 0
     - 0
     - SIGNOFF PASS at both levels (30 and 31 passed); release 1.3, commit 821abb6 (r13.rst, ``excerpts/rel13_release.txt``)
   * - C28
     - 821abb6
     - CI-like from an empty build folder in the checkout, beside ECO 1 trials on up to 4 threads
     - \-
     - \-
     - \-
     - 0
     - \-
     - 21 of 21 steps, 19 min 30 s; tile placement 205 s, early views 74 s, block placement 590 s, then the side-by-side group (memory test 295 s the longest)
   * - EL23
     - 0ec628c
     - ECO 1: trial EL9's GDS against R13's by ``strmxor``; EL9's merged GDS filled again with R13's Activ fill
     - \-
     - \-
     - \-
     - \-
     - \-
     - EL9's GDS moved 5 Activ fill shapes (a base layer): ``fill.py`` keeps Activ fill off the routing vias' instance boxes; with R13's Activ fill copied in, 0 base layers differ (``eco/README.rst``)
   * - C29
     - 069f34e
     - CI's new ECO 1 steps alone, from an empty build folder
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3 of 3: reset bench on the patched RTL, its 76 seeded runs, ``signoff run signoff/tdec_top.eco1.toml --only lock,design,bench,coverage,mutants``; 8 min 25 s
   * - C30
     - 022078a
     - CI-like from an empty build folder in the checkout, at a lower priority beside R14's 12 threads
     - \-
     - \-
     - \-
     - 0
     - \-
     - 25 of 25 steps, 26 min 23 s; the benches lane with ECO 1's steps the longest (1,582 s), so ECO 1's steps got a lane of their own
   * - C31
     - 2afedad
     - CI-like from an empty build folder in the checkout, at a lower priority beside R14's 12 threads
     - \-
     - \-
     - \-
     - 0
     - \-
     - 25 of 25 steps, 22 min 15 s; ECO 1's lane 745 s, the benches lane 901 s, block placement 629 s
   * - R14
     - 32fd9b5, moved to 5fcab8c during the block's routing
     - both levels and ECO 1 from an empty folder: ``make signoff``
     - +0.044 (ECO)
     - 0
     - +0.029 (ECO)
     - 0
     - 0
     - SIGNOFF PASS at ``tdec_lane`` (29), ``tdec_top`` (30) and ``tdec_top.eco1`` (31 passed); 25 of 26 steps: step 22 (strict antenna deck on the ECO's GDS) failed on its own relative report path, and passed alone after the fix (fd4d0e8); frozen databases byte for byte R13's (r14.rst)
   * - REL14
     - 5fcab8c
     - ``signoff run --release`` on R14's databases: tile, block, ECO 1
     - +0.044
     - 0
     - +0.029
     - 0
     - 0
     - SIGNOFF PASS at ``tdec_lane`` (30), ``tdec_top`` (31) and ``tdec_top.eco1`` (32 passed); 33 min beside H9 (r14.rst, ``excerpts/rel14_release.txt``)
   * - R14b
     - f987be3
     - ``make signoff`` again in R14's clone and build folder, after step 22's fix; every stage up to date
     - +0.044 (ECO)
     - 0
     - +0.029 (ECO)
     - 0
     - 0
     - SIGNOFF PASS at ``tdec_lane`` (29), ``tdec_top`` (30) and ``tdec_top.eco1`` (31 passed); 26 of 26 steps, 56 min (r14.rst, ``excerpts/r14b_signoff.txt``)
   * - AB1
     - b4a1785
     - synthesis of both levels with the hierarchy kept, area by unit and kind (``records/ab1.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - block 696,595 before scan (flat: 616,000); tile 90,027
   * - AB2
     - f58e880
     - the tile mapped for area and then sized (``records/ab2.rst``)
     - +1.19 (no wires)
     - \-
     - \-
     - \-
     - \-
     - tile 71,442 after scan, against 81,314
   * - FP9a
     - f58e880
     - block: global route after the tree, read registers FIRM in 60 um channels (``records/fp9.rst``)
     - \-
     - \-
     - \-
     - 236 to 1,348 gcells through iteration 25, stopped
     - \-
     - die 3,545,370
   * - FP9b
     - f58e880
     - block: global route after the tree and its repair
     - -1.286
     - -9.9
     - \-
     - 0
     - \-
     - die 3,545,370
   * - FP10
     - f58e880 with 90 um channels
     - block: global route after the tree, read registers FIRM
     - -1.905 (matched filter's path)
     - -65.8
     - \-
     - 0 from iteration 15
     - \-
     - die 3,545,370
   * - FP11
     - 4feca26 with the synthesis fix of d1f34e9 and 016c2e5
     - tile routed; block: global route after the tree and its repair
     - tile -1.379 (peak, before its ECO); block -0.125
     - block -0.5
     - tile +0.054 after its tree
     - 0 from iteration 15
     - tile 0
     - die 3,424,136
   * - C32
     - 9a6dc2c
     - CI-like from an empty build folder in a clean clone, empty HOME, beside trial FP12
     - \-
     - \-
     - \-
     - 0
     - \-
     - 25 of 25 steps, 13 min 49 s; the four-state check 612 s in the resets lane (``excerpts/c32_ci.txt``)
   * - FP12
     - 9a6dc2c
     - tile: ``make route-lane`` and ``signoff run signoff/tdec_lane.toml`` (``records/fp9.rst``)
     - +0.152
     - 0
     - +0.052
     - \-
     - 0
     - 28 passed; ``structure`` (8 unread bits, now allowed) and ``record`` (release 1.4's figures) failed; die 205,730 (``excerpts/fp12_lane_signoff.txt``)
   * - FP12
     - 9a6dc2c
     - block: ``make route-top`` on FP12's tile, stopped in the block ECO's rounds
     - -1.479 routed (sign-off's extraction); -1.064 after ECO round 1's repair (its own view)
     - -791.3 routed; -18.4 after round 1
     - +0.049
     - 0 from the 15th iteration
     - 0 (detailed route)
     - die 3,441,427 (``records/fp9.rst``, ``excerpts/fp12_top_route.txt``)
   * - R20
     - 3fd07d4, moved to ef66779 in the tile's route
     - ``make signoff FLOW_CORES=12 CORES=12``, clean clone, empty folder, 2 h 49 min
     - tile +0.044; block -0.018 (``u_track.fine_re[11]``)
     - block -0.018
     - tile +0.046; block +0.034
     - 0 (global route in 44 s)
     - 0
     - ``tdec_lane`` SIGNOFF PASS (29); ``tdec_top`` SIGNOFF FAIL (26 passed; slack, crossings, clocks, electrical); 14 of 18 steps (``records/r20.rst``, ``excerpts/r20_signoff.txt``)
   * - T1
     - 33d4c5a's trim round (2 ps moves)
     - the trim round on R20's round-4 database, 3 threads
     - +0.093 (sign-off's extraction)
     - 0
     - +0.036
     - \-
     - 0
     - 9 cells upsized (``records/r20.rst``)
   * - R21
     - e30dd7f, moved to fd4716b
     - ``make signoff`` in a copy of R20's folder, from the block's routed database
     - +0.030 after the trim round (sign-off's extraction)
     - 0
     - +0.036
     - \-
     - 0
     - rounds 1 to 4 as R20's; stopped in the last round (``EST-0104``); no final block (``records/r20.rst``)
   * - M2, M3, M3a, M4
     - e30dd7f to 92de535
     - the last round's clock step on R20's round-4 database
     - M4: -0.016 (no trim)
     - \-
     - M4: +0.033
     - \-
     - 0
     - M2 and M4: ``clocks`` 16 of 16 (M4: 86.4 ps at the typical corner); M3, M3a stopped (``ODB-0370``, ``DRT-0222``); M4 ``electrical``: ``lane_peak_bin[3]`` and 300.3 fF at ``fanout7013/X`` (``records/r20.rst``)
   * - N1
     - fd4716b
     - ``make net-fourstate`` on R20's final netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3 of 3: start seeds 1 and 2 pass, the copy without a reset fails; 1,683 s
   * - C33
     - 14af9c5
     - CI-like from an empty build folder in a clean clone, empty HOME, at a lower priority beside R21
     - \-
     - \-
     - \-
     - 0
     - \-
     - 26 of 26 steps, 15 min 40 s
   * - C34
     - df1bb34
     - CI-like from an empty build folder in a clean clone, empty HOME, at a lower priority beside R22
     - \-
     - \-
     - \-
     - 0
     - \-
     - 26 of 26 steps, 17 min 10 s
   * - R22
     - 92de535
     - ``make signoff`` in R21's folder, every ECO round again
     - \-
     - \-
     - \-
     - \-
     - \-
     - stopped at the landing, before its final block

   * - R23
     - a83bb03 with the tile's output load and the plan's 1.28 (trial)
     - ``make signoff FLOW_CORES=8``, clean clone; stopped in the block's tree and route
     - tile +0.089 (flow's extraction)
     - \-
     - \-
     - \-
     - \-
     - stopped once the RTL mends were merged (``records/r24.rst``)
   * - R24
     - 13d7998, moved to 937af28 and 0875b90
     - ``make signoff FLOW_CORES=12 CORES=12``, clean clone, empty folder, 3 h 33 min
     - tile +0.178; block -0.419 (``u_mf.g_segment[0].u_segment.sum_row_q[3]``)
     - block -1.067 (7 endpoints)
     - tile +0.038; block +0.032
     - 0
     - 0
     - ``tdec_lane`` SIGNOFF PASS (29); ``tdec_top`` SIGNOFF FAIL (29 passed; slack); 16 of 18 steps (the block's sign-off and flat timing failed, both on setup); power 107.940 mW at peak load (``records/r24.rst``, ``excerpts/r24_signoff.txt``)
   * - T24a
     - 13d7998
     - the trim round (40 moves) on R24's round-2 output, 3 threads
     - -0.095 (sign-off's extraction after routing; ``mbist_busy`` into ``mf_rd_addr[9]``)
     - -0.095 (1 endpoint)
     - +0.032
     - \-
     - 0
     - 12 cells upsized; rounds 3 and 4 of R24 left -0.400 before its trim round (``records/r24.rst``)
   * - REL24L
     - 7592134 (the tile's R24 figures recorded), R24's tile
     - ``signoff run signoff/tdec_lane.toml --release``
     - tile +0.178
     - 0
     - tile +0.038
     - \-
     - 0
     - ``tdec_lane`` SIGNOFF PASS, 30 passed (``excerpts/rel24_lane_release.txt``)
   * - C35
     - 69b0c33
     - CI-like from an empty build folder in a clean clone, empty HOME, 3 pinned cores, beside R24
     - \-
     - \-
     - \-
     - 0
     - \-
     - 31 of 31 steps, 29 min 39 s
   * - C36
     - c6ea5d2
     - CI-like from an empty build folder in a clean clone, empty HOME, 3 pinned cores, beside R24's sign-off
     - \-
     - \-
     - \-
     - 0
     - \-
     - 31 of 31 steps, 26 min 1 s
   * - R25
     - ee25dd9
     - ``make signoff FLOW_CORES=12 CORES=12``, clean clone, empty folder; stopped in the block's route
     - block -5.265 at placement (R24: -8.872)
     - block -621.7 at placement (R24: -2,031.6)
     - \-
     - \-
     - \-
     - stopped for R26 once the alias step changed the netlist (``records/r25.rst``)
   * - R26
     - 36c734a
     - ``make signoff FLOW_CORES=12 CORES=12``, clean clone, empty folder, empty HOME, 3 h 25 min to the block's verdict
     - tile +0.033; block -0.046 (``u_mf.g_segment[0].u_segment.sum_row_q[1]``)
     - block -0.046 (1 endpoint)
     - tile +0.027; block +0.041
     - 0
     - 0
     - ``tdec_lane`` SIGNOFF PASS (29); ``tdec_top`` SIGNOFF FAIL (28 passed; slack, clocks: 212 ps at ``u_ingest.pin_user``); 16 of 18 steps (the block's sign-off and flat timing, -0.125 ns at ``gen_lane[7].u_lane/bist_data``, failed); 4 h 9 min in all; power 113.559 mW at peak load (``records/r26.rst``, ``excerpts/r26_signoff.txt``)
   * - REL26L
     - 3e34dbd (the tile's R26 figures recorded), R26's tile
     - ``signoff run signoff/tdec_lane.toml --release``
     - tile +0.033
     - 0
     - tile +0.027
     - \-
     - 0
     - ``tdec_lane`` SIGNOFF PASS, 30 passed (``excerpts/rel26_lane_release.txt``)
   * - T26a
     - 436f5ea, R26's databases
     - the last round with the far-flop clock buffer on R26's round-3 output, then a trim round, 8 threads
     - block -0.046, then -0.321 after the trim
     - block -0.046, then -0.321
     - block +0.041, then +0.042
     - \-
     - \-
     - ``clocks`` 16 of 16 after each (``records/r26.rst``, ``excerpts/t26a.txt``)
   * - C37
     - 145ba07
     - CI-like from an empty build folder in a clean clone, empty HOME, 3 pinned cores, beside R26
     - \-
     - \-
     - \-
     - 0
     - \-
     - 32 of 32 steps, 40 min 31 s
   * - C38
     - 3e34dbd
     - CI-like from an empty build folder in a clean clone, empty HOME, 3 pinned cores, beside trial T26a
     - \-
     - \-
     - \-
     - 0
     - \-
     - 32 of 32 steps, 35 min 59 s
   * - R27
     - 6cdce5c
     - ``make signoff FLOW_CORES=12 CORES=12``, clean clone, empty folder, empty HOME
     - tile +0.084; block -2.555 (``u_track.factor_b[8]`` into ``sine_product[17]``)
     - block -8.213 (6 endpoints)
     - tile +0.020; block passes
     - 0
     - 0
     - ``tdec_lane`` SIGNOFF PASS (29); ``tdec_top`` SIGNOFF FAIL (slack; gatesim 14 of 24: the final netlist from seed 2); step 5 spare distance 150.3 um (``records/r27.rst``, ``excerpts/r27_signoff.txt``)
   * - REL27L
     - 6cdce5c with R27's tile figures in ``runs/signoff.csv``, R27's tile
     - ``signoff run signoff/tdec_lane.toml --release``
     - tile +0.084
     - 0
     - tile +0.020
     - \-
     - 0
     - see ``excerpts/rel27_lane_release.txt``
   * - T27w
     - 72dde3a's synthesis, R27's RTL
     - the block's ABC with the "30k" wire-load table; ``make place-top TILE_VIEWS=early``, 3 threads
     - block -5.571 at placement; the multiplier path +0.515
     - \-
     - \-
     - \-
     - \-
     - TNS -1,453 ns at placement (R27 -1,846) (``records/r27.rst``)
   * - C39
     - 6cdce5c
     - CI-like from an empty build folder in a clean clone, empty HOME, 3 pinned cores, beside R27
     - \-
     - \-
     - \-
     - 0
     - \-
     - 33 of 33 steps, 45 min 29 s
   * - C40
     - 72dde3a
     - CI-like from an empty build folder in a clean clone, empty HOME, 3 pinned cores, beside R27's sign-off
     - \-
     - \-
     - \-
     - 0
     - \-
     - 33 of 33 steps, 50 min 54 s

R5: clean clone, empty build folder, ``make signoff FLOW_CORES=12``; stopped
in the block's detailed route once its global route showed the lane
multiplexer's placement fault (runs/records/r5.rst). (3) By the flow: the
tile's ECO by the flow's extraction, the block's repair at global route in
its own view (0.3 ns margin).

(4) C13's one failing step was the tdo cone: the peak unit's change renumbered
the synthesised gates, and the held pin ``_54727_/A1`` was no longer the tdo
select's (fixed in 01de8b7: ``_54461_/A1``). (5) C14 ran beside trial P1's
global route on 4 threads, C15 beside P1's ECO on 12. (6) C16 ran with the
system's own PATH (the step ``tools`` installed pytest from the distribution,
commit 3879e3b), on 4 cores (``taskset``, ``nice``) beside run R6's detailed
route on 12 threads; C17 the same way, unpinned, beside R6's ECO on one
core. (7) R6: clean clone of 4d001f6, empty build folder;
9c4bf0d (the ECO's antenna margin) pulled in before the block's ECO and
4f2f9e9 (the bench of trial GS2) before sign-off (runs/records/r6.rst).
(8) C18 ran with the system's own PATH, unpinned, beside run R7's tile
flow and block placement on 12 threads.
(9) R7: clean clone of 1d95daf, empty build folder, ``make signoff
FLOW_CORES=12 CORES=12``; routing, drc and lvs of the block failed only on
their pending rows (runs/records/r7.rst).
(10) C19 ran with the system's own PATH on 4 pinned cores (``taskset``,
``nice``) beside run R8's block ECO. (11) R8: clean clone of d91d92e, empty
build folder; 68766e0, 9ef04a3 and 269ead0 pulled before the stages that
read them, ``make signoff`` started again after the block's second ECO
round stopped (runs/records/r8.rst).
(12) C20 ran with the system's own PATH, unpinned, beside the hand-off run
H3 for its first 4 minutes; later commits change documents only.
(13) C21 ran with the system's own PATH on 3 pinned cores (``taskset``)
beside run R9, with the new step that global-routes the placed block for its
gcell grid (no overflow, 401 s there). (14) R9: clean clone of 36b9c62,
empty build folder, ``make signoff FLOW_CORES=12 CORES=12``, nothing pulled
in (runs/records/r9.rst).
(15) R10: a copy of R9's build folder under R9's path in a private mount
namespace, commit d6e1a07 with 84b149c pulled before the block's ECO and
1d9ef43 (the pending list) before sign-off; the tile and the block's
placement kept from R9 by their stamps (runs/records/r10.rst). (16) C22 ran
with the system's own PATH on 3 pinned cores beside R10's sign-off.
(17) C23 ran with the system's own PATH, unpinned, with nothing else on the
machine; later commits change documents only.

(18) C24's failing step: ``test_notes_figures`` holds 17 figures of the
floorplan notes to the generator's output, and the style pass (commit
65aebd1) had rephrased two of them ("tile: 598.08 x 412.02 um" put into a
table, "band runs from" split by "therefore"). Commit c0a5873 restores
the two phrases.

(19) C25 ran with the system's own PATH, unpinned, with nothing else on the
machine; the block's global route for its gcell grid took 108 s. Later
commits change documents only.

R3b and R3c (+): the block's placement, tree and global route from commit
eb1878b (R3b's clone), its detailed route resumed at 8541e27 after the decap
fix, with the tile rebuilt at 8541e27 (runs/records/r3.rst). R3c ran only the
block's ECO and later stages again, at commit 70220f7, on R3b's routed
block. WNS (1): func setup at the slow corner; R3b's shift setup was -28.5 ns
(scan enable unbuffered), R3c's passes. DRC: the 68 TopVia1 markers east of
the codebook; every density rule passes.

R4 (+): clean clone of 1eb6518, restarted at b6562e8 for the ECO and later
stages; (2) the block's sign-off was stopped at landing before ``drc``
ended, and its ``lvs`` result does not stand (runs/records/r4.rst).

(2) C12 ran beside run R4's block ECO on 8 threads.

(1) C11 ran beside run R3b's detailed route on 10 threads, so 25 threads
shared the machine's 15 cores for most of it.

F1's top figures were before the memory-test compare and the tile's metric
shift were registered. Neither run reached global routing, so overflow and DRC
have no figure. R1's overflow (*): its global route ended with none, after
197 overflows at its fifth iteration (trial R1cts, ``records/fp.rst``); the
figure of 402 given earlier came from a debug run on an earlier RTL. Its DRC
(+) counts the router's faults, besides the density, fill and slot rules that
the deck reports. Records are in ``records/``.

Trials of the closure work
--------------------------

Each trial judged one change on copies of R1's databases, or on a fresh
placement, in a build folder of its own. Figures are the trial's own; the
record gives the commands.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - What
     - Result
     - Record
   * - C6
     - b8e58f4
     - CI-like: early tile views, benches beside
     - 16 of 16 steps, 33 min on a loaded machine
     - (below)
   * - R1cts
     - d09ce0a
     - global route of R1's tree database
     - 197 overflows at iteration 5, 0 at the end
     - fp.rst
   * - FP1
     - 7a73861
     - two columns of SRAM pairs
     - 76 overflows at iteration 20; setup -1.124 ns
     - fp.rst
   * - FP2
     - e16d4b7
     - one column, pin edges on the gcell rule
     - 0 overflow; detailed route 0 at iteration 14
     - fp.rst
   * - RC1-RC2
     - c696c58
     - flow RC against sign-off's, net by net
     - C ratio 1.43 to 0.99 (tile, global route)
     - rc.rst
   * - RC3
     - 9cd6839
     - tile from R1's placement on the fitted RC
     - routed setup -0.365 to -0.103 ns by sign-off
     - rc.rst
   * - E2, E4
     - a70e700
     - incremental ECO on R1's tile
     - 452 of 8,373 nets changed; setup +0.017 ns
     - eco.rst
   * - B1, B2
     - 321ab0a
     - incremental ECO on R1's block
     - not converged (11,736 violations, iteration 1)
     - eco.rst
   * - DFT-A, B
     - a4ae175
     - scan_en at 0 in func, crossings
     - excepted endpoints 11,759 to 481; 11 of 12
     - dft_timing.rst
   * - DFT-C6
     - 3397e84
     - block tree balanced in test mode
     - shift port skew 3.717 to 0.572 ns, hold +0.092
     - dft_timing.rst
   * - EQ1
     - b88f6fe
     - element registers, chain order
     - rtl 0 failing; equiv 5,726 of 5,727
     - equiv.rst
   * - T1, F4
     - e43d7b6
     - straps centred, fill on R1's layout
     - 0 shorts, LVS clean; density rules pass
     - pwr.rst
   * - D1, D2
     - 12fab11
     - decap in free sites, R1's routed databases
     - 5.00% at each level, 4.96% with the tiles
     - pwr.rst
   * - U2
     - 84bf5f3
     - reset bench, lane unit bench
     - 8 of 11 reset runs pass (3 listed misses)
     - tests/unit/README.rst
   * - H1
     - afe2677
     - hand-off views from R1's databases
     - both levels in 5 min 46 s, SDCs read in sta
     - doc/integration.rst
   * - CB1
     - 4b65094
     - codebook at the band's top; R2's -7 ns found
     - global route -5.67 to -3.46 ns; 136 overflows
     - cb1.rst
   * - CB1b
     - 4b65094
     - CB1 with repair at global route
     - -0.314 ns after the repair; 477 overflows
     - cb1.rst
   * - EQ2
     - 4b65094
     - test mode held at the tdo gate's pin
     - equiv 6 of 6 on CB1's placed netlist
     - (below)
   * - T3
     - 9df3699
     - ECO buffers long fanout-1 wires; R2's tile
     - setup -0.0137 to +0.1246 ns; SIGNOFF PASS
     - t3.rst
   * - G1, G2
     - 2df6cbe
     - Metal3/Metal5 adjustments on CB1's tree
     - 136 overflowing gcells to 0 (both)
     - g2.rst
   * - G3
     - 2df6cbe
     - G2 with repair at global route
     - 0 overflow; -1.44 ns at the report unit
     - g2.rst
   * - R3
     - 2df6cbe
     - clean clone: codebook 60 um from the east end
     - global route -2.76 ns (flow), stopped (decap)
     - r3.rst
   * - R3b
     - eb1878b +
     - codebook 240 um from the east end
     - global route +0.02 ns, TNS 0 (flow); see r3.rst
     - r3.rst
   * - H2
     - 70220f7
     - hand-off views from R3c's databases
     - both levels in about 4 min on 2 threads
     - doc/integration.rst
   * - GS1
     - 7d76917
     - the block's gatesim miss on R3b's netlist
     - the bench's SCAN steps, not the netlist
     - gs1.rst
   * - GS2
     - d8b09d4
     - SCAN steps by the spec; R3c's netlists
     - block gatesim 24 of 24; mutants 30/30, 17/20
     - gs2.rst
   * - M0
     - 4ae9334
     - mutants at both levels on C10's code
     - tile 26/30, 15/20; block 27/30, 14/20
     - (below)
   * - M4
     - 405d8df
     - mutants after the new tests
     - tile 30/30, 20/20; block 30/30, 17/20
     - (below)
   * - M5
     - 632e16b
     - block mutants with the CORDIC and tracker unit benches as extra benches
     - block 30/30, 17/20; the same three survivors
     - (below)
   * - GM1
     - da6d06b
     - tile gatesim on R1's tile netlists
     - 24 of 24, the SCAN parts of clean included
     - (below)
   * - GRID1
     - d6bd28f
     - pdngen on R4's tapcell database
     - VSS straps 2.5 um from VDD dropped; 4.5 um drawn
     - r5.rst
   * - TIE1
     - d6bd28f
     - tie placement on R4's global placement
     - ties over 60 um from their pin: 118 of 404 to 0
     - r5.rst
   * - TM1
     - d6bd28f
     - repair_design, test_mode free, R4's placement
     - 1,011 buffers on 7 nets; 0 nets left
     - r5.rst
   * - CS1
     - d6bd28f
     - tck root split on R4's tree database
     - clkbuf_0_tck_regs 16 to 2 groups of 8
     - r5.rst
   * - FR3
     - d6bd28f
     - third floorplan review (no runs)
     - 13 findings; FR3-5 caused R5's peak fault
     - doc/design_review.rst
   * - P1
     - ee63c11
     - R5's tile, block from placement
     - GRT -0.093 ns (flow); DRT 0; ECO unfinished
     - p1.rst
   * - IR6
     - 4f2f9e9
     - sign-off items on R6's routed block, supplies connected
     - IR VSS 0.75%, VDD 0.66%; 1 clock pin 164.2 ps; no short; equiv 6 of 6
     - r6.rst
   * - SE1
     - 4f2f9e9
     - scan enable's repair on R6's tree database
     - 129 buffers on one net, 714 slew faults to 0; flow unchanged
     - r6.rst
   * - E7
     - 1d95daf +
     - ECO with chain removal, margin 30%, on R7's routed block
     - GRT-0703 on removing routed chains; new chains only: +0.121 ns after routing, two nets left unrouted, two nets at 0.52 pF
     - r7.rst
   * - E8
     - 68766e0
     - ECO of R8 (sizing only, trunk registers buffered) on R7's routed block
     - 5 trunk registers buffered; +0.135 ns in the repair's view; 242 nets routed
     - r7.rst
   * - E9
     - 269ead0
     - second ECO round on R8's first (the attempt before the restart)
     - no EST-0104; +0.183 ns by the flow's extraction; 1 SRAM output at 0.07 pF
     - r8.rst
   * - E11
     - 269ead0 +
     - third ECO round on R8's final ECO database: macro-pin buffers, fitted RC
     - sign-off slack -0.108 ns on 1 endpoint; electrical and clocks clean
     - r8.rst
   * - E12
     - 2ad654d
     - the head's ECO, three rounds, on R8's routed block
     - sign-off setup -0.048 ns on 1 endpoint, shift hold -0.0005 ns at one port; electrical and clocks clean
     - r8.rst
   * - FP5
     - 50356b4
     - floorplan generator on R8's statistics, LANES 6 to 10
     - LANES = 8 output byte-identical to 36b9c62's; 9 and 10 give a plan
     - fp.rst
   * - FP6
     - 876ea52
     - SRAM pin edges against the router's stored gcell grid, R8's databases
     - pass on routed and final (0.84 um); a grid moved by 3.6 um fails 5 of 5
     - fp.rst
   * - FP7
     - c57ed1b
     - supply pins at fixed places, straps off macro and halo edges; block placed on early views
     - 54 straps; strap check fails on R11's plan (4 faults); 0 overlapping TopVia1 arrays (R11: 4); IR estimate 0.91% VDD
     - fp2.rst
   * - E14
     - 84b149c
     - a functional ECO round with the capacitance step, on R9's fourth round
     - ``_71210_/Y`` buffered midway (sg13g2_buf_4)
     - r9.rst
   * - E13
     - 36b9c62
     - the hold-only round under the shift constraints, on E12's result
     - sign-off hold +0.036 ns (the port's shift hold met); setup -0.048 ns as E12; electrical and clocks clean
     - r8.rst
   * - H3
     - 269ead0
     - hand-off views of R8 (``make handoff FLOW_CORES=4``)
     - both levels' views in 3 min 48 s; stand-alone SDCs read in ``sta`` in each mode
     - integration.rst
   * - RM1
     - b521c4c
     - ``make review-measures`` on R10's final block, slow and fast
     - FR-6, FR3-5, FR3-10 do not occur; FR-4 hop +2.859 ns, FR-5 ``A_DOUT`` 62.5 of 64.0 fF, +0.256 ns; FR3-9 not measured
     - rm1.rst
   * - RM2
     - f03392a
     - ``make review-measures`` on R11's final block, slow and fast
     - the same figures as RM1, line for line
     - rm1.rst
   * - GB1
     - da9c2f7
     - ``make grid-blockage`` on a copy of R20's global-routed block
     - FR3-9: the pads block 16.7% of Metal5 tracks at a strap column, the router counts 11.4%; FR-7: the west strip's via stacks block 6.4% of Metal2 and Metal4 tracks, the core 2.7%; no gcell over capacity; 4.2 s
     - gb1.rst
   * - H4
     - dfa1bbd
     - hand-off views of R11 (``make handoff FLOW_CORES=4``)
     - both levels' views in 2 min 51 s; stand-alone SDCs read in ``sta`` in each mode
     - integration.rst
   * - H5
     - 064863b
     - hand-off views of R11 at the release commit (``make handoff FLOW_CORES=4``)
     - both levels' views in 3 min 49 s beside C24; stand-alone SDCs read in ``sta``
     - integration.rst
   * - H6
     - 26b028e
     - hand-off views of R13, release 1.3 (``make handoff FLOW_CORES=3``)
     - both levels' views in 5 min 9 s beside REL13's block sign-off; stand-alone SDCs read in ``sta``
     - integration.rst
   * - H7
     - 129b95e (hand-off scripts), 26b028e (flow)
     - hand-off views of R13 again, with antenna areas on the abstracts
     - 5 min 15 s on three threads; 621 antenna lines on the tile's LEF (as the flow's abstract), 81 on the block's 27 inputs; stand-alone SDCs read in ``sta`` with no warning
     - integration.rst
   * - H8
     - 541726e
     - hand-off views with the block's from ECO 1's database (trial EL9), ``scripts/handoff.sh`` with ``ECO=eco1``
     - the first start stopped on ``-D stage`` (the ECO's configuration has no such variable); after the fix both levels' views in 5 min 20 s on 2 threads; the abstract as H7's; stand-alone SDCs read in ``sta``
     - eco/README.rst
   * - H9
     - 5fcab8c
     - hand-off views of R14, release 1.4 (``make handoff FLOW_CORES=2``), the block's from ECO 1's databases
     - both levels' views in 8 min 8 s beside REL14's block sign-offs; the block's abstract as H7's, its netlist, SPEF, models and GDS the ECO's; stand-alone SDCs read in ``sta`` with no warning
     - integration.rst
   * - AN1
     - \-
     - the kit's antenna deck with diodes not counted, on R11's filled block GDS
     - as read then: 7 gates over 200 (200.5 to 281.8) inside the tiles, 6 of them hold buffers on tile inputs; 2 over 220; the kit's deck as it stands lists none. Read again with copies counted (commit 3fdd029): 28 gate shapes, 12 at the block (6 hold buffers, 2 over 220) and 2 in each of 8 tiles (a flip-flop in the tile's SRAM behind ``A_BIST_ADDR[6]``, 215.3; not lane 4's ``xnor2_1``)
     - r11.rst
   * - AN2
     - e1d143f
     - ``make antenna-strict`` on R11's filled block GDS
     - the same items, printed then as 14 gate shapes (7 gates), 28 with copies counted since commit 3fdd029; the target fails, 11 min 45 s
     - r11.rst
   * - IR1
     - 5a378b7
     - sign-off ``power`` and ``ir`` on a copy of R11's block, the tile's power put in its Liberty views
     - R11's figures already count each tile at 3.342 mW at its supply pins; the trial counts them twice (117.02 mW, VSS 0.882%, VDD 0.822%), not kept; tiles' share of R11's worst drop 1.257 mV VSS, 1.559 mV VDD; IR sum 0.811%, 1.014% at 1.25 times peak-load power
     - ir1.rst
   * - AT1 to AT4
     - 8b145cf
     - the tile alone with antenna diodes at its pins, probed with a 2,000 um wire on each input (``tile_pin_antenna.py``)
     - R11's tile: 306 shapes (seen to fail); AT2 6, AT3 2, AT4 none: diodes placed with the rows in line with each pin and at the SRAM's pins with own wiring of 10 or more
     - at.rst

R2's block (x): sign-off's extraction of the routed database, before its ECO,
which did not converge; overflow (*) let through to the detailed router,
which ended at 0. R2 (+): commit 65b2c3f, with the later fixes named in ``records/r2.rst``
pulled in before the stages that read them.

C6 ran ``bash .ci/run`` on a clean clone with an empty HOME and build folder
while eight trials shared the machine (load 17 to 28 on 15 cores), so its 33
minutes are no measure of CI's time on a quiet machine.

Trials M0 to M4: ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 3 --out FOLDER`` at each level in a
worktree (M0: ``--only mutants``), with sign-off 1.6d's own draw. Figures are
mutants caught of 30 over all modules and of 20 in control logic. M0 found
nine survivors at each level, the list of C10's log; the block's 27 of 30
leaves out 3 mutants proved equivalent and replaced. In between, M1 (the tile,
with the port bench) gave 30 of 30 and 20 of 20, and M2 (commit 6df06cd) the
block 28 of 30 and 17 of 20. In M4 the tile's figures by the block's bench
alone, which bind at a release, are 26 of 30 and 15 of 20 (86.7% and 75.0%);
the block keeps three control survivors in the CORDIC and the tracker (below).

The tile's nine survivors of M0 are caught by its port bench
``tb/tdec_lane_port_tb.sv``, an ``[[extra_bench]]`` of the tile's sign-off.
An extra bench does not count at a release. The block never shows them at
the tile's ports: it reads a lane's peak only after a whole pass, its macros
never mismatch, and it runs the memory-test comparator only with the
functional port idle.

The block's three control survivors each sit behind a guard that the
sequencer's order keeps shut. This is reasoning, not a proof: sign-off's
proof does not finish on the block. ``rtl/tdec_cordic.sv:61`` is a start at
the CORDIC's last step: pulses come a replay apart, longer than a CORDIC run,
and the estimates start only when it is free. ``rtl/tdec_cordic.sv:52`` is
``busy`` not reset: a run left by a reset ends within 15 cycles, and all that
its ``done`` touches is cleared at the next track's start.
``rtl/tdec_track.sv:140`` is a 17th broadcast taken in track: the tracker asks
for 16 replays, and a pass broadcasts only outside TRACK. The bar allows 6 of
20 in control.

Trial M5 on commit 632e16b: the block alone, M4's command, in 5 min 51 s (-j 3;
mutants 350 s). The unit benches ``tb_cordic`` (seed 1) and ``tb_track`` (``+extra``,
the 30 cases of ``tests/cases/track``) were ``[[extra_bench]]`` entries of
``signoff/tdec_top.toml``. Lock, design, bench, coverage and mutants pass:
30 of 30 (3 more proved equivalent) and 17 of 20, and the same by the block's
bench alone (100.0% and 85.0%, bars 85% and 70%). The three survivors are
M4's: ``rtl/tdec_cordic.sv:61`` (mutant 93), ``:52`` (97) and
``rtl/tdec_track.sv:140`` (106). Coverage: lines 99.4% and branches 98.6% with
the unit benches, 98.8% and 97.8% by the block's bench alone.

The unit benches ran on every mutant and passed (run 93's log:
``BENCH PASS`` from ``tb_track``). Sign-off draws the block's mutants in its
flattened ``tdec_top`` (``mutants/mutated.v``) and builds each bench with the
RTL's own modules beside it (``mutants/bench1/build.log.cmd``). A bench of
``tdec_cordic`` or ``tdec_track`` therefore simulates the unmutated unit, and
only a bench of ``tdec_top`` can catch a block mutant; sign-off's help says an
extra bench is another bench of the same top. Commit 60eb319 took the two
entries out again; the benches run in CI (``make unit-track``). The tile's
port bench differs: its top, ``tdec_lane``, is the tile's design top.

Each unit check was seen to fail on a copy of the RTL, outside the repository,
with the survivor's change made by hand (``tests/unit/track/mutants.sh``, in
the build folder, Verilator, commit c2a4fb5), and to pass on the RTL. First
error of each:

* ``tb_cordic``, ``tdec_cordic.sv:61`` (``start`` read as 0 in ``done``'s
  logic): ``start in cycle 14 of a run: done in cycle 15 after a start in
  cycle 14 of a run in flight (its step 13), expected only in cycle 29``
* ``tb_cordic``, ``tdec_cordic.sv:52`` (``busy`` a plain flop, never reset):
  ``reset in cycle 1 of a run: busy 1 done 0 as the reset falls, expected 0``
* ``tb_track +extra``, ``tdec_track.sv:140`` (``sums_taken != 5'd16`` stuck at
  1): ``case 0: no done in 3,000 cycles after the start (17th broadcast given
  1, 17th chain word 1)``; without ``+extra`` (16 broadcasts, as the block
  gives) the same copy passes.

Each new test was seen to fail on a copy of the RTL, outside the repository,
with the survivor's change made by hand (Verilator, seed 1, the tile's bench
from a random start; the phasor load in lane 5 alone, the unreset compare as
a plain flop), and to pass on the RTL.
First error of each:

* ``tdec_lane_port_tb`` (tile):

  - ``tdec_lane.sv:113`` bin-zero term stuck at 1, and inverted: ``peak 0 at
    bin 0 after positions 1 to 9 of pulse 0, expected 70643 at bin 13 kept``
  - ``tdec_sram_256x32.sv:76`` value inverted, and ``:75`` ones compare
    stuck at 0: ``memory-test flag not set by zeros read where ones were
    expected``
  - ``tdec_sram_256x32.sv:53`` compare not reset: ``peak or memory-test flag
    not 0 after reset`` (seed 1); with seeds 2 to 4 ``memory-test flag set
    after the reset by a compare that the reset should drop``
  - ``tdec_clock_gate.sv:9`` lane gate's enable stuck at 1: ``peak 16777215
    at bin 23 after pulse 15 with the clock gate shut, expected 0``
  - ``tdec_lane.sv:198`` (read in pulse 0): ``memory-test flag set: the bank
    port read in pulse 0``; ``:197`` (read in a replay): ``memory-test flag
    set: the bank port read in a replay``; ``:209`` (read every cycle):
    ``memory-test flag set while the bank idles``

* ``tdec_tb`` (block):

  - ``tdec_tap.sv:185`` stuck at 0, and the sample root's test clock
    inverted (run ``clean``): ``SCAN: no word offered after the capture edge
    and 40 shift edges of the test clock``
  - ``tdec_ingest.sv:108`` (run ``clean``): ``SCAN stream: the 12 words taken
    at the test clock are not the 11 expected``, a second framing word after
    the flush
  - report entry 3's gate clock inverted (run ``clean``): ``SCAN stream: the
    11 words taken at the test clock are not the 11 expected``, word 6 a
    window-end word
  - ``tdec_lane.sv:162`` in lane 5 (run ``settings``): ``word 7 (expected
    index 6): got 010134670b6e752f0, expected 01012c670a72655e0``
  - ``tdec_cancel.sv:228`` (run ``offsets``): ``word 19 (expected index 18):
    got 0203802ec3423fffa, expected 0203802e8a823fffa``

Trial GM1: ``signoff run signoff/tdec_lane.toml --only gatesim -j 3`` with
R1's ``synth.v`` and ``final.odb`` of the tile copied into the build folder
(the RTL is the same frozen RTL); 93 s.

The generator checks that case ``settings`` depends on lane 5's held
phasors; with lane 5's own phasors written in place of zeros it stops with
``settings: the second window does not depend on lane 5's held phasors``.

Trial EQ2: sign-off 1.6d's ``[[inserted]]`` holds take an instance's pin.
``_54727_/A1`` (the a21oi_1 where test_mode selects the chain's end into the
TAP's tdo register) is held at 0 with the scan enables, and
``signoff run signoff/tdec_top.toml --only equiv -D stage=placed`` on trial
CB1's placed block passed 6 of 6 items. ``make tdo-cone`` checks that the held
pin is test_mode's on the gate that takes the chain's end in both netlists; it
failed, as it should, with ``--hold _54726_/A``. The pending row
``tdec_top:equiv:registers`` is removed; no full block sign-off has run
since.

Cell count and LANES
--------------------

Synthesis at the freeze gives 6,929 cells a tile with buffers and ties and
34,984 logic cells at the block (run R2's floorplan input; R1: 6,634 and
34,254). No value of ``LANES`` in the accepted range (6 to 10) comes near the
architecture's 31,000 cells, and the statement of work fixes 13 macros, so
``LANES`` stays 8 and the planned size is corrected to about 88,000 cells in
all (R11: 6,930 a tile, 44,096 at the block with its buffers and ties). The
locked ceiling of the block's own cells is 68,000, twice the corrected plan
of 34,000, and ``size`` passes.

RTL freeze
----------

RTL freeze is declared at commit d09ce0a. The RTL changed twice after it:
in a6f08e1 (merged timing fixes) and in d6bd28f (the peak unit's one-hot
lane select, after R4's sign-off miss, ``records/r5.rst``); ``git log --
rtl`` at 5a378b7 shows no later change.
One synthesis change followed: arrays keep one register per element
(``memory -nowiden``), which made the ``rtl`` proof pair the matched
filter's delay-line registers correctly (``records/equiv.rst``). The outline,
2,440.32 x 1,629.18 um (3,975,721 um2), is a locked goal on
``die_area_um2``.

Revision B's RTL freeze
-----------------------

Revision B's RTL freeze is declared at commit 6d19bbf (``doc/revision_b.rst``,
RTL freeze): 27,472 cells at the block and 4,818 a tile in synthesis, 1,028,581
um2 of standard cells after scan in all (release 1.4: 1,318,699). The
Makefile pins its outline, 2,270.40 x 1,515.78 um (3,441,427 um2), at
``LANES`` = 8. The locked goal on ``die_area_um2`` stays release 1.4's
3,975,721 um2, which the outline never exceeds.

Reference model
---------------

``python3 -m pytest -q -s tests/test_model.py`` at commit 5a378b7 prints a
cancellation depth of 34.6 dB on a clean tag in lane 3 and a rotation loss
of the 5-bit reset phasors of 0.058 dB (limit 0.2 dB).
