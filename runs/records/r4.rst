Run R4: both levels from a clean clone
======================================

Run R4 rebuilt both levels from an empty build folder with ``make signoff
FLOW_CORES=8`` in a clean clone of commit 1eb6518 (``/var/cache/tdec/r4src``,
build folder ``/var/cache/tdec/r4``). After the block's detailed route the
make was stopped as its ECO began, the clone was brought to commit b6562e8,
and ``make signoff FLOW_CORES=8`` ran again with the block's placed and
routed databases kept (``-o``): the tile's ECO and views, the block's ECO
(scan enable free, kept cells' supplies, overlapping TopVia1 arrays, commits
70220f7 and 1d7b594), fill, GDS and sign-off. Between 1eb6518 and b6562e8
the scripts of the stages before the ECO changed only in ``sample_tap.tcl``
and ``clock_reach.tcl`` (supplies connected before a cell is kept), which the
ECO's step stands in for. Up to 26 threads shared the machine's 15 cores
while R3c, its sign-off and CI-like run C12 ran beside it.

Block, as the flow saw it
-------------------------

- Placed, before repair: setup -5.412 ns, TNS -2,894 ns (R3b: -5.372 ns).
  The tree stage took 7 min 2 s.
- Global route (8 min 46 s): no overflow in any global route; repair at
  global route 286 buffers on 200 nets for slew and capacitance, setup to
  +0.041 ns in the repair's own view (17 endpoints under the 0.3 ns margin),
  94 hold buffers; the flow's report after the stage: setup -0.06 ns, TNS
  -0.06 ns (R3b: +0.02 ns). R4's placement is not R3b's: the two ran on 8 and
  6 threads.
- Detailed route: 0 violations with no cap, 72 min 41 s under the load
  above.
- ECO: before, on sign-off's extraction and the implementation constraints,
  setup -43.2 ns on the scan enable's paths; ``repair_design`` 183 buffers on
  66 nets, 1 wire buffer, 272 new or resized cells, 633 nets routed again,
  the incremental detailed route to 0 in 2,525 s.
- Antenna repair after the ECO's route: five passes, one net left
  (``net12314``); 23 kept cells' supplies connected, 4 overlapping TopVia1
  arrays removed; 4,719 s for the ECO in all. After, by the flow's
  extraction: setup -0.155 ns, TNS -0.26 ns, hold +0.038 ns, 22 slew and 4
  capacitance faults.

Sign-off
--------

Tile: SIGNOFF PASS, 28 checks, as R3b (the tile's ECO gave the same log).

Block: to save time, a second ``signoff run signoff/tdec_top.toml -j 7``
was started by hand on the same databases with its own output folder
(``/var/cache/tdec/r4_so_top``) as soon as the block's GDS was written,
beside ``make signoff``'s own run of the tile and then of the block. This
was a mistake: the two block runs together ran out of memory, and the
kernel killed ``make signoff``'s block run during ``lvs`` ("Killed"), so its
report is missing and the IR sum check could not read it; and the hand-started
run's ``lvs`` read the tile's report while the tile's sign-off was rewriting
it ("nothing shows that this macro is clean"). Neither ``lvs`` result stands.
The hand-started run's other items, seen at landing (``drc`` had not finished):

- passing but for their pending rows: ``routing`` (no short), ``clocks``
  (no clock slew fault), ``crossings``;
- ``slack``: setup -0.682 ns at the slow corner, 15 of 13,973 endpoints, the
  peak unit's ``index[0]`` into ``candidate_value[13]`` (R3c: -0.394 ns, 5);
  hold passes;
- ``antenna``: 1 net, ``net12314`` on Metal3 at
  ``u_score.d_high_first[8]`` SCE, ratio 225.14 against 200;
- ``electrical``: 28 slew pins (worst 4.9 ns at the same tile diodes as
  R3c), 4 capacitance pins (worst ``fanout12274`` 476.1 fF, a scan enable
  buffer), the tck root buffer at fanout 16;
- ``ir``: VSS 2.82% (33.9 mV) at (91.92, 869.4) um, the west strip again;
- ``gatesim``: the clean run's SCAN steps, as R3b and R3c;
- ``equiv``, ``grid``, ``power``, ``macros``, ``sdc``, ``constrained``,
  ``exceptions``, ``corners``, ``parasitics``, ``structure``, ``placement``,
  ``coverage``, ``bench``, ``size``, ``design``, ``rtl`` and ``mutants`` pass.

The project's checks (``make signoff``): decap 4.95%, hold buffers 1.58%,
farthest cell 128.7 um from a spare group, the block's floorplan check and
four-state, the scan simulation, the tdo cone and the memory test on the
final netlists pass; the tile's floorplan check fails as in R3c (65.9%); flat
timing passes but func slow (setup -0.682 ns, and three tile pins that pass
by the view: lane 0's ``rst_n`` -0.062 ns flat, lane 2's ``bist_wen``
-0.006 ns). The hand-started block sign-off was stopped at landing in its
``drc``; R3c stays the run of record.

So a clean build from committed files reaches a routed, filled block with no
overflow, no detailed-routing violation and no short, but the placement is
not the same as R3b's (different thread counts), and its setup after the
ECO is 0.29 ns worse than R3c's.
