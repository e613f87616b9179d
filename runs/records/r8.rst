Run R8: release 1.0
===================

Run R8 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit d91d92e (``/work/r8``) with an empty build folder
(``/var/cache/tdec/r8``), from 2026-12-25 09:41 UTC to the end of sign-off
with the project's checks and flat timing at 12:34 UTC (2 h 53 min with the
restart). Against run R7 it
carries the ECO of d91d92e: sizing only at the block (no buffering pass),
two rounds each on sign-off's extraction of its input, a buffer for each
register that the tree builder left on a trunk, a second incremental global
route for any net left without one, and a stop on any net left open.

Commits pulled into the clone while it ran, before the stage that reads
them:

- 68766e0 (before the tile's ECO): ``eco.tcl`` buffers trunk registers by
  ``insert_buffer`` (trial E8: moving them to a leaf found no room for 3 of
  5 and broke the estimator).
- 9ef04a3: the pending list, which only sign-off reads.
- 269ead0, after the block's second ECO round stopped at 10:52 with
  ``EST-0104`` (inconsistent parasitics state) in ``repair_design``: its
  input carried the first round's fill, joined to the supplies, which the
  round removed after reading the parasitics. ``eco.tcl`` now removes fill
  first; the block's repair may not use ``sg13g2_buf_1``. ``make signoff``
  was started again at 11:11 in the same clone and build folder: the
  tile's ECO ran again (its stamp reads ``eco.tcl``) with the same
  figures, the tile's views and every block stage before the ECO stayed
  (their stamps did not change), and the block's ECO ran both rounds.

Release 1.0 is commit 269ead0: the code of every stage of this run. Of the
later commits, 2ad654d changes the ECO (trial E11's changes, a third round);
the others change documents and the pending list only.

Tile
----

Synthesis 6,930 cells; placed -2.110 ns before repair; tree stage +0.106 ns,
hold +0.052 ns. ECO: three registers on tree trunks buffered; before
-0.079 ns, after +0.360 ns by the flow's extraction, hold +0.047 ns. Sign-off:
**SIGNOFF PASS tdec_lane**, 29 passed, setup +0.174715 ns (R7: +0.12455 ns; the three trunk registers now sit a stage later), hold +0.028773 ns at the fast corner, shift hold +0.036629 ns, IR 0.029%, mutants 100% and 100% with its port bench.

Block, to the routed database
-----------------------------

- Synthesis 44,096 cells; placement -5.830 ns before repair, hold -0.396 ns
  (R7: -5.633 ns; the tile's views changed with its ECO).
- Tree stage (4 min 19 s): ``repair_design`` with scan enable free, 1,015
  buffers on 10 nets; 171 and 17 hold buffers; 169 chained rebuffer cells
  removed; 94 spare groups.
- Global route (6 min 49 s): no overflow; ``repair_design`` 242 buffers on
  153 nets; setup repair to -0.022 ns in its own view (margin 0.3 ns), 9
  endpoints in ``u_track``'s CORDIC; 61 hold buffers; antenna repair at
  global route from 114 nets to 0.
- Detailed route (30 min 34 s, 1,202 s for the first route): 25,162
  violations at the first iteration, 0 at the end; antenna rounds of 4 nets
  and then 0. ``routed.odb`` at 10:38.

ECO of the block (``build/tdec_top/eco1.log``, ``eco2.log``)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Before (sign-off's extraction)
     - Repair
     - Own view after repair
     - Route
     - After (flow's extraction)
   * - 1
     - -0.836 ns, TNS -75.7 ns; 3 slew, 3 capacitance faults
     - 6 trunk registers buffered; 23 buffers on 46 nets; 57 cells sized
     - +0.244 ns; 1 slew, 1 capacitance
     - 278 nets; detailed route 417 s; one antenna round (6 nets)
     - -0.266 ns; 0 slew, 1 capacitance
   * - 2
     - -0.705 ns, TNS -3.88 ns; 1 slew, 1 capacitance
     - 4 buffers on 35 nets; 29 cells sized
     - +0.149 ns; 1 slew, 1 capacitance
     - 142 nets; detailed route 321 s; one antenna round (2 nets)
     - -0.132 ns; 0 slew, 1 capacitance

Round 1 took 819 s, round 2 684 s, each with sign-off's extraction of its
input before it (about 3 min). The flow's extraction after a round does not
scale capacitance; sign-off scales it by 1.12 at the slow corner, which is
most of the gap between the "after" column and sign-off's figure below.

Sign-off of the block
---------------------

``signoff run signoff/tdec_top.toml -j 9 --record`` (11:55 to 12:31):
**SIGNOFF FAIL tdec_top**, 27 passed; failed: clocks; open: slack,
electrical.

- clocks failed only on its pending row ("nothing fails under the pending
  row tdec_top:clocks: remove the row"): the clock slew passes with the
  trunk registers buffered. The row is removed.
- slack: setup -0.53867 ns at the slow corner, 13 of 13,989 endpoints
  missing by 2.158 ns in all, from ``u_mf.u_line.shift_word`` to
  ``u_mf.g_segment[3].u_segment.taps[53]``; every other setup, recovery
  and pulse-width item passes. Hold: func +0.155, +0.097 and +0.046 ns at
  slow, typical and fast; shift fast +0.000949 ns (``s_axis_tdata[7]`` into
  ``u_ingest.pin_data[7]``).
- electrical: ``u_sbuf.gen_mem[2].u_mem.u_macro/A_DIN[38]`` at 0.617 ns of
  slew against 0.5952 ns (slow), ``u_sbuf.gen_mem[3].u_mem.u_macro/A_DOUT[5]``
  driving 74.66 fF against 64 fF (slow; 67.12 fF at typical). Fanout, and
  every other slew and load, pass.
- routing, drc (862 KLayout rules with density), lvs, antenna pass; ir VDD
  0.766% (9.19 mV), VSS 0.716% at 1.25 times 91.218 mW; gatesim 24 of 24;
  mutants, equiv 6 of 6, rtl, crossings 11 of 11 pass.

Own checks (``scripts/signoff_all.sh``): decap 4.95%, hold buffers 1.55%,
spare distance 129.5 um, the block's floorplan check, four-state, scan
simulation (69,069 bits), tdo cone, memory test on 13 macros and the IR sum
(0.795%) pass. The tile's floorplan check fails (65.9% logic density against
65%). Flat timing: func slow setup -0.539 ns (hold +0.154 ns); func fast,
shift slow and shift fast pass (shift fast hold +0.001 ns). ``signoff_all``:
10 passed, 3 failed.

Hand-off views: run H3, ``make handoff FLOW_CORES=4 RUN="R8 (commit
269ead0)"`` in the same clone (``doc/integration.rst``).

Excerpts of the logs: ``runs/excerpts/r8_signoff.txt``. Pictures:
``runs/img/tdec_top_final_r8.png`` (the filled block, tiles as
abstracts) and ``runs/img/tdec_lane_final_r8.png``.

Trial E9: the second round on R8's first
----------------------------------------

The ECO of 269ead0 on R8's first-round database (from the attempt before
the restart) with sign-off's extraction of it, 4 threads: repair done
without EST-0104; 33 new or resized cells, 143 nets routed; after, by the
flow's extraction, +0.183 ns, 0 slew faults, 1 capacitance fault
(``u_sbuf.gen_mem[3].u_mem.u_macro/A_DOUT[5]``, 0.07 pF against 0.06 pF).

Trial E11: a third round with macro-pin buffers and the fitted RC
-----------------------------------------------------------------

On R8's final ECO database (``r8eco.odb``, a copy of the second round's
output) with sign-off's extraction of it, 4 threads, with two changes to
``eco.tcl`` that release 1.0 does not carry: the repair's estimates use
``flow/scripts/set_rc.tcl`` (fitted to sign-off's extraction, capacitance
scaled 1.12 at the slow corner) instead of the platform's values, and a
macro pin over its own slew or load limit after the repair gets a
``sg13g2_buf_4`` at the pin.

- Before: -0.539 ns, the figure of R8's sign-off to the picosecond; 1 slew
  and 1 capacitance fault.
- Both macro pins buffered (``A_DIN[38]`` of ``gen_mem[2]``, ``A_DOUT[5]``
  of ``gen_mem[3]``).
- Setup repair reached +0.043 ns in its own view (margin 0.25 ns not
  reached): the worst path is the matched filter's shift enable,
  ``u_mf.u_line.shift_word`` through eleven buffers to
  ``u_mf.g_segment[3].u_segment.taps[53]``, where two buffers that round 1
  inserted drive 0.43 and 0.45 pF.
- After routing (808 s on 4 threads; two antenna rounds), by the flow's
  extraction: +0.140 ns, 0 slew and 0 capacitance faults. Sign-off's
  ``--only parasitics,slack,electrical,clocks -D stage=e11`` on it: setup
  -0.10754 ns on 1 of 13,989 endpoints
  (``u_mf.g_segment[1].u_segment.taps[54]`` to ``bc_sum[49]``), hold
  +0.001476 ns; electrical and clocks fail only on their pending rows.
  The third round took 1,482 s on 4 threads beside R8's sign-off
  (``runs/excerpts/e11_signoff.txt``).

Trial E12: the ECO of commit 2ad654d, three rounds, on R8's routed block
------------------------------------------------------------------------

The Makefile's three ECO rounds, step by step, with ``eco.tcl`` of
2ad654d (fitted RC, macro-pin buffers) on R8's ``routed.odb``, each round
on sign-off's extraction of its input, 12 threads, 12:54 to 13:20 UTC:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (sign-off's extraction)
     - Repair
     - Own view after repair
     - After (flow's extraction)
     - Round time
   * - 1
     - -0.836 ns
     - 6 trunk registers, 2 macro pins buffered; 103 new or resized cells, 305 nets
     - +0.085 ns
     - +0.031 ns
     - 573 s
   * - 2
     - -0.292 ns
     - 32 new or resized cells, 104 nets
     - +0.074 ns
     - +0.189 ns
     - 313 s
   * - 3
     - -0.138 ns; 0 slew, 0 capacitance faults
     - 7 new or resized cells, 66 nets
     - +0.072 ns
     - +0.192 ns
     - 270 s

Sign-off's ``--only parasitics,slack,electrical,clocks -D stage=e12r3`` on
the result (``runs/excerpts/e12_signoff.txt``): setup -0.048145 ns on 1 of
13,989 endpoints (``u_mf.g_segment[1].u_segment.taps[54]`` to
``bc_sum[49]``); hold in shift mode at the fast corner -0.000481 ns at the
sample port (``s_axis_tdata[7]`` to ``u_ingest.pin_data[7]``); electrical
and clocks fail only on their pending rows. Each round's gap to sign-off
shrinks with the changes it makes. The ECO repairs hold in the functional
constraints only, so shift mode's port hold is outside its view.

Trial E13: the hold-only round under the shift constraints, on E12's result
-------------------------------------------------------------------------

Commit 36b9c62 adds a fifth ECO round to the block: hold only, under the
shift mode's constraints (``TDEC_ECO_HOLD_ONLY=1``,
``flow/sdc/tdec_top.shift.sdc``). E13 ran that round by the Makefile's
recipe on E12's final database (``e12r3``), on sign-off's extraction of it,
3 threads, 13:37 to 14:03 UTC (``/var/cache/tdec/e13/run.sh``):

- before: shift hold -0.026 ns in the round's own view (fast corner); setup
  in shift +2.014 ns.
- repair: 1 new cell (a hold buffer), 56,438 cells locked, 2 nets routed;
  own view after the repair: hold +0.036 ns.
- detailed route of the 2 nets: 703 s on 3 threads (the router's pass
  covers the whole block); after, by the flow's extraction, hold +0.045 ns.

Sign-off's ``--only parasitics,slack,electrical,clocks -D stage=e13`` on the
result (``runs/excerpts/e13_signoff.txt``): hold +0.036292 ns at its worst
over both modes and corners; the sample port's shift hold is met. Setup
-0.048326 ns on the same endpoint as E12 (the round does not repair
setup). Electrical and clocks fail only on the pending rows of R8's clone,
which E13 ran from; no pin or net fails.
