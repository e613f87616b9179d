Design review
=============

The plan (Chugach-TDEC architecture) was reviewed before any RTL was written,
and a second time later, by readers who had only the statement of work and the
plan. Each finding below held for the plan as it then stood. The table keeps the
failing case, its severity, the fix and the test or run that shows it. State is
as of the commit that last changed this file; "open" means the test or run has
not yet passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - A track that replays 16 pulses through a delay line fed a sample every two
       cycles takes 1,984 cycles, and both passes with spill came to about
       13,700 cycles against 12,000.
     - high
     - In replay the delay line loads a buffer word a cycle, about 20 cycles a
       pulse. The budget is 10,690 cycles (specification, Cycle budget).
     - ``FIGURE decode_cycles`` in every bench run; goal
       ``bench_max_decode_cycles`` at most 12,000, the peak run above all.
     - shown on RTL: 10,758 cycles at most (run R1 sign-off bench)
   * - DR-2
     - A tag 45 kHz off its lane centre turns 122 degrees a pulse. Squared pulse
       products wrap, every odd polarity inverts and the scorer matches the
       codeword XOR 0xAAAA.
     - high
     - Lanes fs/128 apart; a coarse estimate from segment-to-segment phase steps
       (unambiguous to fs/32) picks the half turn; the scorer also tries both
       half turns (see SR-3).
     - Bench and model case ``offsets``: tags at 0, 1/4 and 1/2 spacing and in
       both edge lanes.
     - shown on RTL: case offsets passes
   * - DR-3
     - The canceller regenerated the tag at the lane centre and without the
       scorer's sign, so cancellation added energy and tag 1 was found twice.
     - high
     - The canceller uses the lane frequency plus the tracked residual, the
       per-pulse phase, the codeword, the sign and the half turn.
     - Model cancellation depth on a clean tag; bench case ``overlap``.
     - shown on RTL: case overlap passes; model depth 34.6 dB
   * - DR-4
     - The lane's clock gate was shut for track, MBIST and phasor writes, and a
       phasor write in mid-window split a window between two grids.
     - high
     - The gate opens for a pass, for track on the chain, for MBIST and for a
       phasor write. Phasors and all other decode settings are held from the
       start of pass 1 (see SR-4).
     - Every bench case with a detection; bench case ``settings``; MBIST run.
     - shown on RTL: settings case passes; MBIST on the final netlist open
   * - DR-5
     - Tag 1's residue after cancellation (-19.7 dB) beat a tag 25 dB below it in
       pass 2.
     - high
     - Pass 2 leaves bins d1-1..d1+1 of lanes h1-1..h1+1 out of its peak.
     - Bench and model case ``nearfar``.
     - shown on RTL: case nearfar passes
   * - DR-6
     - Scan through the TAP gave four capture edges, scan enable raced the core,
       and ``shift`` mode never timed capture paths.
     - high
     - Test clock through a gate open only in Shift-DR and Capture-DR; scan
       enable from a falling-edge register; ``shift`` holds only test mode.
     - DFT unit bench; scan simulation of the final netlist; ``signoff run`` in
       mode ``shift``.
     - shift-mode timing of the tile passes (run R1); scan simulation of the
       placed netlists passes (run C2, after a bench fix); final-netlist run with
       ``make signoff``
   * - DR-7
     - An MBIST start during streaming broke the macro's enable rule, lost
       samples without trace and left the codebook zeroed.
     - high
     - Start only while no decode runs; enables low a cycle either side of each
       ``A_BIST_EN`` change; samples dropped and counted; codebook reload stated;
       ``A_BIST_CLK`` on the ``A_CLK`` net.
     - Bench case ``mbist``; MBIST unit bench passing and failing on a stuck bit;
       final-netlist MBIST simulation.
     - memory test on the placed netlists passes on all 13 macros and fails on a
       stuck bit (runs MB1, C2); final-netlist run with ``make signoff``
   * - DR-8
     - After a framing error or a flush, the canceller subtracted a tag's tail from
       the next, unrelated window, and pass 2 read it as spill.
     - high
     - A window is continued only if the next 61 samples follow without a gap,
       flush or early end; otherwise spill reads zero and is left alone.
     - Bench and model case ``framing``.
     - shown on RTL: case framing passes
   * - DR-9
     - A 440 x 250 um tile left 48,900 um2 beside the bank, 99% full before the
       tree and repair.
     - medium
     - Tile sized from the synthesised lane at no more than 65% logic density.
     - The tile's placement run; the project's utilisation script.
     - tile routed with 0 router violations and DRC clean (run R1); logic
       density 58.7% at placement
   * - DR-10
     - Two rows of LANES/2 tiles did not fit at LANES 9 and 10 or for odd LANES.
     - medium
     - Rows of up to four; extra tiles at the band's ends; the floorplan script
       fails when LANES does not fit.
     - Floorplan generator run for LANES 6 to 10 and on a too-small outline.
     - shown: generator run for LANES 6 to 10 and on a small outline
   * - DR-11
     - Without a full-adder cell, eight 13 x 8 multipliers made a lane of 4,000 to
       5,000 cells.
     - medium
     - 5-bit phasors, 10-bit metric, time-shared trees; trial synthesis first.
     - First synthesis cell counts in the README.
     - shown: counts in the README (7,039 a lane, run R1)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - SR-1
     - The FIFO carried only accepted beats, so the core could not see an idle
       sample clock after a window. It took the next window's first samples as
       spill, or waited for ever when no window followed.
     - high
     - The ingest side writes a gap entry at the first idle sample clock within
       61 samples of a window's end. A gap means the window is not continued.
     - Bench and model case ``framing`` (10 idle clocks between windows).
     - shown on RTL: case framing passes
   * - SR-2
     - A framing error in the next window was known only after its samples had
       served as spill, and the next window then overwrote them before pass 2.
     - high
     - Continuation is decided once, by the 61st sample. After a discarded window
       that followed a continued one, the next window starts 64 samples past
       its base, so the spill is kept.
     - Bench and model case ``framing`` (short window right after a tag window).
     - shown on RTL: case framing passes
   * - SR-3
     - At -12 dB SNR a sample, about 13% of coarse estimates pick the wrong half
       turn, and the scorer reports another codeword.
     - high
     - The scorer correlates both half-turn candidates of every codeword in the
       same search (the second is the first with odd polarities inverted) and
       keeps the better; the coarse estimate only breaks ties.
     - Model test of ID decoding at -12 dB SNR over many trials; bench case
       ``offsets``.
     - open: 94% right at -12 dB against a 95% goal
   * - SR-4
     - Only the phasors were held, so a change of lane spacing or metric shift in
       mid-decode spoiled cancellation or split an accumulation.
     - high
     - Every decode setting is shadowed and copied into use at the start of
       pass 1.
     - Bench and model case ``settings``.
     - shown on RTL: case settings passes
   * - SR-5
     - Codebook writes and scorer reads met on the codebook's one port with no
       defined outcome.
     - medium
     - A write takes the port; the scorer repeats the lost read. A search that
       overlaps a write may use either value of the written codeword.
     - Bench and model case ``codebook``.
     - shown on RTL: case codebook passes
   * - SR-6
     - The IR limit was not divided between the levels, so both could pass while
       the block missed 1.6% at peak load.
     - medium
     - ``tdec_lane`` is held to 0.4% and ``tdec_top`` to 1.2% in their sign-off
       configurations.
     - ``signoff run`` ir at both levels; the project's summing script.
     - tile: 0.03% at peak load (run R1); block: see README

Floorplan review
----------------

The block's floorplan of trial FP2 (commit e16d4b7, merged in 65b2c3f) was
reviewed against the statement of work and the specification: the sample
buffer band, the codebook, the tile rows, the pins, the supply straps, the
channels and the blockages. The figures come from ``flow/floorplan.py`` run
into a scratch folder (trial FRV, commit 65b2c3f) on the current synthesis,
628,967 um2 of block logic and 86,231 um2 a lane, with each ``LANES`` value
given to both levels, and from the kit's LEF, Liberty and RC files. Nothing was
placed or routed for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - FR-1
     - ``LANES`` = 9 and 10 no longer give a floorplan, and the statement of
       work accepts 6 to 10. At 9, ``cover_strip`` stops because the pinned
       VDD strap at x = 763.31 um (28 um wide) reaches 0.6 um into the strip
       between the west end tile and the sample buffer's halo (649.92 to
       749.92 um). At 10, the band needs 1,273 um from west to east and has
       1,248 um. Both came with the west strip's growth from 80 to 120 um.
       With 80 um both pass, and the core's free rows then hold the block's
       logic at 63% (9) and 65% (10), with 20% for tree and repair. DR-10's
       generator run no longer holds.
     - high
     - Size the west strip from the band that is left, and let an end strip
       keep a pinned strap (or move the pinned straps clear of it) instead of
       stopping.
     - Generator run for ``LANES`` 6 to 10, each with its own lane plan.
       Trial FRV: 6, 7 and 8 pass, 9 and 10 fail.
     - fixed in 4baba79: west pins start above a west end tile, a pinned
       strap stays in an end strip, the west strip narrows to no less than
       80 um (94.56 um at 10). Trial FP5 (6 to 10 on R8's statistics) gives
       a plan at 9 and 10 (floorplan notes, ``LANES``)
   * - FR-2
     - The outline is not pinned. The Makefile calls the generator without
       ``--die``, so the die follows ``stat.json``. 7,800 um2 more cell area
       (1.2% of the block's logic) gives 2,446.08 x 1,632.96 um without a
       message. The tile's height moves the same way: 400.68 um on the current
       synthesis against 404.46 um in run R1, so the band is 764.70 um, not
       757.14 um.
     - medium
     - Pass the locked outline to both levels with ``--die`` and stop when
       the utilisation at that outline leaves the specification's 56%.
     - Generator run with the block's area raised by 7,800 um2 (it must fail,
       not grow); the floorplan check's outline and utilisation items.
     - fixed in f9eab45: the Makefile gives both levels the locked outline at
       ``LANES`` = 8, and the generator stops outside 55% to 56% (one point
       under, none over). The floorplan check on the placed block holds the
       die to the plan and the utilisation to 56%: run R11, die 2,440.32 x
       1,629.18 um as planned, 55.8%
   * - FR-3
     - The IR margin of the 28 um pinned straps is not shown. The projection
       in the floorplan notes (7.8 and 9.1 mV) scales run R1's sign-off, whose
       VDD pins overlapped the VSS straps and whose block drew no tile
       current. A first-order model: TopMetal1 at 0.021 ohm/sq gives
       1.21 ohm for one 28 um strap over 1,614 um, 0.242 ohm for five. R1's
       89.9 mW plus eight tiles at 3.31 mW is 97 mA, so the far end drops
       11.7 mV (0.98%) before rails and vias, against the block's 1.2%. The
       same model gives 6.4 mV for R1's 40 um straps against its measured
       6.63 mV on VDD. At R1's VSS to VDD ratio (1.28) VSS reads 15.0 mV
       (1.25%).
     - medium
     - Sign-off IR on FP2's routed database with the tiles' current. If it
       misses, tie the 10 um straps to the pinned ones with Metal5 straps in
       the band's logic strip, clear of the broadcast.
     - ``signoff run`` ir on the block with tile power, and the project's
       summing script.
     - shown in run R11 (trial IR1): sign-off's ``ir`` draws each tile's
       own-run 3.342 mW at its supply pins (90.279 mW = 63.542 mW +
       8 x 3.342 mW). On the 28 um pinned straps the block reads 0.777% VSS
       (9.32 mV) and 0.692% VDD (8.31 mV) against 1.2%. The tiles' share of
       the worst drop is 1.257 mV on VSS and 1.559 mV on VDD; the worst drop
       at a tile's pins is 0.497% VSS, tile 6 (south row). The IR sum is
       0.811% against 1.6%, and 1.014% at 1.25 times peak-load power against
       2%. No Metal5 tie is needed. Trial FP7's grid (release 1.3) needs its
       own run
   * - FR-4
     - The tracking chain crosses the die once. Lane 3's ``chain_out`` (x =
       2,278.56 um, y = 1,220.94 um) feeds lane 4's ``chain_in`` (x =
       109.92 um, y = 408.24 um): 2.98 mm in one cycle for 39 nets, between two
       tiles at opposite ends of the clock tree. The same hop is 2.73 mm at
       ``LANES`` = 6 and 2.84 mm at 7.
     - medium
     - Place the south row in R180, east to west (lanes 4 to 7). Lane 3 to 4
       then is about 0.87 mm and every other hop stays at 262 um.
     - Net lengths and ``report_checks -through`` the chain nets on a routed
       database at the slow corner.
     - open, no miss: trial RM1 on run R10's block (``make
       review-measures``) reads 2,975 to 3,100 um for the hop's 39 nets, 117
       buffers, setup +2.859 ns at the slow corner (the chain's tightest; other
       hops +4.398 ns or more) and hold +1.040 ns at the fast corner. The R180
       row was not made. Revision B: the south row stands in R180, numbered
       east to west; the hop reads 774 to 800 um pin to pin at global route
       (trial FP11), other hops 245 um; routed length not yet measured
   * - FR-5
     - Pins in the middle of each sample-buffer SRAM's edge are far from any
       row outside its channel. 22 of its 64 ``A_DOUT`` pins lie more than
       245 um from the nearer end, so with the 20 um halo the wire alone is
       over 51 fF at the kit's 0.183 fF/um (Metal3). The pin's limit is
       0.064 pF, 51 fF with the flow's 20% margin. ``A_CLK`` and
       ``A_BIST_CLK`` are 405 um from rows outside (59 fF of clock wire),
       and ``CTS_BUF_DISTANCE`` is 100 um. Buffers, registers and clock
       buffers must therefore go into the channel's 23.12 um of rows under
       the soft blockage. A cell there is at least 170 um from any row outside
       the channel, so a spare group must stand in the channel too, or the
       150 um spare target fails.
     - medium
     - State that the channel's rows take the read registers, clock buffers
       and a spare group, and give them a placement region in place of the
       soft blockage, or drive the middle pins from the channel ends with
       wider wire.
     - Capacitance and slew on the ``*sbuf*`` nets, cells inside the
       channels and the spare distance on FP2's routed database.
     - open: trial RM1 on run R10's block shows the distance (read register a
       median 249.7 um from its ``A_DOUT`` pin, worst 831.2 um; 1 of 256 in
       a channel) and capacitance up to 62.5 fF against 64.0 fF (27 nets over
       51.2 fF), no miss: setup from ``A_DOUT`` +0.256 ns, slew 0.213 ns at
       most. The channels hold four spare groups each (farthest cell 89.1 um).
       No placement region was made. Run R12 (release 1.3's rebuild) misses:
       ``u_sbuf.gen_mem[2].u_mem.u_macro/A_DOUT[51]`` carries 64.13 fF
       against 64 fF (sign-off ``electrical``, slow corner, both modes).
       Revision B: the read registers are placed FIRM in front of ``A_DOUT``
       in 90 um channels (``flow/scripts/read_registers.tcl``), 32.7 to
       33.9 um from their pins, worst net 8.38 fF at global route (trial
       FP11); in 60 um channels the route did not converge (FP9a)
   * - FR-6
     - The east pins face the codebook. The 67 report pins span y = 732.48
       to 898.80 um, and 43 of them lie within the codebook's height and
       halo (792.76 to 951.54 um). The strip between the codebook and the core
       edge is 60.32 um, 40.32 um of it rows, for the report unit, whose ports
       have 3.78 ns inside. FP2's congestion map is red along that edge.
     - medium
     - Centre the east pins on the band's free height beside the codebook
       (below it at ``LANES`` = 8), or widen ``EAST_STRIP`` from the report
       unit's area.
     - Report-stream port timing and the global router's usage over the
       east strip.
     - does not occur in run R10's plan (trial RM1): the codebook lies at the
       band's top (y 985.56 to 1,104.34 um), no east pin faces it, and the
       strip east of it is 240.32 um wide. Output ports: setup +2.292 ns,
       hold +0.201 ns; no gcell over capacity in the strip. The finding's own
       fix was not made
   * - FR-7
     - The west strip, widened for vertical traffic, gets eight 10 um
       TopMetal1 straps at 12.5 um over its 100 um of rows. At the floorplan
       notes' own 3.2% of vertical Metal2 and Metal4 tracks for 50 straps,
       their via stacks block about 12% of the strip's, four times the core's
       share. ``cover_strip`` also clamps the pairs to the room without a
       message. The east strip gets one pair where ``MAX_RAIL`` needs two, and
       a rail point at x = 2,390.4 um is 25 um from its VSS strap.
     - low
     - Size the strip's straps from the rail length, not ``MAX_RAIL`` alone,
       and report a clamp.
     - Blocked tracks from the grid over the west strip, and a generator
       message on each clamp.
     - fixed: revision B's generator counts a strip's strap pairs from its
       rail length (2 in the west strip, farthest rail point 37.5 um) and
       prints each clamp; measured at run R20's global route (trial GB1,
       ``make grid-blockage``): the strip's via stacks block 6.4% of its
       Metal2 and Metal4 tracks against 2.7% in the rest of the core, and no
       gcell is over capacity
   * - FR-8
     - The floorplan notes give three grids and two bands. They state 40 x
       10 um supply pins (Pins), 23 pairs at 104.03 um and 50 straps with
       four in a 60 um west strip (Power grid), and 52 straps, ten of 40 um,
       60 um channels and an 80 um west strip (Sizes and margins). The
       generator writes 28 x 10 um pins, 24 pairs at 100.88 um, 55 straps with
       eight in a 100 um west strip, 63.12 um channels and a 120 um strip. The
       notes also say that ``LANES`` 6 to 10 fit (see FR-1).
     - low
     - Rewrite the three sections from one generator run, naming the run.
     - The CI floorplan check against the notes' figures.
     - fixed in 8a8e027: the notes' figures from trial FP5 (commit 50356b4,
       R8's statistics, ``LANES`` = 8 output byte-identical to 36b9c62's);
       runs R9 to R11 built that plan
   * - FR-9
     - The gcell rule rests on constants. ``GCELL`` = 7.2 um and
       ``PIN_EDGE_INSET`` = 0.84 um assume 15 Metal2 pitches from the die's
       origin. Nothing reads the router's grid back. A tile size taken from
       Metal3's 0.42 um pitch (6.3 um) would put the pin edges anywhere in
       their gcells, and R1's 130 pin-edge overflows would return unseen.
     - low
     - Read the gcell grid from the database after global routing and check
       each pin edge against it.
     - The check on FP2's global-routed database, and on a case with the
       grid moved.
     - fixed in c79d848: ``check_floorplan.py`` reads the stored grid
       (dbGCellGrid) and holds each block SRAM's pin edge to it; no grid
       fails. Trial FP6 (commit 876ea52, on R8's databases, not FP2's):
       R8's routed and final databases store 338 x 226 gcells, 7.2 um from
       the origin, and all 5 pin edges lie 0.84 um into their gcells (pass);
       R8's placed database stores none (fail). R8's routed database with
       the rows moved by 3.6 um fails (5 of 5 SRAMs, 4.44 um covered), and
       with 6.3 um rows (3 of 5). CI global-routes the placed block for its
       grid (``--grid``)
   * - FR-10
     - The north supply pins are uneven and move with ``LANES``. ``round`` on
       the pinned strap index gives VDD pins at x = 236.58, 740.98,
       1,245.38, 1,648.90 and 2,153.30 um (gaps of 504.4 um and one of
       403.5 um). At ``LANES`` = 6 they are at 241.01 to 1,989.48 um. The
       chip's five TopMetal2 taps need fixed places.
     - low
     - Take the pin positions from the integration notes and place the
       straps around them.
     - Supply pin positions in the generator output for each ``LANES``.
     - fixed in c57ed1b (trial FP7; placed, not yet routed): the
       integration notes gave no places, so they are now defined there
       (Supplies): pair k centred at (2k - 1) / 10 of the die's width,
       488.06 um apart, VDD 32 um west and VSS 32 um east of the centre
       (VDD at x = 212.03 to 2,164.29 um). They follow the outline alone;
       the other straps fill between them. Trial FP7: 54 straps (52
       before), 360 um of TopMetal1 width a net (350 before), IR estimate
       0.91% VDD and 0.87% VSS on the placed block against 0.87% and 0.88%
       on R11's. The release run will show sign-off's ``ir``
   * - FR-11
     - The core is 1.5000:1, but the die, which is the outline the chip sees,
       is 2,440.32 x 1,629.18 um, 1.4979:1, because the side and end margins
       differ (9.6 and 7.56 um).
     - low
     - State the rule on the core, or choose margins that keep the die at
       1.5:1.
     - The CI floorplan check on the die's ratio.
     - fixed in 50356b4 and 8a8e027: the rule is the core's in the generator
       and the notes, no geometry change; the generator stops on a core that
       is not 1.5:1 to a site. Run R11's floorplan check: core 2,421.12 x
       1,614.06 um (1.5:1), die as planned

Third review: the floorplan at commit d6bd28f
---------------------------------------------

A separate review task, given only the statement of work, the specification,
the floorplan notes, the generator and its output for run R5's synthesis
(commit d6bd28f), and two layout pictures of runs R3b and R3c, tried to break
the block's floorplan while run R5 was placed (review FR3, 2026-12-24). It
made no flow, router or sign-off run; its figures come from arithmetic on
``floorplan.json`` and the kit's LEFs. Findings that repeat an open item of the
floorplan review above name it. "R5" in the state column names what run R5
shows, where it shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - FR3-1
     - The pin channels' soft blockages (y 964.04 to 987.16 and 640.04 to
       663.16 um) keep global placement out of the rows in front of the
       sample buffer's pins. Only 4 of each macro's 64 ``A_DOUT`` bits have a
       row within 50 um outside the blockage: 240 of 256 bits lie a median
       211 um (worst 379 um) from the nearest legal site for global
       placement, against the specification's read register beside each
       macro. Detailed placement ignores soft blockages.
     - high
     - A partial blockage (about 40% density) in the channels, or a placement
       region for the read registers.
     - Distance from each ``u_sbuf`` read register to its ``A_DOUT`` pin after
       placement, and the slack of those paths at the slow corner.
     - measured (FR-5); trial RM1 measured it on run R10's routed block:
       median 249.7 um, worst 831.2 um, setup from ``A_DOUT`` +0.256 ns;
       revision B, trial FP11 at global route: 32.7 to 33.9 um
   * - FR3-2
     - The tile is sized with 20% for tree and repair; the last tile ECO
       measured 23%. At 23% the tile's logic density is 66.4%, against 65%.
       The generator's own check reads 64.75% and passes.
     - high
     - Take the factor from the measured growth (1.23), one row more.
     - Tile logic density on the final tile database (the project's
       floorplan check of the tile fails at 65.9% on run R3c).
     - open
   * - FR3-3
     - The block's own cell density over its rows is not computed: 53.1% after
       scan, 65.4% with 23% for tree and repair, 68.7% with 5% of decap,
       before spares and hold buffers.
     - medium
     - Add the band's density to the generator's figures, with a ceiling.
     - Generator figure against placement's reported utilisation.
     - measured: revision B's generator takes the block's measured growth
       (1.273, run R14) and stops over a ceiling of 71%, the density that
       release 1.4 routed and signed off at; the frozen floorplan reads
       53.6% after scan and 68.2% with the growth. Earlier: figure in since
       6f8765b (stdout): trial FP5 reads 55.7% after
       scan, 69.6% with 1.25, over the 65% ceiling, which therefore only
       prints its verdict (a stop would withhold the ``LANES`` = 8 plan of run
       R9). On R8's plan 53.0% after scan; R8's global placement read 59.25%
   * - FR3-4
     - The block's sign-off IR analysis draws no tile current. A resistive
       model of this grid gives 10.85 mV worst VDD drop with tile current and
       9.26 mV without, against the block's 14.4 mV share.
     - medium
     - Draw each tile's power at its Metal5 supply pins in the block's
       analysis, or add the difference to the IR sum.
     - IR analysis with tile current on a routed database.
     - does not occur (trial IR1, on run R11's files): sign-off gives each
       tile the power of its own run, 3.342 mW, at its supply pins, at both
       ``power`` and ``ir``. R11's block drop (VSS 0.777%, VDD 0.692%)
       includes the tiles: their share of the worst drop is 1.257 mV on VSS
       and 1.559 mV on VDD; the worst tile pin drop is 0.497% VSS, tile 6
       (south row); the IR sum 0.811%, and 1.014% at 1.25 times peak-load
       power against 2%. The project's IR sum now fails a top report that
       does not count the tile with its own run's power (commit 6d47c35)
   * - FR3-5
     - The hard blockage above the codebook ends at y 1,193.38 um, off the row
       grid, so one free row (824 um long) stands between it and the tile
       halo, not two. It must hold the diodes of 350 shadowed tile inputs
       (504 um of sg13g2_antennanp), tile 3's clock buffer and a spare group.
     - medium
     - Snap the blockage's top down to the row grid (1,190.70 um).
     - Free sites above the blockage in the placed database.
     - does not occur in run R10's plan (trial RM1): the blockage ends on the
       row grid at y 1,179.36 um, and two rows (3,436 sites) stand below the
       tile halo; 19.7% of their sites hold cells after placement, 76.2% in
       the final database (337 diodes, 90 spare cells, 9 clock-tree cells).
       The generator does not hold a later plan to two rows
   * - FR3-6
     - The tracking chain's hop from lane 3 to lane 4 is 2,981 um; every other
       hop is 262 um.
     - medium
     - South row in R180, numbered east to west.
     - Routed length and slack of the chain nets.
     - fixed in revision B's floorplan (FR-4): 774 to 800 um at global
       route (trial FP11); no miss in trial RM1 (setup +2.859 ns on R10)
   * - FR3-7
     - The west strip's six 10 um straps cover 60% of the strip, and their via
       stacks block about 9.5% of its vertical tracks, three times the
       block's average, where both pin channels leave westward.
     - medium-low
     - One strap pair in strips below the pair pitch, once an IR figure
       supports it.
     - Vertical usage over the strip at global route.
     - partly (FR-7): revision B's strips get their pairs from the rail
       length; the vertical usage over the strip is not measured
   * - FR3-8
     - The tile's width follows the block's synthesis at 56%: 0.11% less area
       gives a 596.64 um tile without a message, 0.36% more makes the block's
       plan fail.
     - medium-low
     - Pass the locked die to the lane generator.
     - Generator runs with the areas 0.2% lower and 0.4% higher.
     - fixed in f9eab45 (FR-2): the lane generator takes the locked die. Run
       R11's floorplan check of the tile: die 598.08 x 412.02 um as planned,
       logic density 63.4% against 65%
   * - FR3-9
     - The via stacks' pads block about 17% of the Metal5 tracks at each strap
       column; the floorplan notes count only the vertical loss.
     - low
     - None proposed; runs R3b and R4 routed with the same stacks.
     - Global router's Metal5 capacity at strap columns.
     - measured, holds: at run R20's global route (trial GB1, ``make
       grid-blockage``) the pads block 2.87 of 17.15 Metal5 tracks (16.7%)
       where a route crosses a strap column, and the router counts 1.96
       (11.4%); Metal5 is 15.4% used under the straps and 15.8% elsewhere,
       no gcell over capacity
   * - FR3-10
     - Cells in the channels' middle rows lie more than 150 um from any other
       row, so a spare group must stand inside each channel.
     - low
     - Spare groups in the channels.
     - Spare distance on the final database.
     - does not occur in run R10 (trial RM1): four spare groups stand in each
       channel, and the farthest channel cell is 89.1 um from one (150 um
       target). The floorplan itself asks for none there
   * - FR3-11
     - The pinned 28 um VSS strap at x 2,203.74 um overlaps the codebook by
       0.66 um and its halo by 20.66 um: no TopVia1 fits in the overlap.
     - low
     - No strap across a macro or halo edge; a generator check.
     - DRC at x 2,189 to 2,191 um over the codebook. Runs R3b and R3c: 68
       TopVia1 markers at this strap (``tdec_top:drc``).
     - fixed: run R12's DRC passes (below); the fix is in d318934, c57ed1b
       and 5b6954a. The generator keeps every strap 1 um off each macro's
       and halo's west and east edge
       and stops (``FloorplanError``) on a strap across one; ``floorplan.py
       check`` fails on the plan of runs R9 to R11 with 4 faults, this VSS
       strap among them (trial FP7). Trial FP7's grid has 0 overlapping
       TopVia1 arrays, R11's placed block 4. The ECO's removal step (commit
       1d7b594) is gone in 5b6954a. Run R12 routed the new grid: sign-off's DRC of the block passes (2,001 s),
       no TopVia1 marker. Fixed in run R12
   * - FR3-12
     - Generator steps that could give a wrong plan without an error: the
       first module's statistics taken for the top, a missing scan twin for
       sg13g2_dfrbp_2, port parsers without a count check, the strip search
       on nested spans, and the gcell size as a constant.
     - low
     - Make each fail loudly.
     - The floorplan check on the placed database.
     - fixed in 251d68a but for the router's grid: module by name, unknown
       cells and flops without the flow's scan twin stop, headers read in
       full, merged spans, ``GCELL`` held to 15 Metal2 pitches of the kit. A
       wrong plan fails the floorplan check on the placed database (outline,
       utilisation, pin sides, macros; run R11 passes 13 of 13 at the block),
       and the grid after global routing is read back since c79d848 (FR-9,
       trial FP6)
   * - FR3-13
     - The floorplan notes disagree with the generated plan in ten places
       (supply pins, strap pairs, west and east strips, tile height, band,
       column width, diode rows, sample buffer x).
     - low
     - Rewrite the notes from one generator run, naming the run.
     - The notes against R5's ``floorplan.json``.
     - fixed in 8a8e027 (FR-8), against trial FP5's ``floorplan.json``

ECO 1 review: the reset change
------------------------------

A separate review task, given only the statement of work, the specification
and ECO 1's change (commit 6be8af4), tried to break the change on a patched
copy before the ECO was built. Its record (ECO 1 review (resets)) and its
directed benches (now ``tests/cases/reset_review/``) stay as written. The change
was then revised (``eco/eco1_reset.patch`` at release 1.4's commit 127fd54).
Until release 1.4, the review's script ran the benches on the revised copy and
on the frozen RTL, and it failed unless the copy passed every case and the
frozen RTL failed RV1-1's three. Revision B carries the change in ``rtl/``, and
``tests/cases/reset_review/run.sh`` runs the benches on the checkout. Trials
are those of the ECO's notes (ECO 1: resets, Tests on the patched RTL, at
commit 127fd54).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RV1-1
     - ``rst_n`` ended test mode but left ``scan_en`` and the test clock
       enable, which only ``trst_n`` reset. With SCAN loaded and ``tck``
       stopped in Shift-DR, ``scan_en`` stayed 1 after ``rst_n``, the clock
       gates stayed open and a read-back word came out as
       ``3000000000000000``. At power-up without ``trst_n`` it was unknown.
     - high
     - ``scan_en`` and the test clock enable are reset by ``control_rst_n``
       (``trst_n`` and ``rst_n``), as test mode is. No gate is added.
       ``tdo_en`` stays on ``trst_n``: it is the TAP's pin, which IEEE 1149.1
       keeps off system reset, and it reaches no core logic.
     - ``tb_rv1_top`` cases ``scan_stop``, ``idle`` and ``notrst`` (report
       words against the interface's values, ``test_mode`` and ``scan_en``
       0 after ``rst_n``) and ``tb_rv1_dft +case=powerup``. Trial E2R1
     - fixed by the revised patch: E2R1 passes all three on the copy (5
       words, 0 unknown; ``notrst`` 0 unknown outside ``tdo`` and
       ``tdo_en``). The frozen RTL and ECO 1's first patch fail them (E2R1,
       E2R2)
   * - RV1-2
     - A memory-test request whose Update-DR falls while ``rst_n`` is low is
       dropped with no sign, and the specification did not say so.
     - medium
     - Specification: the request is dropped, since the core behind it is
       in reset, MBIST_STATUS reads ``busy`` and ``done`` 0, and a new
       request after release is needed (interface, Where requests meet).
       Taking it would let a port accept a transfer while the logic behind
       it is in reset (statement of work, Deliverables and completion).
     - ``tb_rv1_dft +case=held``: 0 request pulses after release. Trial E2R1
     - fixed in the specification; E2R1 passes on the copy, and the frozen
       RTL, which takes the request, fails it
   * - RV1-3
     - With ``tck`` stopped during ``rst_n``, the first MBIST_STATUS capture
       after release read ``done`` 1 and fail ``0004``, which ``rst_n`` had
       cleared in the core. The ``tck``-side synchronisers were reset by
       ``trst_n`` only.
     - low
     - The acknowledge, ``busy``, ``done`` and fail synchronisers are reset
       by ``control_rst_n``. Their inputs come from registers that
       ``rst_n`` clears, so their next state is 0 at release. No gate is
       added, and 32 reset pins move from ``trst_n`` to ``control_rst_n``.
     - ``tb_rv1_dft +case=status``. Trial E2R1
     - fixed by the revised patch: E2R1 reads ``done`` 0 and fail ``0000``;
       the frozen RTL and the first patch fail it
   * - RV1-4
     - When ``rst_n`` ends test mode the clock multiplexers cut a clock
       pulse (20 of 40 phases under 3.28 ns, shortest 0.58 ns). Non-reset
       flops and the macros may take it.
     - low
     - None. The specification leaves buffer and codebook contents undefined
       after ``rst_n`` in SCAN, and reset flops are cleared either way.
     - ``tb_rv1_dft +case=runt``. Trial E2R1
     - holds as specified (E2R1: 0 ``core_clk`` rising edges with
       ``core_rst_n`` not 0 in 40 trials)
   * - RV1-5
     - ``rst_n`` rising at the falling ``tck`` edge in Update-IR with SCAN.
       The specification rules it out but gives no margin. The recovery and
       removal checks of ``rst_n`` at the TAP's flops are new.
     - low
     - None in RTL. The ECO's timing sign-off must check recovery and
       removal of ``control_rst_n`` at every flop that it resets.
     - ``tb_rv1_dft +case=update``. Trial E2R1
     - holds in RTL; timing not tested (no timing run of the ECO yet)
   * - RV1-6
     - Stale text: "While SCAN is the instruction, test mode is 1" in the
       specification (TAP) and the DFT notes, the specification's list of
       non-scan registers without the third reset stage, and the header of
       ``tdec_dft`` in the patch.
     - low
     - Rewritten: Update-IR with SCAN sets test mode, ``rst_n`` and
       Test-Logic-Reset clear it, and the instruction can be SCAN with test
       mode 0. The non-scan list names the ``tck``-side synchronisers and the
       third stage. The header in the patch says the same.
     - reading
     - fixed in the documents and the patch
   * - RV1-7
     - Minimum-length resets from a random start state, alone and together,
       in traffic and across the memory-test handshake.
     - --
     - None needed.
     - reset bench on the revised copy: ``ci`` 11 of 11 (E2U1), ``rst``,
       ``edge3``, ``both``, ``trst`` seeds 1 to 16 and the three memory-test
       runs seeds 1 to 4, 76 of 76 (E2U2)
     - holds
   * - RV1-8
     - A new request after ``rst_n`` with ``tck`` stopped while both
       acknowledge stages were 1.
     - --
     - None needed. The revised patch also clears the acknowledge stages.
     - ``tb_rv1_dft +case=stale``. Trial E2R1
     - holds (2 pulses of 2)
   * - RV1-9
     - ``trst_n`` and ``rst_n`` together: the clear is the AND of the two,
       and the next state at release is 0.
     - --
     - None needed.
     - reset bench ``both`` and ``edge3``, seeds 1 to 16 (E2U2)
     - holds
   * - RV1-10
     - Reset-domain crossing from the clear of ``test_mode`` into
       ``scan_en``, the test clock enable and ``tdo``.
     - --
     - With the revised patch ``scan_en`` and the test clock enable share
       ``test_mode``'s clear, so only ``tdo`` remains, which drives no core
       logic.
     - reasoning; sign-off's ``crossings`` on the ECO, 12 of 12 (trials EL3
       and EL10, run R14)
     - holds

Sign-off's mutants on the ECO's configuration leave one survivor that the
review's findings did not name: ``control_rst_n`` without ``trst_n`` (mutant
21, trial EL19 and run R14). The reset bench does not kill it, since its
``tck`` runs and Test-Logic-Reset then clears test mode at the next edge. The
review bench's case ``trst`` (``trst_n`` alone with ``tck`` stopped in
Shift-DR of SCAN) does: test mode stays 1 on the mutant (trial MU1). The case
passes on the patched and the frozen RTL, and CI runs it. Sign-off's own
bench does not reach it, so the survivor stays in sign-off's draw.

Revision B review: area recovery
--------------------------------

A separate review task, given only the statement of work, the specification
(release 1.4's, with the interface and design for test notes) and the plan
for revision B (``doc/revision_b.rst`` at commit dd3db58), tried to break the
plan before the RTL changed on the main line. It read no RTL. It checked the
width cuts and tables of the plan by its own calculation and found no
bit-exactness fault. Its findings concern the cycle budget, the interface and
the checks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RB-1
     - 11,667 cycles is the peak workload's figure, not the worst case.
       Codebook writes arriving through both searches make the scorer
       repeat about 72 reads a search, and a first tag at ``d1`` mod 4 = 3
       gives the canceller 17 words a pulse. The reviewer's estimate is
       11,876 cycles, or 11,949 at the lowest clock ratio.
     - medium
     - Measure the worst case and take the margin and the minimum clock
       ratio from it.
     - a block case with ``CB_WRITE`` beats through both searches,
       ``d1`` = 127 and a continued window, at 137/17.0 MHz and at the
       minimum ratio
     - fixed: case ``budget`` (``make budget``, in CI) reads 11,866 cycles at 137 MHz and 11,930 at a ratio of 5.85 at commit 6d19bbf, and 11,899 and 11,965 with the matched filter's tree register (commit effa5f0)
   * - RB-2
     - The minimum ``clk`` to ``s_axis_aclk`` ratio rises from 5.25 to
       about 5.7. A chip that ran release 1.4 at 92 MHz with 17.0 MHz
       samples overflows the ingest FIFO with revision B.
     - medium
     - State it as an interface change in the integration notes, from
       RB-1's figure.
     - the block case of RB-1 at the published ratio
     - fixed: the integration notes give 5.85 (99.5 MHz at 17.0 MHz) as an interface change
   * - RB-3
     - Outcomes that follow the decode's length move at the ports: a
       read-back word can now leave before a window's packet, drop counts
       cover a later time, a codebook write can fall inside a search (SR-5),
       and a held memory test starts later. Each is legal under the
       interface, but not identical to release 1.4.
     - low
     - Narrow the plan's claim: each decode is bit-exact for the same
       settings and codebook; interleaving follows the decode's length.
     - the block bench's cases, unchanged
     - fixed in the plan
   * - RB-4
     - The plan listed no scan or memory-test run for the delay line's
       eight new column clock gates. A gate with its test enable tied low
       would pass every listed check and drop bits in shift.
     - medium
     - The columns use the ``tdec_clock_gate`` wrapper with its test enable
       on ``scan_en``. Run the scan and memory-test simulations and the scan
       chain check on revision B's netlists.
     - ``make scan-check``, ``scan-sim``, ``mbist-sim`` on trial FP9's
       placed netlists; CI runs them on every landing
     - fixed: the chain check, scan simulation and memory test passed on trial FP9's placed netlists (round one) and on the frozen RTL's in CI-like run C32
   * - RB-5
     - If the amplitude ``A`` were formed from the stored scale and
       mantissa, ``r_k`` = 2,015 in all 16 pulses at ``|o|`` = 1 would give
       83 in place of 84.
     - low
     - None needed: the tracker sums the full ``r_k`` as each pulse comes
       in, before the store compresses it.
     - a tracker unit case with that input, expecting 84
     - holds: the unit case gives 84 (``tb_track_cancel``)
   * - RB-6
     - The folded rounding was checked for its 11-bit input; for
       ``METRIC_SHIFT`` = 0 that input must be ``2v``.
     - low
     - Show the input's forming at shift 0.
     - the tile's unit bench at shifts 0, 1 and 15 with rounding and clamp
       edges
     - holds: the tile's unit bench passes the edges at shifts 0, 1 and 15, and fails with the clamp moved to 512
   * - RB-7
     - The specification and the interface notes describe release 1.4's
       microarchitecture in several places (four codewords a read, a 28-bit
       CORDIC, a 38-bit chain, the ingest holding register, the budget
       table, the tracker's ``phase`` output).
     - low
     - Revise the specification with the RTL.
     - the unit benches against the revised text
     - fixed: the four documents follow revision B's RTL
   * - RB-8
     - The plan did not give the width of the tracker multiplier that the
       canceller borrows: the tracker needs 7 bits of amplitude, the
       canceller 8.
     - low
     - A canceller case with ``A`` of 128 or more.
     - canceller unit case
     - holds: cancels at 128, 210 and 255 pass, and fail with a signed 8-bit factor

A second fresh review took the plan with round two and the synthesis setting
(``doc/revision_b.rst`` at commit 94f3747), with the same documents.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RB2-1
     - A continued window followed by a short window of 61 to 63 samples:
       the review held that release 1.4 drops the short window's partial
       word at base + 2108, so that the two releases decode the window
       differently.
     - medium
     - None needed: release 1.4 also writes that partial word (its frame
       writes a word on a spill sample).
     - cases ``spill_short`` and ``spill_late`` (``make spill``, in CI):
       both pass on revision B's and release 1.4's RTL, and fail on a copy
       of each without that write
     - refuted by runs
   * - RB2-2
     - The budget was measured only at the bench's ratio after round two,
       which adds ingest writes that block canceller writes.
     - medium
     - Measure round two together at the lowest ratio.
     - ``make budget``: 11,930 cycles at 5.85 at commit 6d19bbf and
       11,965 with the matched filter's tree register (commit effa5f0),
       under 12,000 and under 2,048 x 5.85 = 11,981
     - holds, with 15 whole cycles to spare at that ratio (2,048 x 5.85
       = 11,980.8; 50 before the tree register)
   * - RB2-3
     - The area mapping of the tile was judged without wires.
     - medium
     - Place and route the tile before adopting it.
     - trial FP11: the routed tile's rotation paths read -0.09 to +0.09 ns
       before its ECO; its peak path (-1.379 ns) came from round two's
       compare in the write cycle, which is undone
     - open until the tile's sign-off in release 2.0
   * - RB2-4
     - The four-state check opened none of the 20 new clock gates, and
       nothing checked that the banks stay disabled in scan shift.
     - low
     - A phasor write and a decode in the four-state run; a check of every
       bank's ``A_MEN`` in test mode.
     - ``make fourstate``: 5 of 5 as expected, with failing copies for
       ``peak_found_q`` without reset, a column gate enabled outside a feed
       and a bank enable without test mode
     - fixed

A third fresh review took the matched filter's segment-sum register (commit
effa5f0, the revision B plan, The matched filter's tree register) with its
consumers in the RTL, the same documents and short runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RB3-1
     - Some output of ``tdec_mf`` other than a one-cycle delay of the
       earlier filter's, in some mode.
     - high
     - A bench of both filters on one stimulus.
     - ``make mf-delay`` (in CI): 4 seeds of 400,000 cycles in Verilator,
       1,599,821 cycles, 533,600 broadcasts, 2,586 replays, 67 resets, and
       20,000 four-state cycles in Icarus: 0 mismatches; ``busy`` and the
       read port in the same cycle, every ``bc_*`` and ``done`` a cycle
       later. Four faulty copies fail (``bc_pass`` undelayed, ``done``
       early, live position, sum unregistered).
     - refuted by runs
   * - RB3-2
     - A reset in the cycle after an emit drops a broadcast that the
       earlier filter had loaded.
     - low
     - None: every consumer takes the same ``core_rst_n``.
     - ``make mf-delay``: 19 of 67 resets; the payload differs only while
       ``bc_valid`` is 0
     - holds
   * - RB3-3
     - ``busy`` falls two cycles before the last ``bc_valid``.
     - low
     - None: ``busy`` is unconnected at the block.
     - reading; ``make mf-delay`` with 1,454 back-to-back starts
     - holds
   * - RB3-4
     - The sequencer's drain, the tracker's replay spacing and the lanes'
       capture every cycle could depend on the moved timing.
     - medium
     - None: ``done`` stays one cycle after the last broadcast; replays
       are one cycle further apart; emits stay two cycles apart.
     - reading; sign-off bench 17 of 17; ``make fourstate`` 5 of 5 (694 s)
     - holds
   * - RB3-5
     - The new flops without reset leave ``bc_pass`` unknown one cycle
       longer after reset.
     - medium
     - None: a lane reads it only where the four-state check sees it known.
     - ``make fourstate`` 5 of 5; ``make mf-delay`` in four states
     - holds
   * - RB3-6
     - The margin at the lowest ratio was given as 16 cycles; it is 15.8,
       so 15 whole cycles. One more change of this size would not fit.
     - medium
     - State 15 cycles.
     - ``make budget``: 11,899 at 137 MHz and 11,965 at 5.85 (11,866 and
       11,930 at commit 8a2a9e9)
     - fixed
   * - RB3-7
     - The documents gave the figures before the register.
     - medium
     - Revise the specification, the integration and interface notes, the
       plan and this review.
     - reading
     - fixed
   * - RB3-8
     - The scan chain grows by up to 119 flops; the scan simulation and the
       chain figures must be redone.
     - medium
     - Run the scan simulation on release 2.0's netlists.
     - ``make signoff`` step 9 on run R20's final netlists: scan
       simulation passes, both seeds unload the same 58,411 bits
     - holds
   * - RB3-9
     - Routed timing of the split paths is not measured.
     - medium
     - Route the block.
     - run R20: global route WNS -0.051 ns after its repair (flow; trial
       FP12 before the register: -0.671 ns); on the routed block before the
       ECO, -0.505 ns into segment 0's row registers by sign-off's
       extraction (FP12: -1.479 ns into ``bc_sum``), met after the ECO's
       second round
     - holds
   * - RB3-10
     - The unit bench of the matched filter bounds no cycle count, so it
       passes with and without the register.
     - low
     - None: ``make mf-delay`` checks the delay.
     - unit bench 10,445 checks at both commits
     - holds
   * - RB3-11
     - One port line of ``g_segment`` in ``tdec_mf.sv`` is indented by 4
       spaces where its neighbours have 6.
     - low
     - Indent the line as its neighbours (commit cd319de, whitespace only).
     - reading
     - fixed

Review RB4: the four mends at the ports
---------------------------------------

Four faults at the ports were mended in the RTL after the freeze at effa5f0:
a ``WRITE`` packet's beats take effect together at its last beat (pending
registers in ``tdec_cfg`` and in each tile, ``phasor_commit``, merged in
33d454f); a request while a test runs is ignored, and the test is chosen only
when no window completes or waits (``tdec_seq``, ``tdec_frame``, merged in
34d4a4b); the settle phase lasts 3 cycles, so ``done`` follows the last fail
flag by 2 ``clk`` cycles (``tdec_mbist``, merged in 531a8f8). A separate review
task took the mends at commit 13d7998 with the statement of work, the
architecture, the specification, the interface and design-for-test notes, and
short runs of the project's benches and its own scratch benches.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RB4-1
     - ``make mbist-race`` fails on the merged RTL: its bench counts a test
       of 2,566 cycles, and the settle phase makes it 2,568.
     - high
     - The bench counts 2,568 cycles (commit f4996ac).
     - ``make mbist-race``: 195 of 1,343 checks failed at 10.054 ns before;
       RACE PASS at 10.054 and 7.299 ns after, 1,343 checks, 0 failed
     - fixed
   * - RB4-2
     - A ``FLUSH`` header taken in the cycle before framing's memory-test
       input rises: the flush pulse meets the hold, and the partial window
       is discarded without the framing-error word that "A flush during a
       partial window" asks for. Release 1.4 has the same race, one cycle
       earlier.
     - low
     - A flush acts whatever the hold, since its header was taken before
       the hold rose: ``flush_partial`` in ``tdec_frame`` no longer reads
       ``mbist_busy`` (commit 7c7b6ea). Run R26 lays it out.
     - ``make mbist-race``, group ``flush`` (commit e1db6c2): Update-DR
       from 60 ns before to 160 ns after the edge that takes the header in
       1 ns steps, and at 6 far offsets, 227 cases a clock. The RTL before
       the mend fails 11 cases at 10.054 ns and 7 at 7.299 ns, each with
       the hold rising in the cycle after the header's. At 7c7b6ea all 227
       pass at both clocks (header taken in 101 and 102 cases, dropped in
       126 and 125)
     - fixed
   * - RB4-3
     - No test fails when ``phasor_commit`` is left out of a lane's clock
       enable, which loses a phasor packet that ends while the lanes are
       gated.
     - medium
     - A case whose phasor packet ends while no decode runs.
     - the review's copy without the term passes every locked case, both
       straddle cases and the top smoke bench; its scratch bench fails 24
       of 231 checks. Case ``idle_phasor`` (``make straddle``, in CI): two
       phasor packets end while the lanes are gated; it passes on the RTL
       at 7.299 and 10.055 ns and fails on the copy without the term (4
       errors at each clock)
     - fixed (test added)
   * - RB4-4
     - A commit lands in or after the ``LOAD`` of the wrong window.
     - high
     - None: ``LOAD`` comes 4 cycles after a window's last sample at the
       earliest, a commit 2 cycles after its packet's last beat, and framing
       takes no beat after the last sample until ``LOAD``.
     - scratch bench, 0 to 3 beats before the last sample, 3 sample-clock
       phases, at 10.055 and 7.299 ns: 231 checks, 0 failed each; ``make
       straddle`` 4 of 4
     - refuted by runs
   * - RB4-5
     - A ``WRITE`` split by a memory test, a ``READ`` right after a
       ``WRITE``, a header-only ``WRITE``, a ``CB_WRITE``, a reset in a
       packet.
     - medium
     - None.
     - scratch bench: 7 checks, 0 failed; ``tests/unit/stream`` cfg, frame
       and stream pass; the reset by reading
     - refuted by runs
   * - RB4-6
     - The documents gave the memory test's old length, 13 clock gates a
       tile, no ``phasor_commit``, reads of the shadow value and the drop
       count from ``busy``.
     - low
     - Revise the specification, the interface and design-for-test notes
       and the integration notes.
     - reading
     - fixed
   * - RB4-7
     - The new paths into the sequencer (framing to ``window_complete`` to
       its state) and from it (``mbist_hold`` to framing) at 137 MHz.
     - low
     - Watch them in the layout run.
     - the review's estimate on the synthesised top at the slow corner, ideal
       clocks, no wires: +3.998 ns and +3.796 ns
     - refuted by estimate
   * - RB4-8
     - A request in the cycle of ``done``, a held request with windows back
       to back, the beats dropped under ``mbist_hold`` before ``busy``,
       ``SAMPLES_DROPPED``, flags after ``done``.
     - medium
     - None.
     - ``make mbist-race`` (both clocks), ``make unit-dft`` and ``make
       mbist-lead`` pass
     - refuted by runs
   * - RB4-9
     - The tile's new gate in scan and test mode; the scan chain's length
       with the new flops.
     - low
     - Run the scan simulation on netlists with the new gates.
     - reading: the gate's test enable is ``scan_en`` as at the others;
       pending and shadow reset to equal values. Run R24's final netlists:
       the scan chain has 8,698 flops (5,026 in the block, 459 in each
       tile), and the scan simulation passes with both seeds (step 9 of
       ``make signoff``)
     - refuted by runs


Review RB5: lanes fs/16 apart
-----------------------------

Above 8 lanes at ``DPHI`` = 512, lanes 8 apart are fs/16 apart and see the
same tag, so peak 1 could report a tag in the wrong lane of the pair, with
that lane's ``K``, and the canceller left it in the buffer. The tracker now
finds the sample step from the 16-sample and 15-sample segment steps and
moves the tag to the lane 8 away when the step lies there (specification,
Track, Alias; commit 10a3941). A separate review task took the change with the
statement of work, the architecture, the specification and the interface
specification, and ran the model and the locked testbench at ``LANES`` 9
and 10 on cases of its own. The decision moves few tags wrongly: at amplitude
8 in noise of 3 rms a part, peak 1 picks the wrong lane for 258 of 645 tags
in lanes 0, 1, 8 and 9 at ``LANES`` 10, and after the move 8 end in the wrong
lane.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RB5-1
     - Pass 2 leaves out bins ``d1-1..d1+1`` of the alias lanes too, so a
       second tag within a bin of the first in the alias pair's lanes is
       lost: ``LANES`` 10, 70 in lane 1 at bin d and 24 in lane 9 at d + 1,
       both found in 0 of 20 draws (20 of 20 without the alias step). At
       ``LANES`` 10 the cells left out grow from 6 or 9 to 15 of 1,280.
     - low
     - None: this is design review DR-5's trade, over the alias lanes. The
       residue shows in both lanes of the pair. A near-far pair at
       ``LANES`` 10 (64 in lanes 0, 1, 8 or 9, the far tag in another lane
       30 bins on, noise 1 rms, 20 draws each) is decoded in 80 of 80 at
       28 dB and 60 of 80 at 30 dB, and in 40 of 80 at both without the
       alias lanes left out. The specification (Decode) states the rule.
     - model runs of the review and of the near-far pair
     - accepted
   * - RB5-2
     - After a move the cancellation is shallower than in the tag's own
       lane, and the amplitude lower: a noiseless tag of 70 in lane 8 at
       -0.25 of a spacing, ``LANES`` 10, cancels by 35.1 to 37.5 dB tracked
       in its lane and 26.9 to 27.6 dB moved from lane 0; amplitude 68
       against 70 to 72. 29,805 is exact only for unrounded phasors; the
       5-bit reset phasors leave 0.7 to 1.5 degrees (``LANES`` 10) and 2.7 to
       3.3 degrees (``LANES`` 9), and the pulse magnitudes differ by up to
       5.5%.
     - low
     - None made: the residue lies in the bins that pass 2 leaves out. A
       phase and gain correction for each lane pair, from its phasors, would
       close most of it.
     - model, ``cancellation_depth_db``
     - accepted
   * - RB5-3
     - Near the threshold, noise moves a tag that peak 1 had right: the
       spread of ``e`` is 1,080 to 1,360 at amplitude 6 in noise of 3 rms a
       part, against a margin of 2,048 less 256 a half spacing off centre.
       ``LANES`` 10, threshold 0x1000, lanes 0, 1, 8 and 9 at -0.5 to +0.5
       of a spacing: 6 of 134 tags at amplitude 6 (4.5%), 8 of 387 at 8
       (2.1%), 1 of 404 at 10; ``LANES`` 9 at 8: 0 of 241.
     - low
     - None: segment 3's 14 samples limit the estimate.
     - model runs of the review; one such window on the locked testbench
       at ``LANES`` 10 matched the model
     - accepted
   * - RB5-4
     - A tag past the span's edge aliases into a lane with no partner 8
       away, where no move is possible, and is reported there and not
       cancelled: ``LANES`` 10, 70 in lane 9 at +0.75 of a spacing, peak 1
       picks lane 2 in 30 of 30 draws, and in 13 of 30 the tag is reported
       twice and a weaker one lost. ``LANES`` 8, lane 7 at +0.75: 20 of 20.
     - low
     - None: the tag lies outside the Doppler span (statement of work,
       Function). The integration notes' known limits state it.
     - model and locked testbench runs of the review
     - accepted


Review RB6: the alias step at every spacing, and the twin order
---------------------------------------------------------------

The tracker's alias step is now built at every ``LANES`` and works at any
``DPHI`` (specification, Track, Alias; commit c8d8113). The sample step less
the lane's centre and less the 16-sample step's residual gives a multiple ``n``
of fs/16 and a miss. With ``n`` not 0, the miss within the guard and ``|r|``
within a spacing, the tracker searches for the lane nearest the tag and moves
the tag there when it lies within half a spacing of that lane's centre. Pass 2
leaves out bins around each image of pass 1's lane. Among equal values the
scorer now takes the index with ``m_i = m_c`` first, then the lowest index
(specification, Score; commit c633b71). Case ``twin`` covers it (commit
ecbcc96), and commit 99255c2 revised the specification and the integration
notes. The review ran on commit 99255c2. Commit 3d4e72e then had pass 2
leave out lanes by distance (a lane within one lane of a distance at which
lanes are images) in place of the lanes next to each image lane that exists,
and staged the decision over more cycles; every case file is byte-identical
under both models, and the review's figures are those of 99255c2. The
statement of work asks for the same review of later work that changes the
architecture (statement of work, Design review). A separate review
task took the four commits with the statement of work, the architecture, the
specification and the interface specification. It worked the rule through by
hand and ran the reference model on noiseless and noisy tags of its own. Each
figure below comes from those model runs and names its seeds. Six of the
review's failing windows (RB6-4, RB6-5, RB6-8) also ran on the locked
testbench built at ``LANES`` 10, at 10.055 and 7.299 ns. The RTL gave the
model's words in each, wrong lanes included, and the bench failed on a copy
with one lane bit changed. The decision itself holds up. At
``LANES`` 10 with ``DPHI`` 505, 512, 520, 546 and 600, at 9 with 512 and at 8
with 546 and 600, no tag of amplitude 30 or 70 ended in the wrong lane (400 a
setting, seeds 7130, 7170, 7230 and 7270). Peak 1 had picked an image for 57
to 197 of each 400. At the planned 8 lanes and ``DPHI`` = 512 the step moved no
tag at any amplitude.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RB6-1
     - RB5-3 under the new rule. Near the threshold, noise still moves a tag
       that peak 1 had right, or leaves one it had wrong. The guard is 2,048 up
       to ``A`` = 31, so for weak tags it checks nothing that ``n`` does not.
       Tags in lanes with images at -0.5 to +0.5 of a spacing, noise 3 rms a
       part, threshold 0x1000, 400 a row. A tag counts as wrong when it is
       reported 2 or more lanes from its own. ``LANES`` 10, ``DPHI`` 512: 1 of
       63 detected wrong at amplitude 6, 7 of 322 at 8 (5 moved by the step), 3
       of 400 at 10. The previous rule on the same draws gives 2, 6 and 2.
       ``LANES`` 9 at 8: 8 of 397 (previous rule 5). ``DPHI`` 520: 2 of 62, 6
       of 329 and 3 of 399. ``DPHI`` 505 at 8: 7 of 347. ``LANES`` 8, ``DPHI``
       600: 6 of 335 at 8, 2 of 400 at 10. ``LANES`` 10, ``DPHI`` 546 at 8: 8
       of 278. At amplitude 15 the step moved 3 of 400 wrongly at ``LANES`` 10,
       ``DPHI`` 600, and 1 of 400 at 546. The commit's figure for weak alias
       tags is 0 of 1,440. ``LANES`` 8, ``DPHI`` 512: 0 at every amplitude.
       Every ID was right.
     - low
     - None: segment 3's 14 samples limit the estimate, as in RB5-3.
     - model runs of the review, seeds 7100 plus the amplitude (``DPHI`` 512)
       and 7200 plus the amplitude (others); the previous rule from the model at 8d0324f
     - closed by the step from the 8-sample step (RB7-4)
   * - RB6-2
     - RB5-2 under the new rule. After a move the cancellation is still
       shallower than in the tag's own lane. The phase correction, ``Q[n]``
       plus 30.5 times the change, is right. ``P_k`` after a move lies within 0.4
       to 1.3 degrees of the own lane's, modulo the pulse decisions' half
       turns, at ``DPHI`` 512, 520, 546, 547 and 600. The loss is in ``A``,
       which is formed from the old lane's ``r_k`` with the new ``K``, so it
       keeps the old lane's mismatch loss. Noiseless tag of 70, tracked in its
       own lane and in its image: ``LANES`` 10, ``DPHI`` 512, lane 8 at -0.25
       of a spacing, 35.3 to 37.5 dB against 27.0 to 27.4 dB moved (as RB5-2).
       ``DPHI`` 520, lane 0 centre, 31.6 to 32.7 against 25.0 to 25.3 dB.
       ``LANES`` 8, ``DPHI`` 547, lane 0 at +0.25: 30.0 against 10.3 dB, ``A``
       69 against 49. With the own lane's ``A`` the moved tag cancels by 32.2,
       31.0 and 32.1 dB. In decodes as peak 1 chooses (offsets -0.45 to +0.45),
       the median depth of moved tags is 19.4 dB against 32.0 dB not moved at
       ``LANES`` 10, ``DPHI`` 512, and 15.5 against 27.2 dB at ``LANES`` 8,
       ``DPHI`` 547.
     - low
     - Form ``A`` after a move from the new lane's pulse magnitudes, or scale
       it by the ratio of the two lanes' responses at the tag's residual. This
       is a change in ``tdec_track``. The residue lies in the bins that pass 2
       leaves out.
     - model, ``cancellation_depth_db`` and forced-lane runs of the review,
       seeds 6001, 6101 and 6201
     - open
   * - RB6-3
     - ``K`` is the segments' gain at ``DPHI`` = 512. At any other spacing
       ``A`` is off in the tag's own lane too, so a tag that the step has put
       in its right lane is still cancelled shallowly. Noiseless tag of 70 in
       its own lane: ``LANES`` 8, ``DPHI`` 600, lane 0 centre 17.5 dB (``A``
       61), at -0.25 of a spacing 13.2 dB (``A`` 55). ``LANES`` 10, ``DPHI``
       600, lane 0 at -0.25: 9.5 dB (``A`` 47). ``LANES`` 8, ``DPHI`` 1000,
       lane 0 centre: -0.6 to -0.3 dB (``A`` 25). ``LANES`` 10, ``DPHI`` 512,
       lane 0 centre: 29.7 to 31.2 dB. Pass 2 still found no tag twice in these
       runs. A tag of 70 in an edge lane with a tag of 24 62 to 66 bins on gave
       no duplicate and no lost tag in 100 windows each at ``LANES`` 8,
       ``DPHI`` 530 and 546, and at ``LANES`` 10, ``DPHI`` 520 and 546.
     - medium
     - A ``K`` table for the ``DPHI`` in use, written by the host with the
       phasors or formed at a ``DPHI`` write. This is a change in the RTL and
       the interface. Until then the specification should say that the
       cancellation depth holds at ``DPHI`` = 512 only.
     - forced-lane runs of the review, seed 6001; pass-2 runs, seeds 7301 to
       7304
     - open
   * - RB6-4
     - The specification runs the step "for every lane and ``DPHI``" and gives
       no range of ``DPHI``. Once an edge lane's centre passes about 0.7 fs/16,
       the 16-sample segments' gain falls toward its null at fs/16 (by
       arithmetic, -16 dB at 0.85 fs/16). Peak 1 then finds the tag in a lane
       that is no image, and the step cannot mend it. Tags of 70 in noise 2
       rms, lanes 0, 1, ``LANES``-2 and ``LANES``-1, 48 a row: ``LANES`` 8
       right in 48 of 48 up to ``DPHI`` 800, 47 at 850, 40 at 900. ``LANES`` 10
       right in 48 up to 650, 42 at 700, 40 at 750. ``LANES`` 8, ``DPHI`` 1000:
       lanes 0 and 7 wrong in 18 of 18. In a noiseless draw peak 1 is in lane
       2, which is no image, and ``z`` is 27,459 (``n`` = 7). ``LANES`` 8, all
       lanes: 55 of 72 right at ``DPHI`` 2,048, 18 of 72 at 4,096 and 2 of 72
       at 8,192. The IDs stay mostly right (68 to 71 of 72). ``LANES`` 6 and 7
       at ``DPHI`` 745 and 1000 gave 54 and 63 of each right.
     - low
     - State the range in the specification and the interface specification,
       for example ``(LANES - 1) DPHI`` at most 5,600 (edge centres within 0.68
       fs/16). Above it the lane reported is not specified.
     - model runs of the review, seeds 7800, 7908 and 7910; two windows at
       ``LANES`` 10, ``DPHI`` 750 (seeds 7712 and 7713, a tag in lane 0 found
       only in pass 2 and a tag in lane 9 reported in lane 2) on the locked
       testbench
     - open
   * - RB6-5
     - The guard against an overlapping tag is narrow. ``LANES`` 10, a tag of
       70 at lane 0 or 9 centre, a weaker tag (24 to 30) starting 12 to 51
       samples later in a lane of offset -5 to 5 at least two lanes away, noise
       2 rms. At ``DPHI`` 512 the strong tag was moved to an image in 10 of
       48,000 windows, and 7 of those decoded a wrong ID set (in the two read,
       the strong tag twice and the weaker one lost). At ``DPHI`` 520 none of
       12,000 moved. The moves had ``A`` 65 to 75 (guard 512) and misses
       ``|g|`` of 34 to 434. In the tag's own lane ``|z|`` reached 4,851, where
       the specification says "up to about 3,700". 15 of 48,000 windows had
       ``|z|`` above 3,584. The integration notes give 1 of 2,500. These runs
       give 1 in 4,800.
     - low
     - None in the RTL: two of the moves had misses of 34 and 57, which no
       guard refuses. Revise the figures in the specification (Track, Alias)
       and in the integration notes' known limits to these runs'.
     - model runs of the review, seeds 9301 to 9305 and 9307 to 9309 (``DPHI``
       512), 9306 and 9310 (520); windows 1538 and 2549 of seed 9304 and 5955
       of seed 9305 on the locked testbench
     - closed by the step from the 8-sample step (RB7-3)
   * - RB6-6
     - RB5-1 under the new rule, at ``DPHI`` 520. Pass 2 leaves out bins
       ``d1-1..d1+1`` around each image, so a second tag within a bin there is
       lost. 70 in lane 1 at bin d and 24 in lane 9 at d + 1: both found in 0
       of 20 at ``DPHI`` 520 and 512, and in 16 of 20 at 520 without the image
       exclusion. Near-far pair at ``LANES`` 10: 64 in lanes 0, 1, 8 or 9 at
       -0.5 to +0.5 of a spacing, the far tag 30 bins on in a lane at least two
       from the near tag and its image, noise 1 rms, threshold 0x100, 20 draws
       a lane. Both decoded in 63 of 80 at 30 dB, 49 at 33 dB and 0 at 36 dB.
       Without the exclusion the counts are 44, 37 and 0. With the near tag at
       its lane's centre, 80 of 80 at 25, 28 and 30 dB both ways, at ``DPHI``
       512 and 520.
     - low
     - None: the trade of design review DR-5 and RB5-1, over the images.
     - model runs of the review, seeds 7600, 7425 to 7430 and 7530 to 7536
     - accepted
   * - RB6-7
     - An image can fall just beyond half a spacing from every lane, so that no
       image is listed although tags alias. At ``LANES`` 8 and ``DPHI`` 546 no
       lane has an image, yet lane 0's centre plus fs/16 lies 0.502 of a
       spacing above lane 7's. By arithmetic, tags in the span alias from
       ``LANES DPHI`` above 4,096, not from ``(LANES - 1/2) DPHI`` at 4,096,
       which the specification gives as the onset. Peak 1 picked the far edge
       lane for 57 of 400 tags of 70 in lanes 0 and 7. The search runs at every
       lane, and the step moved all 57 back. Pass 2 leaves nothing out in the
       far lane there.
     - low
     - None: pass 2 found no tag twice (RB6-3's runs at ``DPHI`` 530 and 546,
       and ``LANES`` 10 lanes 2 and 7 at 546). The specification should give
       the onset as ``LANES DPHI`` above 4,096 for the step.
     - model runs of the review, seeds 7270 and 7301 to 7303
     - refuted by runs
   * - RB6-8
     - RB5-4 under the new rule. A tag past the span's edge is still reported
       in a lane fs/16 away and not cancelled. Its nearest lane is more than
       half a spacing away, so no move is made. Tag of 70 at +0.75 of a spacing
       with a tag of 24 62 to 66 bins on, 30 draws each. ``LANES`` 10, ``DPHI``
       512, lane 9: reported in lane 2 in 30 of 30, and reported twice with the
       weaker tag lost in 24. ``LANES`` 8, ``DPHI`` 512, lane 7: 30 and 30.
       ``LANES`` 10, ``DPHI`` 520: 30 and 28. ``LANES`` 8, ``DPHI`` 600: 30 and
       30. The previous rule gives the same on the same draws. At +0.55
       (``LANES`` 8, 512) none of 30 is wrong.
     - low
     - None: the tag lies outside the Doppler span (statement of work,
       Function), as in RB5-4.
     - model runs of the review, seeds 7701 to 7705; one such window (seed
       7711, reported in lane 2) on the locked testbench
     - accepted
   * - RB6-9
     - The twin order follows ``m_c``, so a wrong preferred half turn reports
       the twin wherever it lies. When the twin lies above the tag, this does
       worse than the lowest index did. A tag whose twin ``c ^ 0xAAAA`` or ``c
       ^ 0x5555`` is at index +-1 or +-37, 100 trials each. At amplitude 70 in
       noise 2 rms the new order is right in 100 of 100 everywhere. The
       previous order was right in 0 of 100 with the twin at -1 and 4 at -37
       (index wraps), and in 99 to 100 above. At -12 dB (as the model's
       half-turn test, seed 11) the new order is right in 71 with the twin in
       15 (other IDs 14) at every place. The previous order was right in 2 and
       0 below (twin 84 and 86), and 82 and 86 above.
     - low
     - None: the two values are equal by construction, and ``m_c`` breaks the
       tie, as design review SR-3's fix intends. SR-3 gives about 13% of coarse
       estimates wrong at -12 dB, and these runs 15 of 100.
     - model runs of the review, seeds 11 (-12 dB) and 12; the previous order
       from the model at c8d8113
     - accepted


Review RB7: the alias step from the 8-sample step
-------------------------------------------------

The tracker's alias step now takes the sample step from the 8-sample step
between the halves of segments 0 to 2. The matched filter gives the half sums
``U_j``, the tracker accumulates ``C8`` beside ``C`` and ``C3``, and
``w8 = wrap(theta_8) >>> 3`` less the lane's centre and less the 16-sample
step's residual gives ``n``. The guard on the miss goes (specification, Track,
Alias; commits 86b5ec7 and c187827, with the tests of commit 4a5f608). The RTL
is not yet changed. A separate review task took the three commits with the
statement of work, the architecture and the specification, and the review ran
on commit 4a5f608. It worked the rule through by hand, and it ran the
reference model on draws of its own. Every draw was decoded by the model at
4a5f608 and by the model at ec83a94 (the guarded rule on 15-sample and
16-sample steps) on the same samples. Each figure below names its seeds. No
window of this review ran on the locked testbench. A tag counts as wrong when
it is reported 2 or more lanes from its own. The change does what it claims
next to the image lanes. It moved no tag wrongly and missed no move in 12,000
windows of the alias-image distribution at ``LANES`` 10 and ``DPHI`` 512
(seed 9701), where the earlier rule had 567 wrong, and it moved no weak tag
wrongly in 28,988 detections near the threshold, where the earlier rule had
197 wrong. Two faults are new. The step is exact only when the replay is
aligned with the tag, and the range that the specification gives, ``LANES
DPHI`` up to 8,192, does not hold. The RTL does not have the step yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RB7-1
     - The 8-sample step is exact only when the replay positions ``d + 128 k``
       start on the tag's first sample. Off that, the half sums carry the
       products of neighbouring chips, and ``theta_8`` takes their phase as
       well as the tag's. By arithmetic, for a noiseless tone and the pulse
       code, the replay 1 sample off moves ``w8`` by up to 454 (at 3,700, 0.9 fs/16), and
       2 samples late moves it by 4,096 at zero frequency (a whole fs/16). Peak
       1 takes such a bin where an edge lane's gain falls near fs/16. ``LANES``
       10, ``DPHI`` 750, tags of 70 in noise 2 rms, every lane at -0.45 to
       +0.45 of a spacing, 120 tags: peak 1's bin was 6 samples early for 9,
       and for 7 of them in the tag's own lane the step moved the tag about
       fs/16 (``w8`` off by about 3,100, ``z`` 2,988 to 3,099). Over 12
       settings with ``LANES DPHI`` from 7,000 to 8,190 at ``LANES`` 6 to 10
       (1,440 tags), the step moved 26 tags that peak 1 had right, and the
       earlier rule none.
     - medium
     - Keep a guard on the miss ``|z - 4096 n|``. Aligned tags of 70 had
       misses of at most 236 (RB7-3), and the 7 wrong moves above 997 to
       1,108. A variant of the model with a guard of 768 moved none of the
       26 wrongly and left the six settings' counts at the earlier rule's
       (110, 107, 96, 115, 116, 116). With 1,024 it still moved 19. With 768
       the weak tags of RB7-4 at ``LANES`` 10 and ``DPHI`` 512 (amplitudes 6
       and 8) were all right, every image pick moved back. The model, the
       specification and the RTL change together.
     - model runs of the review, seeds 110700, 110750, 110819, 100800, 81000
       and 71200 (range runs, RB7-2); the variant with the guard on the same
       seeds, and on seeds 9806 and 9808
     - closed: the guard of 768 in the specification and the model (289bca7)
       and the RTL (8724285); the tracker's unit bench holds cases that start
       2 samples after the tracked bin, where the guard alone keeps the tag
   * - RB7-2
     - The specification says that the step holds while ``LANES DPHI`` is at
       most 8,192. The 8-sample step does hold there, but RB6-4 remains, and
       RB7-1 adds to it. Tags of 70 in noise 2 rms, every lane at -0.45 to
       +0.45 of a spacing, 120 a setting, reported in their own lane: 119 or
       120 at every setting up to ``LANES DPHI`` 6,500 (``LANES`` 10 at 512
       and 650, 9 at 600, 8 at 600 and 800, 7 at 745, 6 at 745 and 1,000),
       under both rules. At 7,000 to 7,500: ``LANES`` 10, ``DPHI`` 700, 109
       (earlier rule 110); 750, 100 (107); 9 at 800, 109 (115); 8 at 900, 105
       (105); 7 at 1,000, 114 (116); 6 at 1,200, 110 (116). At 8,190 to
       8,192: 92, 93, 90, 92 and 90 at ``LANES`` 10, 9, 8, 7 and 6 (earlier
       rule 96, 93, 90, 92 and 90). Most of the rest had peak 1 in a lane that
       is no image. From 7,000 to 8,192 the new rule moved 133 of those to a
       third lane, the earlier rule 14. Above 8,192, where ``w8`` aliases as the specification
       says, 72 to 87 of 120 (earlier rule 72 to 89).
     - medium
     - State the range in the specification and the interface specification
       as ``LANES DPHI`` at most 6,500 (RB6-4 gave ``(LANES - 1) DPHI`` at most
       5,600), with the lane reported above it not specified. The integration
       notes' known limits should follow.
     - model runs of the review, seed ``10000 + 10,000 LANES + DPHI`` at each
       setting (for example 110750)
     - closed: the specification (Track, Alias) and the integration notes give
       ``LANES DPHI`` at most 6,500 (289bca7); ``tests/test_alias_image.py``
       runs 20 lane counts and spacings up to 6,500
   * - RB7-3
     - RB6-5 under the new rule. A weaker tag overlapping the tag no longer
       moves it. Alias-image draws (``tests/alias_image.py``), noise 2 rms,
       tag A wrong in 0 of 12,000 windows at ``LANES`` 10, ``DPHI`` 512
       (plan of the test, peak 1 in an image for 2,563), where the earlier rule
       had 567 wrong (565 not moved back, 2 moved wrongly). Lanes with images
       at -0.06 to +0.06 of a spacing, 3,000 each: ``DPHI`` 520, 0 (earlier
       rule 378); 600, 0 (87); 546, 0 (0); 432, 0 (0); ``LANES`` 9 at 512, 0
       (8); ``LANES`` 8 at 547, 0 (0). ``LANES`` 8, ``DPHI`` 600, test plan,
       0 (302). Tag B was right in every window but 2 of 3,000 at ``DPHI``
       600. RB6-5's distribution (70 at lane 0 or 9 centre, 12,000 windows):
       0 wrong, where the earlier rule moved 6 to an image. The miss of ``z``
       was at most 236 (99th percentile 98), against 4,779 under the earlier
       rule. At -0.45 to +0.45 of a spacing, 3,000 windows each, no tag ended
       2 or more lanes off at ``LANES`` 10 with ``DPHI`` 512 (earlier rule
       390) or at ``LANES`` 8 with 600 (255). 346 and 653 ended in the next
       lane, as peak 1 reports such tags in any lane.
     - none
     - None: this closes RB6-5. The integration notes' known limits still
       give RB6-5's 10 of 48,000 and segment 3, and should follow.
     - model runs of the review, seeds 9701 to 9711 and 9717
     - closed
   * - RB7-4
     - RB6-1 under the new rule. Weak tags near the threshold are no longer
       moved wrongly. Tags in lanes with images at -0.5 to +0.5 of a spacing,
       noise 3 rms a part, threshold 0x1000, 1,200 a row at amplitudes 6, 8,
       10 and 15, at ``LANES`` 10 with ``DPHI`` 505, 512, 520 and 546, at 9
       with 512, and at 8 with 512 (lanes 0 and 7), 547 and 600. Of 28,988
       detections none was wrong under the new rule. The earlier rule on the
       same draws had 197 wrong, 73 of them moved by its step: 26 of 1,455 at
       amplitude 6, 125 of 8,412 at 8, 43 of 9,521 at 10 and 3 of 9,600 at
       15. Peak 1 had put 9,716 of them in an image, and the new rule moved
       every one back. Every ID was right.
     - none
     - None: this closes RB6-1 and RB5-3.
     - model runs of the review, seed 9800 plus the amplitude (``LANES`` 10,
       512), 9820 (9, 512), 9840 (10, 520), 9860 (10, 505), 9880 (8, 600),
       9900 (10, 546), 9920 (8, 512) and 9940 (8, 547) plus the amplitude
     - closed
   * - RB7-5
     - A strong tag overlapping the tracked one, and near-far pairs. A tag of
       30 at the places of the test plan, with a tag of 70 in a lane at least
       two away that starts 12 to 51 samples before it, so that pass 1 takes
       the 70 and pass 2 tracks the 30 beside its residue, 1,000 windows each:
       the 30 was right in 1,000 at ``LANES`` 10 with ``DPHI`` 512 (earlier
       rule 996) and 520 (994), and at ``LANES`` 8 with ``DPHI`` 600 (1,000). Peak 1 had put it in an image in 212, 750 and 958. RB6-6's
       near-far pair (64 in lanes 0, 1, 8 or 9, noise 1 rms, threshold 0x100,
       80 pairs): both decoded in 65 and 58 of 80 at 30 and 33 dB at ``DPHI``
       512, and 61 and 60 at 520, the same under both rules.
     - none
     - None: the change makes neither worse.
     - model runs of the review, seeds 9921 to 9923 (strong tag), 9931,
       9932, 9941 and 9942 (near-far)
     - refuted by runs
   * - RB7-6
     - RB6-8 under the new rule. A tag past the span's edge is still reported
       in a lane fs/16 away and not cancelled. Tag of 70 at +0.75 of a spacing
       with a tag of 24 62 to 66 bins on, 60 draws each. ``LANES`` 10,
       ``DPHI`` 512, lane 9: reported in lane 2 in 60 of 60, and reported
       twice with the weaker tag lost in 51. ``LANES`` 8, 512, lane 7: 60 and
       60. ``LANES`` 10, 520: 60 and 59. ``LANES`` 8, 600: 60 and 60. The
       earlier rule gives the same on the same draws. At +0.55 (``LANES`` 8,
       512) none of 60 is wrong. The step now knows such a tag's frequency
       within fs/16, but the search refuses the edge lane because the tag lies
       more than half a spacing from it.
     - low
     - None: the tag lies outside the Doppler span (statement of work,
       Function), as in RB5-4. A move to the edge lane when the tag lies past
       it, with ``E`` within ``delta_c``'s 19 bits, would report and cancel
       it there. That is a change of the rule and was not run.
     - model runs of the review, seeds 9901 to 9905
     - accepted
   * - RB7-7
     - Noise alone at threshold 0. The step moves a noise peak more often: at
       ``LANES`` 10, ``DPHI`` 512, noise 3 rms, 26 of 2,000 detections moved
       (earlier rule 1); noise 2 rms, 0 of 2,000 under both, and at ``LANES``
       8, 0 of 2,000. The lane of a noise peak has no right value.
     - none
     - None.
     - model runs of the review, seeds 9941 to 9943 (noise alone)
     - accepted
   * - RB7-8
     - ``n = (z + 2048) >>> 12`` is given as -8 to 7, which holds only if
       ``z + 2048`` is taken modulo 65,536. The model adds without the wrap and
       gets ``n`` = 8 for ``z`` of 30,720 or more. When such a tag moves, the
       model then reads ``Q[8]``, which does not exist, and stops with an
       error. The RTL takes bits 15:12 (``n`` = -8) and searches the other
       way. At ``LANES`` 10 and ``DPHI`` 4,096, noise 2 rms, threshold 0, the
       earlier model stopped in 18 of 1,000 windows (seed 9944) and the new one
       in none, but by arithmetic the new one reaches ``z`` of 30,720 at
       ``LANES`` 10 from ``DPHI`` of about 6,144, and at 3 lanes from 29,184.
       400 windows at ``LANES`` 10 and ``DPHI`` 6,400 (seed 9951) did not
       reach it. Both values lie far above the range of RB7-2.
     - low
     - In the model, take ``n`` from ``z + 2048`` wrapped to 16 bits, as the
       specification and the RTL do. The case generator then gives an answer
       at every ``DPHI``.
     - model runs of the review, seeds 9944 and 9951; ``alias_move`` called
       on a grid of ``LANES`` and ``DPHI``
     - closed: the model wraps (289bca7); ``test_multiple_wraps`` fails on the
       model without the wrap (d2c3b10)
   * - RB7-9
     - The text is enough to build the step bit-exactly, with four gaps. By
       hand: ``|U_j|`` and ``|V_j|`` are at most 1,016 (11 bits signed; 12
       given); ``U'`` and ``V'`` lie in -127..127 (8 bits); a part of ``C8``
       is at most 16 x 3 x 2 x 127^2 = 1,548,384 (22 bits; 23 given); the
       CORDIC's state then stays below 1.6468 x 2^0.5 x 2^22 < 2^24, so 25
       bits hold. ``w8`` lies in -4,096..4,095 and ``r`` in -2,048..2,047.
       The gaps: ``(o DPHI) >> 1`` must be taken of the signed product (17
       bits at least) and then reduced modulo 65,536. Reduced first, it is off
       by half a turn for a negative ``o``, and ``n`` by 8 (the RTL takes bits
       16:1 of a 17-bit product, which is right). ``x`` in ``U_j`` is the
       clipped sample of Pass. The CORDIC paragraph lists the vectors it turns
       without ``C8``. "An error of ``theta_8`` up to a quarter turn leaves
       ``n`` right" holds only with ``r`` exact, since ``r``'s error adds.
     - low
     - Revise the specification (Track, Alias and CORDIC) on these four
       points.
     - by hand
     - closed: the specification states the four points (289bca7)
   * - RB7-10
     - The RTL does not yet have the step, so the cases ``alias_image_a`` to
       ``_h`` and ``alias_image_8_600`` (``make alias-image``, a CI step)
       fail on it. Commit 4a5f608 records 24 word errors in ``alias_image_a``
       on the RTL at ec83a94, which the RTL at 4a5f608 still is. The tracker
       will need the half sums from the matched filter, 3 segments x 2 parts
       of 11 bits, which no port table of the specification lists, and 12 more
       products a pulse (3 pairs, 4 each). The shared multiplier now takes 12
       products a pulse, and a replay lasts about 20 cycles (DR-1), so 24
       products a pulse do not fit. A pulse that waits 4 or more cycles costs
       128 or more over two tracks, and the longest known decode, 11,899
       cycles, would pass the goal of 12,000.
     - medium
     - A second 8 x 8 multiplier for ``C8`` in ``tdec_track``, or products
       of ``C8`` in the matched filter. Add the half sums to the port tables
       of the matched filter and the tracker. Run ``make alias-image`` and
       the cycle budget on the new RTL.
     - ``make alias-image`` and ``FIGURE decode_cycles`` once the RTL has the
       step; not run by this review
     - closed: the RTL has the half sums (e5a67e0), a second 8 x 8 multiplier
       for ``C8`` in step with the coarse products (f94e99c) and the guard
       (8724285); ``make alias-image`` passes 18 of 18 runs, and
       ``decode_cycles`` is 11,899 at 7.299 ns and 11,965 at 10.055 ns, as
       before
