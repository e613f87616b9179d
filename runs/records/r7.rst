Run R7: clean build with scan enable buffered before routing
============================================================

Run R7 ran ``make signoff FLOW_CORES=12 CORES=12`` in a clean clone of
commit 1d95daf (``/work/r7``) with an empty build folder
(``/var/cache/tdec/r7``), from 2026-12-25 08:09 to 09:50 UTC. The one
change against run R6 is the block's tree stage: ``repair_design`` sees scan
enable free as well as ``test_mode`` (trial SE1). CI-like run C18 ran beside
it for its first 15 minutes. Nothing was pulled into the clone.

Tile
----

Synthesis 6,930 cells; tree stage setup +0.106 ns, hold +0.052 ns; ECO
before -0.079 ns, after +0.358 ns by the flow's extraction; no antenna
round. Sign-off: **SIGNOFF PASS tdec_lane**, 29 passed, setup +0.12455 ns,
hold +0.030724 ns. The tile's figures are R6's to the picosecond.

Block
-----

- Synthesis 44,096 cells; placement setup -5.633 ns before repair, hold
  -0.294 ns (as R6).
- Tree stage (3 min 36 s): ``repair_design`` with scan enable and
  ``test_mode`` free inserted 1,019 buffers on 12 nets, nearly all on scan
  enable's net, which had 5,648 pins (trial SE1 started from R6's tree
  database, where the fanout split had already cut that net into groups,
  and needed 129). Hold buffers 129 and 17; 94 chained rebuffer cells
  removed.
- Global route (4 min 37 s): no overflow; the repair ended at -0.091 ns in
  its own view on 9 endpoints in ``u_track``'s CORDIC (margin 0.3 ns), 254
  buffers, 121 hold buffers; antenna repair at global route from 115 to 0.
- Detailed route (21 min 16 s in all, 834 s for the first route): 24,859
  violations at the first iteration, 0 at the end; antenna rounds of 50 and
  2 nets, then 0.
- ECO, one round (18 min): before, on sign-off's extraction and the
  implementation constraints, setup -1.640 ns at ``gen_lane[5].u_lane/scan_en``
  (scan enable's tree into the tiles, bounded at one core period), hold
  +0.032 ns, 1 slew and 1 capacitance fault, 12 fanout faults (the sample
  buffer's output registers with their diodes). ``repair_design`` 20
  buffers on 38 nets; sizing to +0.135 ns, then the buffering pass to
  +0.208 ns with 68 buffers, in the repair's own view. 142 new or resized
  cells, 367 nets to route (R6: 758); detailed route 258 s from the ECO's
  start (R6: 4,817 s); antenna rounds of 3 and 1 nets, then 0, at 1,079 s.
  After, by the flow's extraction: setup -1.521 ns, 2 slew and 2
  capacitance faults.

Sign-off of the block
---------------------

``signoff run signoff/tdec_top.toml -j 9 --record``: **SIGNOFF FAIL
tdec_top**, 24 passed; failed: routing, drc, lvs; open: slack, clocks,
electrical.

- routing, drc and lvs failed only on their pending rows: "nothing fails
  under the pending row ... remove the row". No short, no DRC marker, LVS
  clean (the tile and the SRAMs as black boxes). The rows were removed in
  9ef04a3.
- slack: setup -1.8198 ns at the slow corner, 3 of 13,988 endpoints, from
  ``u_mf.g_segment[2].u_segment.taps[54]`` to ``bc_sum[66]``. The path runs
  through 36 ``sg13g2_buf_1`` in series (``rebuffer12270`` to
  ``rebuffer12305``), which the ECO's buffering pass inserted; the repair's
  own view read +0.208 ns with them. Hold +0.031902 ns.
- electrical: 2 capacitance pins at every corner, ``fanout12243/X`` 384.4 fF
  and ``fanout12242/X`` 382.5 fF against 300 fF. The ECO's
  ``repair_design`` split two sample-buffer output nets (fanout 9 with
  their diodes) by one ``sg13g2_buf_1`` each, at the driver, into loads
  spread over about 0.5 x 0.7 mm. 3 slew pins at the slow corner at the
  sample buffer's memory-test inputs, worst ``A_BIST_WEN`` 0.624 ns against
  the macro's 0.595 ns.
- clocks: 1 of 5,735 clock pins at 177.12 ps at the typical corner against
  150 ps, ``mf_rd_data[6]$_DFF_P_/CLK``. The register hangs on
  ``clknet_7_9_0_core_clk_regs``, whose other loads are four leaf buffers
  200 um away and a dummy load (0.18 pF of wire).
- ir: VSS 0.712% (8.54 mV), VDD 0.658% at 1.25 times the peak power of
  90.777 mW; the IR sum 0.741% with the tile (own check).
- gatesim 24 of 24, mutants pass (3 control survivors as before), equiv 6
  of 6, crossings 11 of 11.

Own checks: decap 4.95%, hold buffers 1.55%, spare distance 129.9 um, the
block's floorplan, four-state, scan simulation, tdo cone, memory test on 13
macros and the IR sum pass. The tile's floorplan check fails (logic density
65.9% against 65%, as before). Flat timing passes in shift at both corners
and in func at the fast corner; func slow fails on the same -1.820 ns.

Trial E7: the ECO with chain removal, on R7's routed block
----------------------------------------------------------

``eco.tcl`` with the chains of the buffering pass taken out afterwards (the
rule of ``post_cts.tcl``) and a repair margin of 30% (4 threads). The
removal of 131 cells stopped the ECO: ``GRT-0703`` (no segment connects to
the pin position), since the route stage's own chains were routed. With the
removal limited to cells of the ECO whose input net is also new, 62 of the
pass's 80 buffers went, and sizing reached +0.251 ns in the repair's own
view; after routing, +0.121 ns by the flow's extraction. Two faults showed:

- the repair at 30% changed 206 nets (38 at 10%) and the two sample-buffer
  nets read 0.52 pF after routing (0.38 pF at 10%);
- sign-off's extraction of the result (``--only parasitics``) failed: nets
  ``net12383`` and ``net12376`` had no global route and so no wires. Both
  were the first kept cell's output of a removed chain.

Trial E8: the ECO of d91d92e and 68766e0, on R7's routed block
--------------------------------------------------------------

Sizing only (no buffering pass), 10% margin, a buffer for each register on
a tree trunk. The first form, which moved each such register to a leaf of
its trunk, found no leaf with room for 3 of 5 and stopped at
``EST-0104`` (inconsistent parasitics) after the reconnection. With
``insert_buffer`` instead: 5 registers buffered (among them
``mf_rd_data[6]``), setup +0.135 ns in the repair's own view, 65 new or
resized cells, 242 nets to route, detailed route done at 573 s on 4 threads.

What changed for run R8
-----------------------

- The block's ECO sizes only (``TDEC_ECO_BUFFER_PASS=0``), and runs two
  rounds, each on sign-off's extraction of its input; a round that changes
  nothing routes nothing (d91d92e).
- A register on a trunk of the clock tree gets its own buffer (68766e0).
- A net without a global route is touched again, and an open net after the
  detailed route stops the ECO (d91d92e).
