Trial GS2: the bench's SCAN steps against the specification
===========================================================

Trial GS1 (``runs/records/gs1.rst``) found why the block's final netlist
fails ``test=clean`` in gatesim (runs R3b and R3c): the bench's SCAN steps
expect functional registers on Shift-DR edges. This trial rewrites those
steps (commit d8b09d4) and runs them on R3c's netlists.

What the old steps checked
--------------------------

The old steps (trial M4, commit 405d8df) ran after the clean run:

- Read-back: a read of the ID register on the stream pins around the
  capture edge, then 40 Shift-DR edges; the read-back word had to be
  offered at ``m_axis``.
- Stream: a second DR scan with one stream beat on each Shift-DR edge (a
  one-sample window, a gap, a read, a flush, 8 more reads); the 11 words
  taken at the test clock had to come in order.

Both count on the block's registers taking their functional inputs at
Shift-DR edges, with every clock gate open. The RTL does that: it has no
chain, and its ``scan_en`` only opens the clock gates. The synthesised
netlist does too, since the chains are inserted after synthesis.

Why that is not the specified behaviour of a scan-inserted netlist
------------------------------------------------------------------

The specification (Scan) and doc/dft.rst (Scan through the TAP) define SCAN
as follows. The test clock passes one capture edge, the rising edge that
leaves Capture-DR, with ``scan_en`` at 0. It passes one shift edge on each
rising edge that leaves Shift-DR, with ``scan_en`` at 1. No other TAP state
passes an edge. A pattern is one DR scan of the chain length: the
capture, then shifts that unload the response at ``tdo``. In a scan-inserted
netlist every Shift-DR edge therefore shifts the chain, and the block's
function on those edges is not defined. R3c's final netlist does what the
specification says, and the old steps fail on it from all four starts
(``[425365000] ERROR m_axis_tvalid withdrawn before the word was taken``,
``SCAN: no word offered after the capture edge and 40 shift edges``, 24
chain words at the report port where 11 read-backs were expected).

What the new steps check
------------------------

1. Read-back on capture edges. The bench enters SCAN and makes capture
   edges one at a time: Select-DR, Capture-DR, Exit1-DR (``tms`` 1 in
   Capture-DR), Update-DR, Run-Test/Idle. The edge that leaves Capture-DR
   has ``scan_en`` 0, so it is functional in every netlist. A read of the
   ID register is on the stream pins from the falling ``tck`` edge in
   Capture-DR until 10 ns after the first capture edge, so only a sample
   root clocked by that rising edge takes it. Between capture edges the
   bench spends 3 cycles in Pause-DR on every third pass and 0 to 3 cycles
   in Run-Test/Idle. The word must be offered after exactly 8 capture edges
   (the count on the RTL) and held through 4 more while ``m_axis_tready``
   is low. An edge in any other TAP state offers it sooner; a missing edge
   later or never.
2. Stream on capture edges. The old stream, with one beat a capture edge:
   with both roots on one clock the sample FIFO's entries reach the core
   back to back. The 11 words taken at capture edges must come in order:
   the held read-back, a framing error of 1 sample, 9 read-backs.
3. Shift-DR. One DR scan of 6,144 bits with a 16-bit LFSR pattern at
   ``tdi``. This is more than the block's segment of the chain (5,625 flops
   in doc/dft.rst) and more than the tiles' chains (8 x 527). At each shift
   the bench records ``tdi``, ``tdo`` and the report port's 66 register
   outputs. After the capture edge the port must hold the last read-back
   with ``tvalid`` 0 (a functional capture). Then the port decides:

   - The port changes while nothing is pushed: the block's registers shift.
     Each port bit that carries a 1 must reappear at ``tdo`` a fixed number
     of shifts later, a different number for each bit. The port's registers
     lie on the ``clk`` root and ``tdo``'s source on the ``s_axis_aclk``
     root, so this shows one shift a Shift-DR edge on both roots. The
     segment is filled from lane 7's ``scan_out``, which the tile's RTL ties
     low, so ``tdo`` must be 0 over the last 256 shifts.
   - The port holds: the block's registers have no chain. ``tdo`` is lane
     7's ``scan_out``: 0 throughout with the tiles' RTL, or ``tdi`` after 8
     equal tile chains with the tiles' netlists (the tile's gatesim). Then
     the old stream with one beat a Shift-DR edge runs, where ``scan_en``
     opens every clock gate: the 10 words (a framing error, 9 read-backs)
     must come in order.

   A netlist that meets neither expectation fails; no branch skips.

The clk-edge checks of the report port stand aside while SCAN runs, since
the port then runs on the test clock; steps 1 to 3 check it at ``tck``.

Results
-------

Trial GS2, commit d8b09d4, R3c's netlists copied into the build folder
(``build/tdec_top/synth.v`` and ``final.odb``, ``build/tdec_lane/synth.v``,
``final.odb`` and views), all with ``-j 3``:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (old steps)
     - After
   * - ``tdec_top`` gatesim, final netlist, ``test=clean``
     - fails from all four starts (run R3c)
     - passes from all four starts: chain branch, 65 port bits reappear
       at ``tdo`` 2,143 to 3,586 shifts later, last 1 at shift 5,622
   * - ``tdec_top`` gatesim, synthesised netlist, ``test=clean``
     - passes (run R3c)
     - passes from all four starts: no chain, ``tdo`` 0, shift stream in order
   * - ``tdec_top`` gatesim, all items
     - 23 of 24 (run R3c)
     - 24 of 24, 298 s (``build/so_gatesim``)
   * - ``tdec_lane`` gatesim (tile netlists, block RTL)
     - 24 of 24 (run R3c)
     - 24 of 24, 179 s; ``tdo`` repeats ``tdi`` 4,216 shifts later (8 tiles
       of 527) on the final tile, 0 on the synthesised tile
   * - ``make bench`` (design and bench at both levels)
     - block pass (R5's RTL check, ``--only lock,design,bench,coverage,mutants``)
     - pass: tile 15 of 15, block 17 of 17; ``decode_cycles`` 10,758
   * - ``tdec_top`` coverage
     - pass (R5's RTL check)
     - pass, 3 of 3
   * - ``tdec_top`` mutants
     - 30 of 30 (3 proved equivalent), 17 of 20 (commit 4d001f6)
     - 30 of 30 (3 proved equivalent), 17 of 20, the same draw and the same
       3 control survivors
   * - ``tdec_lane`` mutants
     - 30 of 30, 20 of 20; 86.7% and 75.0% by the block's bench alone (M4)
     - the same

The four kills that rested on the old steps hold, in run ``clean``:

- ``rtl/tdec_tap.sv:185`` stuck at 0 (mutant 100) and the sample root's
  test clock inverted (mutant 30): ``SCAN: no word offered after 64 capture
  edges of the test clock``.
- ``rtl/tdec_ingest.sv:108`` (mutant 0): ``SCAN stream: the 12 words taken
  at capture edges are not the 11 expected``, a second framing word after
  the flush.
- report entry 3's gate clock inverted (mutant 28): ``SCAN shift stream (no
  chain): the 10 words taken at the test clock are not the 10 expected``.

Hand-made copies of the RTL (Verilator, seed 1, outside the repository)
show the new capture-count check: the test clock enable also in Update-DR
gave the word after 4 capture edges, also in Pause-DR after 5, in every
state after 2; each fails. A copy of R3c's flattened final netlist with the
scan enable of ``u_ingest.u_fifo.wr_gray[0]`` tied to 0 fails the chain
branch from seed 1 and from all ones (``tdo`` still 1 at shift 6,141, and
each port bit ``never reappears at tdo a fixed number of shifts later``).

Run time of ``test=clean``, CPU seconds on this machine beside a flow run:
RTL 0.49 to 0.64 s before, 0.83 to 1.02 s after; R3c's final netlist 6.0 to
6.2 s before, 8.1 to 8.4 s after. The 6,144 shift edges add 307 us of
simulated time. The block's bench item took 19 s for its 12 runs (16 s in
R5's RTL check), under the 40 s that sign-off allows.

Open
----

- Mutant 28 (entry 3's gate) is caught only where the block's registers
  have no chain: in a scan-inserted netlist the entries' gates are shown
  open only as part of the chain's shift. Mutants run on the RTL, so the
  kill counts.
- The bench cannot tell a block netlist whose registers never shift (scan
  enable stuck at 0 everywhere) from the RTL: both hold the port and give
  the shift stream. ``make scan-check`` and ``make scan-sim`` cover the
  chain itself.
- The chain branch expects the tiles' RTL, whose ``scan_out`` is 0, as
  sign-off's block gatesim simulates them. A simulation of the block's
  netlist with the tiles' netlists (as ``make scan-sim``) would fill the
  segment with the tiles' data and fail the tail check.
- The expected count of 8 capture edges is the RTL's latency from the
  stream pins to ``m_axis``; a change of the ingest, configuration or
  report pipeline changes it.
- No block sign-off has run with the new bench; R3c stays the block's run
  of record.
