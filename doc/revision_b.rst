Chugach-TDEC revision B: area recovery
======================================

Revision B is the same block on a smaller outline. The statement of work
says that die cost rides on this block (Physical requirements, Outline), and
release 1.4's die is 3,975,721 um2. Revision B aims at 3,379,000 um2 or
less, 15% under it. The outline is still a 1.5:1 core at 56% utilisation of
revision B's own netlist (floorplan notes, Sizes), so the standard-cell area
of both levels together must fall by about 25%: from 1,318,699 um2 (the
generator's input, after scan and without synthesis buffers, run R8's
synthesis) to about 995,000 um2.

Each decode is bit for bit that of release 1.4 for the same samples,
settings and codebook: every report word of every test case stays as it was,
and the testbench files and cases are not edited. What follows the decode's
length moves with it (design review RB-3): a read-back word can leave before
a window's packet where it used to follow it, a drop count covers a later
time, a codebook write can fall inside a search, and a held memory test
starts later. Each of these is legal under the interface specification. The fixed parts stay: 13 SRAM macros, ``LANES`` = 8, the bank's
accumulate at two cycles from read to write, the ports and the interface
specification. Cycles that a recovery costs count against the 12,000-cycle
bound on the peak workload.

Where the area goes
-------------------

Trial AB1 (``runs/records/ab1.rst``) synthesised release 1.4's RTL with the
hierarchy kept. Registers hold 41% of the block's area before scan. The
matched filter's delay line (139,000 um2), the tracker (130,000 um2 with
its CORDIC), the scorer (91,000 um2) and the canceller (86,000 um2) are the
largest units. In the tile, the rotation's eight Booth multipliers and
carry-save tree hold half of its 90,000 um2, and the tile is placed eight
times.

Recoveries
----------

Each recovery is one commit on the revision B branch, measured by a trial
synthesis of its unit before and after (flat, the flow's script), unless the
table says otherwise. Slack is the worst setup slack into the unit's
registers by OpenSTA on the synthesised netlist at the slow corner, without
wires. Synthesis moves a flat total by about 2,000 um2 between runs of
similar RTL, so small rows are estimates.

.. list-table:: Round one
   :header-rows: 1

   * - Unit
     - Change
     - Saving um2
     - Cycles
     - Slack
     - Proof or check
   * - matched filter
     - The delay line lies in eight columns, one for each byte of the buffer
       word, each behind its own clock gate. A column shifts only when its
       byte enters, so no register has a multiplexer in front of it. The taps
       select the part and the columns by the byte that enters next.
     - 13,600
     - 0
     - tree path 2.08 to 0.70-1.26 ns
     - unit bench of ``tdec_mf`` (10,445 checks) and the block bench
   * - sample buffer
     - One read a cycle over all four macros, the matched filter's first, so
       that the matched filter and the canceller share one read pipeline and
       one read-data register after the macro select.
     - 7,400
     - 0
     - ``A_REN`` 3.62 to 2.92 ns
     - the canceller never reads while the matched filter runs
   * - sample buffer
     - An ingest word is written in the cycle that the frame presents it,
       from the frame's packing registers, ahead of every other request. The
       80-flop holding register goes.
     - 5,700
     - +2 on one run, 0 on the peak workload
     - ``A_ADDR`` 3.80 to 3.43 ns
     - the frame registers address, data and mask with their valid
   * - scorer
     - Two codewords a cycle in place of four. Each codebook word is read
       twice, and three pipeline stages in place of five form each
       codeword's value, half turn and sign and merge the pair into the best
       two. Only the best candidate carries its codeword.
     - 44,900
     - +254 a search, +508 a window
     - 1.57 to 1.48 ns
     - unit bench of the scorer (56 cases at 100% and 60% ready)
   * - codebook
     - The scorer's read returns the 32-bit half word that it asks for.
     - 3,200
     - 0
     - unchanged
     - block bench
   * - report
     - The FIFO's head word is chosen by a one-hot read pointer and an AND-OR
       of the entries.
     - 800
     - 0
     - 2.10 to 2.14 ns
     - block bench (backpressure)
   * - framing, sequencer
     - Window start and base are kept in units of 64 samples.
     - 700
     - 0
     - over 3 ns
     - starts move by 2,048 or 64 samples from 0 (proof in the RTL)
   * - trig table
     - One quarter wave (65 entries) gives the 256-entry cosine and sine
       tables by symmetry.
     - 2,100 for three copies
     - 0
     - unchanged
     - the generator checks all 256 entries of each table
   * - tracker
     - Each pulse's magnitude ``r_k`` is stored as a 3-bit scale and a 7-bit
       mantissa, which give ``r_k >> u`` exactly (10 bits a pulse, not 14).
     - 3,900
     - 0
     - unchanged
     - proof in the RTL
   * - CORDIC
     - The tracker's copy is 25 bits wide in place of 28, which holds every
       value its vectors reach; one adder a variable with the operand
       inverted by ``y``'s sign.
     - 3,200
     - 0
     - -0.34 to +1.07 ns (tracker's worst)
     - proof in the RTL; 30,000 random vectors, 25 against 28 bits, 0 mismatches
   * - tracker
     - ``o DPHI`` formed a bit a cycle after start; the amplitude product by
       add and halve (18 bits, not 27); the soft-value shift from the largest
       stored scale; a replay takes its bin from the held bin.
     - 4,300
     - 0
     - unchanged
     - proofs in the RTL; a 200,000-case check of the amplitude product
   * - canceller
     - One sample a cycle through one table and two multipliers, in place of
       two samples through two tables and four multipliers. A write waits
       while a read is asked, so that it takes the gap before the next read.
     - 12,500
     - +401 a window
     - +0.87 to +1.27 ns
     - unit bench of the canceller (40 cases at two ready rates)
   * - canceller, tracker
     - The per-pulse phases are read at the head of the tracker's pulse
       store, which the canceller turns a pulse at a time (no 16-way select).
       The canceller uses the tracker's table and multiplier, which are idle
       once the tracker is done. The write side counts pulse and word for its
       address and mask.
     - 14,700
     - 0
     - new paths at least 2.0 ns
     - unit benches drive and check the 16 turns; the sequencer runs track,
       score and cancel in that order and never restarts the canceller
   * - tile
     - The segment sums are carried at 12 bits a part: samples are clipped
       to -127..127, so a segment of at most 16 pair terms lies in
       -2,032..2,032. The top Booth digit's row is 13 bits.
     - 1,000 a tile
     - 0
     - unchanged
     - proof in the RTL; the tile's unit bench drives the limit
   * - tile
     - Tags are taken once a position (three registers for five stages);
       the real part's square is kept in the squarer's sum, with one
       increment for rounding and magnitude.
     - 1,300 a tile
     - 0
     - ``magnitude_q`` 1.78 to 2.65 ns
     - the folded rounding checked for all 11-bit values
   * - tile, block
     - The tracking chain carries one part a cycle on 19 bits; the block
       keeps the real part for the tracker.
     - 800 a tile
     - 0
     - unchanged
     - unit bench of the tile (chain words), block bench

.. list-table:: Round two
   :header-rows: 1

   * - Unit
     - Change
     - Saving um2
     - Cycles
     - Slack
     - Proof or check
   * - matched filter
     - Each tap selects its part's low or high column pair by a 4:1 select
       in place of an 8:1. The two chips of a pair read the same row of two
       columns, so the segment tree adds the pair, or subtracts it where the
       chips differ.
     - 1,900
     - 0
     - unchanged
     - algebra in the RTL; unit bench of ``tdec_mf`` (10,445 checks)
   * - sample buffer
     - A canceller write waits for a cycle without an ingest write, so the
       four macros share one write-data and mask select.
     - 4,200
     - +1 on one case, 0 on the peak workload
     - mask pins 5.03 to 2.14 ns
     - block bench
   * - framing
     - Each sample is written into its slot of a store word as it comes,
       under a one-slot mask, from one 16-bit register in place of four
       packed into a 64-bit word. A discarded window's last partial word (1
       to 3 samples) is now written too, into slots that the next window's
       samples then overwrite.
     - 4,600
     - +2 on three cases, 0 on the peak workload
     - over 3 ns
     - block bench (framing, near-far, offsets)
   * - tile
     - The carry-propagate add of the lane sum joins the metric's rounding
       stage, so the 19-bit ``lane_sum`` register goes; the bank schedule,
       the tags and the chain move one stage earlier.
     - 6,000 a tile
     - -2
     - ``magnitude_q`` 2.55 to 2.30 ns
     - the matched filter loads its broadcast at least 2 cycles apart
       (RTL comment)
   * - tile
     - Reads and writes drive the bank in the cycle they come, from the
       stage registers, in place of registered port controls and address.
       The bank loop stays read at edge t, data registered at t + 1 at the
       macro's pins, write at t + 2. (Round two also compared the peak in
       the write's cycle; trial FP11's routed tile read -1.379 ns there, so
       the compare has its stage again, at 2,170 um2 a tile.)
     - 700 a tile, net of the restored compare
     - 0
     - macro address 5.47 ns, ``A_DIN`` 4.58 ns
     - ``511^2 < 2^18``; the sequencer holds ``exclude`` over a pass
   * - tile
     - The phasor shadow and in-use registers, the tags, the candidate flag,
       the metric register and the peak registers are clocked through 12
       clock gates (``tdec_clock_gate``, test enable on ``scan_en``) in
       place of an enable multiplexer at each of 152 flops.
     - 3,700 a tile
     - 0
     - gate enables 2.40 ns or more
     - tile and block benches; scan simulation of the netlists

Round two also tried one read-data register after the sample buffer's macro
select in place of one beside each macro (8,000 um2). It is not taken: the
architecture keeps the read-data register within 50 um of ``A_DOUT``
(Budgets to watch), and four macros' outputs cannot all lie that close to
one register.

Synthesis setting
-----------------

The flow maps with the kit flow's area script, whose ``map -B 0.9`` maps
for delay on this kit. In the tile's XOR-heavy arithmetic this costs area.
Trial AB2 mapped the tile for area (``map -a``) and then sized it for the
clock (``buffer``, ``upsize``, ``dnsize`` with the same delay target). The
setting is recorded apart from the RTL changes.

.. list-table:: Trial AB2, round one's RTL
   :header-rows: 1

   * - Level
     - Mapping
     - Generator input um2
     - Worst slack, no wires
     - Slack into the rotation's register
   * - ``tdec_lane``
     - kit flow's area script
     - 81,314
     - +1.19 ns
     - +2.33 ns
   * - ``tdec_lane``
     - area, then sized for the clock
     - 71,442
     - +1.19 ns
     - +2.03 ns
   * - ``tdec_top``
     - area, then sized for the clock
     - 4,000 less than the kit flow's script
     - not measured
     - \-

The tile takes the area mapping. The block keeps the kit flow's script,
since it gains only 4,000 um2 there.

Cycle budget
------------

The bench's ``decode_cycles`` on the peak workload measures the whole
budget. Two recoveries cost cycles, and their costs add:

.. list-table::
   :header-rows: 1

   * - Change
     - Cycles a window, peak workload
   * - release 1.4
     - 10,758
   * - scorer: two codewords a cycle, 512 reads a search
     - +508 (two searches; 11,266 measured alone)
   * - canceller: 4 cycles a word, writes in the read gaps
     - +401 (11,159 measured alone)
   * - round one together, against 12,000
     - 11,667 (measured)

The minimum ratio of ``clk`` to ``s_axis_aclk`` follows: 11,667 / 2,048 =
5.70, so 96.8 MHz at a 17.0 MHz sample clock (release 1.4: 5.25, 89.3 MHz).

Result of round one
-------------------

.. list-table:: Generator input (standard cells after scan, without synthesis buffers)
   :header-rows: 1

   * - Level
     - Release 1.4
     - Round one
     - With AB2
   * - ``tdec_top``
     - 628,851
     - 506,653
     - 506,653
   * - ``tdec_lane``, each
     - 86,231
     - 81,314
     - 71,442
   * - both levels, 8 tiles
     - 1,318,699
     - 1,157,165
     - 1,078,189

At 56%, 1,078,189 um2 gives a core of about 3,464,000 um2 and a die of about
3,540,000 um2, 11% under release 1.4's and 4.8% over the aim.

What is checked
---------------

Each unit's branch and the integrated branch pass: the block's and the
tile's sign-off groups ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants``; the reference model's tests; the unit benches of the tile, the
matched filter, the CORDIC, the tracker, the scorer and the canceller; the
reset bench (11 runs and 76 seeded runs with no listed miss) and the reset
review's cases; and the four-state check in Icarus. The scan chain check,
the scan simulation and the memory test run on the placed netlists (trial
FP9 and CI), since the delay line's column clock gates are new (RB-4).

Risks
-----

- Cycle margin: 333 cycles (2.8%) under the bound on the peak workload
  (301 after the matched filter's tree register, 11,699 cycles).
- The matched filter's tap select drives 279 multiplexers; synthesis
  buffers it, and its no-wire slack is 0.70 ns at worst.
- The canceller now relies on the order track, score, cancel, with the
  tracker idle while it runs.
- The tile's rotation has 0.3 ns less no-wire slack with the area mapping.

RTL freeze
----------

Revision B's RTL is frozen at commit 6d19bbf, after both rounds, the matched
filter's timing fix (one-hot tap selects in four groups, segment trees in
carry-save form: no-wire slack into ``bc_sum`` 1.61 to 2.40 ns, 5,300 um2)
and the tile's compare stage (trial FP11). The Makefile pins the outline
that 56% gives this netlist.

.. list-table:: Synthesis at the freeze against release 1.4 (run R14)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Revision B
   * - ``tdec_top``: cells (with buffers and ties)
     - 44,096
     - 27,472
   * - ``tdec_top``: generator input um2
     - 628,851
     - 501,957
   * - ``tdec_top``: registers
     - 5,734
     - 4,963
   * - ``tdec_lane``: cells
     - 6,930
     - 4,818
   * - ``tdec_lane``: generator input um2
     - 86,231
     - 65,828
   * - ``tdec_lane``: registers
     - 527
     - 419
   * - both levels, 8 tiles, generator input um2
     - 1,318,699
     - 1,028,581 (-22.0%)
   * - tile
     - 598.08 x 412.02 um
     - 555.36 x 370.44 um
   * - die
     - 2,440.32 x 1,629.18 um, 3,975,721 um2
     - 2,270.40 x 1,515.78 um, 3,441,427 um2 (-13.4%), 55.96%
   * - ``decode_cycles``, peak workload
     - 10,758
     - 11,665
   * - longest known decode (``make budget``)
     - \-
     - 11,866 at 137 MHz, 11,930 at a ratio of 5.85

The aim of 3,379,000 um2 is missed by 62,427 um2 (1.8%) after three
attempts: round one of RTL recoveries, the tile's area mapping and round
two. What limits it: the 13 SRAMs hold 861,811 um2, 46% of the core at 56%;
the block's 4,963 registers and each tile's 419 take 64 um2 each after scan;
the tile's rotation is at its bit count for one position every two cycles;
and the 62-sample window fixes the delay line's 1,176 registers. Release 2.0
goes on at the frozen outline, and the miss stands in ``signoff/pending``.

The matched filter's tree register
----------------------------------

Trial FP12 took the frozen RTL through the block's detailed route. Sign-off's
extraction then read -1.479 ns at the slow corner (release 1.4's routed
block: -0.355 ns), and the ECO's first round left -1.064 ns, on one path:
select register, tap select, carry-save tree, adder and the enable into
``bc_sum``, 7.8 ns of a 7.3 ns period. The ECO sizes cells and adds
buffers; it cannot shorten that logic. The RTL therefore changes after the
freeze (commit effa5f0): each segment registers its two carry-save rows and
adds them in the next cycle, and the broadcast, its tag, ``bc_pass`` and
``done`` follow a cycle later in step. Every ``bc_*`` output and ``done`` is
the earlier filter's, one cycle later. On FP12's path the register takes
the adder and the enable off it, about 2.0 ns.

.. list-table:: The tree register's cost (synthesis of run R20 against commit 6d19bbf)
   :header-rows: 1

   * - Figure
     - Commit 6d19bbf
     - Commit effa5f0
   * - ``tdec_top``: cells
     - 27,472
     - 27,611
   * - ``tdec_top``: registers
     - 4,963
     - 5,076
   * - ``tdec_top``: generator input um2
     - 501,957
     - 509,148
   * - both levels, 8 tiles, generator input um2
     - 1,028,581 (-22.0%)
     - 1,035,774 (-21.5%)
   * - die
     - 2,270.40 x 1,515.78 um, 3,441,427 um2
     - 2,276.16 x 1,519.56 um, 3,458,762 um2 (-13.0%), 55.89%
   * - tile
     - 555.36 x 370.44 um
     - 556.80 x 370.44 um
   * - ``decode_cycles``, peak workload
     - 11,665
     - 11,699
   * - longest known decode (``make budget``)
     - 11,866 at 137 MHz, 11,930 at a ratio of 5.85
     - 11,899 at 137 MHz, 11,965 at a ratio of 5.85

At the frozen outline the new netlist reads 56.17%, outside the floorplan
generator's 55% to 56%, so the outline is the one that 56% gives it, and the
Makefile pins it. The tile's width follows the core's. The die aim is now
missed by 79,762 um2 (2.4%). A decode takes 34 cycles more on the peak
workload: 2 passes and 32 replays. At the lowest clock ratio of 5.85 the
longest known decode leaves 15 whole cycles to the next window (11,980.8
cycles at 5.85; 50 before).
The sign-off bench, the unit bench of the matched filter and ``make budget``
pass at commit effa5f0. A fresh review (design review RB3) found no output
of the filter other than the earlier one's a cycle later: ``make mf-delay``
runs both filters on one random stimulus and compares them.

The mends at the ports
----------------------

Four faults at the ports, present in release 1.4 too, were mended after the
tree register (design review RB4). A ``WRITE`` packet's beats go into pending
registers in ``tdec_cfg`` and in each tile, and ``phasor_commit`` copies them
into the shadows at the packet's end: 40 flops and a clock gate a tile, 49
flops at the block. A second memory-test request while a test runs is
ignored, and the test is chosen only when no window completes or waits. The
settle phase lasts 3 cycles (a 2-bit counter).

.. list-table:: The mends' cost (synthesis at commit 13d7998 against effa5f0)
   :header-rows: 1

   * - Figure
     - Commit effa5f0
     - Commit 13d7998
   * - ``tdec_top``: cells
     - 27,611
     - 27,800
   * - ``tdec_top``: registers
     - 5,076
     - 5,127
   * - ``tdec_lane``: cells
     - 4,818
     - 4,852
   * - ``tdec_lane``: registers
     - 419
     - 459
   * - generator input um2, block; tile
     - 509,148; 65,828
     - 513,515; 68,125
   * - both levels, 8 tiles, generator input um2
     - 1,035,774 (-21.5%)
     - 1,058,515 (-19.7%)
   * - tile
     - 556.80 x 370.44 um
     - 559.68 x 381.78 um
   * - die
     - 2,276.16 x 1,519.56 um, 3,458,762 um2, 55.89%
     - 2,287.20 x 1,527.12 um, 3,492,829 um2 (-12.1%), 56.0%
   * - ``decode_cycles``, peak workload
     - 11,699
     - 11,699
   * - longest known decode (``make budget``)
     - 11,899 at 137 MHz, 11,965 at a ratio of 5.85
     - 11,899 at 137 MHz, 11,965 at a ratio of 5.85

The tile's plan now takes 1.28 for tree and repair (run R20's tile grew
1.271 times), which adds one row of 3.78 um to the tile. At the earlier
outline the new netlist reads 56.56%, so the outline is the one that 56%
gives it. The die aim is now missed by 113,829 um2 (3.4%).

The flush, the aliases and the tap selects
------------------------------------------

Three more changes follow run R24. A flush acts whenever its pulse comes,
since its header was taken before the memory test's hold rose (design
review RB4-2). Above 8 lanes the tracker moves a tag to the lane fs/16 away
when its sample step lies there (RB5; generated only above 8 lanes). For
R24's setup miss, the delay line's tap selects come in eight groups of two
rows, which halves each select bit's fanout to 36, and the sample buffer's
matched-filter grant leaves out ``mbist_busy``, which took that register out
of ``mf_rd_ready``'s cone (the filter never reads during a test; a check in
``make mbist-race`` stands behind it). Release 2.0 is built from this RTL
(commit 36c734a).

.. list-table:: The changes' cost (synthesis at commit 36c734a against 13d7998)
   :header-rows: 1

   * - Figure
     - Commit 13d7998
     - Commit 36c734a
   * - ``tdec_top``: cells (synthesis; sign-off's count)
     - 27,800; 27,787
     - 27,882; 27,869
   * - ``tdec_top``: registers
     - 5,127
     - 5,143
   * - ``tdec_lane``: cells, registers
     - 4,852, 459
     - 4,852, 459
   * - generator input um2, block
     - 513,515
     - 514,500
   * - die
     - 2,287.20 x 1,527.12 um, 3,492,829 um2, 56.0%
     - 2,292.96 x 1,530.90 um, 3,510,292 um2, 55.75%
   * - longest known decode (``make budget``)
     - 11,899 at 137 MHz, 11,965 at a ratio of 5.85
     - 11,899 at 137 MHz, 11,965 at a ratio of 5.85

The earlier outline reads 56.03% with the new netlist, so the outline is the
one that 56% gives it, one step larger. The die aim is now missed by
131,292 um2 (3.9%).

The alias step at every spacing, the twin order and a select a row
------------------------------------------------------------------

Three more changes follow design review RB6. The tracker's alias step is
generated at every lane count and works at any ``DPHI``: when the tag's
sample step lies a nonzero multiple of fs/16 from its lane's centre, it
searches for the lane nearest the tag's frequency (specification, Track,
Alias). The sample step comes from the 8-sample step between the halves of
segments 0 to 2, which the matched filter gives as half sums. By
synthesis of each unit alone (the flow's script, slow corner, "30k"
wire-load table), the half sums take the matched filter from 125,347 to
138,563 um2 (171 registers more) and the 8-sample step the tracker from
150,483 to 172,209 um2 (171 more); the block then reads 56.86% in the
2,321.28 x 1,549.80 um outline, and 56% gives it 2,344.32 x 1,564.92 um
(55.75%). The tile's gates open in reset add five OR terms. The delay
line's tap register (306 registers, for run R29's setup miss on a segment
tree's path) takes the netlist to 32,761 cells, 56.57% in that outline;
the next 1.5:1 outline whose band the floorplan's 71% ceiling admits is
2,366.88 x 1,580.04 um (55.49%, run R30). Pass 2 leaves out bins by distance
from pass 1's lane and its images. The scorer takes, among equal values,
the codeword whose half turn is the preferred one (specification, Score).
For run R26's setup miss, each row of the delay line has its own tap
select, so each select bit drives one row's 18 bits. Run R27 lays out this
RTL (commit 6cdce5c).

.. list-table:: The changes' cost (synthesis at commit 6cdce5c against 36c734a)
   :header-rows: 1

   * - Figure
     - Commit 36c734a
     - Commit 6cdce5c
   * - ``tdec_top``: cells (synthesis, without synthesis's buffers)
     - 25,771
     - 29,523
   * - ``tdec_top``: synthesis's buffers (removed before placement)
     - 2,111
     - 7,786
   * - ``tdec_top``: registers
     - 5,143
     - 5,376
   * - generator input um2, block (after scan, without synthesis's buffers)
     - 514,500
     - 559,510
   * - die
     - 2,292.96 x 1,530.90 um, 3,510,292 um2, 55.75%
     - 2,321.28 x 1,549.80 um, 3,597,520 um2, 55.66%
   * - tile
     - 561.12 x 381.78 um
     - 568.32 x 378.00 um
   * - longest known decode (``make budget``)
     - 11,899 at 137 MHz, 11,965 at a ratio of 5.85
     - 11,899 at 137 MHz, 11,965 at a ratio of 5.85

The step's logic, about 3,300 generic cells in synthesis, is now in the
planned block. In synthesis ABC took the kit's next wire-load table ("50k"
for "30k") and reported a delay of 88.9 ns for 24,114 gates, against 45.8 ns
for 20,736 at 36c734a; its buffers grew from 2,111 to 7,786, and the flow
removes them before placement. At the earlier outline the netlist
reads 57.05%, so the outline grows two steps. The die aim is now missed by
218,520 um2 (6.5%).

