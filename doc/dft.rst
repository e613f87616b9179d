Chugach-TDEC design for test
============================

Chugach-TDEC is tested through its IEEE 1149.1 port. Full scan runs through the
TAP, with ``tck`` as the test clock on both clock roots. A memory built-in
self-test (MBIST) runs March C- on all 5 + ``LANES`` macros at once in the
``clk`` domain, and the TAP starts it and reads its result. The RTL is
``tdec_tap`` (the port), ``tdec_dft`` (clock roots, reset synchronisers and the
crossings to ``clk``) and ``tdec_mbist`` (the controller). The comparators sit in
the macro wrappers.

TAP instructions
----------------

The instruction register is 4 bits. Capture-IR loads ``0001``. Test-Logic-Reset
is reached by ``trst_n`` low or by five ``tck`` cycles with ``tms`` high, and it
selects IDCODE. Data registers are shifted LSB first. ``tdo`` and ``tdo_en``
change on the falling edge of ``tck``, and ``tdo_en`` is 1 in Shift-IR and
Shift-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Length
     - Capture-DR
     - Update-DR
   * - IDCODE
     - 0001
     - 32
     - ``0x1DEC0001``
     - nothing
   * - SCAN
     - 0010
     - all scan chains
     - the core's capture edge
     - nothing
   * - MBIST_CTRL
     - 0011
     - 1
     - 0
     - a 1 requests a memory test
   * - MBIST_STATUS
     - 0100
     - ``LANES`` + 7 (15 at ``LANES`` = 8)
     - ``{fail, done, busy}``
     - nothing
   * - BYPASS
     - 1111 and every other code
     - 1
     - 0
     - nothing

Scan through the TAP
--------------------

Update-IR with SCAN sets ``test_mode``. It is a TAP register that changes on
the falling edge of ``tck`` in Update-IR or Test-Logic-Reset, and that
``trst_n`` and ``rst_n`` clear. After ``rst_n`` the instruction can still be
SCAN with ``test_mode`` 0, and the data register is then the 1-bit bypass
register. In test mode:

* the multiplexers at the ``clk`` and ``s_axis_aclk`` roots (``u_core_clock_mux``,
  ``u_sample_clock_mux``) select the test clock;
* ``core_rst_n`` and ``sample_rst_n`` are held at 1;
* ``tdi`` drives the first chain (``scan_chain_in``) and the last chain's output
  (``scan_chain_out``) drives ``tdo`` through the TAP's falling-edge register.

The test clock is ``tck`` through the clock gate ``u_test_clock_gate``
(``sg13g2_slgcp_1``). Its enable comes from a falling-edge register that is 1 in
Capture-DR and Shift-DR, and it is steady while ``tck`` is high. The core
therefore sees one capture edge, on the rising edge that leaves Capture-DR, and
one shift edge on each rising edge that leaves Shift-DR, including the edge into
Exit1-DR. No other TAP state passes an edge. A pause in Pause-DR or a trip
through Update-DR and Run-Test/Idle therefore leaves the chains alone.

``scan_en`` is a falling-edge register that is 1 in Shift-DR in test mode.
``rst_n`` clears it and the test clock enable together with ``test_mode``,
whether ``tck`` runs or not. It changes half a ``tck`` period (25 ns) before the core's next
rising edge. It also drives the test enable of the functional clock gates,
which keeps them all open while shifting. In revision B these are 14 gates
in each lane tile (the tile's gate, and gates for the stage registers, the
pending, shadow and in-use phasor registers and the peak registers), one for each of the matched
filter's 8 delay-line columns, and one for each of the report FIFO's 7
stored entries (Chugach-TDEC specification, Clock structure). Release 1.4
had one gate a tile and the report FIFO's gates. The test clock gate's own
test enable is tied low.

A pattern is one DR scan of the total chain length ``L``. The core captures at
Capture-DR, and the ``L`` shifts unload the response at ``tdo`` (the chain's last
flop first) while they load the next pattern from ``tdi``. A chain flush is a DR
scan of more than ``L`` bits, in which ``tdo`` repeats ``tdi`` ``L`` cycles
later.

The tester must hold ``rst_n`` high in test mode, because ``rst_n`` low ends
it. The reset synchronisers' flops are reset from the pin directly, and the
second stage is in a chain. The sample side's third stage, added by ECO 1 from
a spare flop, is in no chain. In test mode its output is masked like the
others. The TAP's registers, the ``tck``-side synchronisers and the first stage
of every synchroniser (``stage1`` in every ``u_sync_*`` instance) are not scan
flops and end no chain.

Leaving SCAN switches both roots back to their functional clocks. Because the
switch can cut a clock pulse short, ``rst_n`` must be applied before the block
is used again.

Scan chains
-----------

The flow builds the chains in two steps. ``flow/scripts/scan_replace.tcl``
(``POST_FLOORPLAN_TCL``) swaps each register for its scan twin, except the
TAP registers and the first stages of the synchronisers. ``flow/scripts/scan_stitch.tcl``
(``POST_GLOBAL_PLACE_TCL``) then connects the scan inputs in order of location,
after global placement and before repair and detailed placement, so that
repair buffers the scan wires with the rest.

Within one clock root the flops run in serpentine order over horizontal bands
of height sqrt(2 A / n), where A is the flops' bounding box and n their count.
The first band and its first flop are the ones nearest the chain's entry.
Each level's settings name the entry, the exit and the clock roots in order
(``TDEC_SCAN_START``, ``TDEC_SCAN_END``, ``TDEC_SCAN_DOMAINS``). A flop on
another root, or a scan flop in a synchroniser's first stage, stops the flow.

The tiles' scan ports keep the RTL's connections: ``tdi`` (``scan_chain_in``)
drives lane 0's ``scan_in``, and each lane's ``scan_out`` drives the next
lane's ``scan_in``. The flops of the block outside the tiles are spliced in
after the last tile. At the top, ``TDEC_SCAN_START`` and ``TDEC_SCAN_END``
both name lane 7's ``scan_out``. The chain starts on the net of that pin, and
the former load of the net,
the TAP's ``tdo`` multiplexer, moves to the buffer ``scan_chain_end``, which
the chain's last flop drives. The synthesised and the laid-out netlists
therefore agree at every tile port. The chain from ``tdi`` to ``tdo`` is
``tdi``, lanes 0 to 7, the ``clk`` root's flops, the lockup latch, the
``s_axis_aclk`` root's flops, ``scan_chain_end`` and the TAP's ``tdo``
register. Run R1 and earlier runs put the block's flops ahead of lane 0
(from ``tdi`` into lane 0's ``scan_in``). Sign-off's ``equiv`` and ``rtl``
checks then found lane 0's ``scan_in`` driven differently in the RTL and in
the layout.

.. list-table:: Chain order, trial EQ1 (placed block, commit b88f6fe)
   :header-rows: 1

   * - Position
     - Segment
     - Flops
   * - 0 + 527 h to 526 + 527 h
     - lane h, h = 0 to 7, ``scan_in`` to ``scan_out`` (lane 0's ``scan_in`` is ``tdi``)
     - 527 each
   * - 4,216 to 9,654
     - ``tdec_top``: ``clk`` root, from lane 7's ``scan_out``
     - 5,439
   * -
     - lockup latch ``scan_lockup_0``
     - 0
   * - 9,655 to 9,840
     - ``tdec_top``: ``s_axis_aclk`` root, to ``scan_chain_end``
     - 186
   * - 9,841
     - ``scan_chain_end`` into the TAP's ``tdo`` register
     -

The chain from ``tdi`` to ``tdo`` is 9,841 flops long (8 x 527 + 5,625).
In revision B (run R26's final netlists) it is 8,714 flops long (8 x 459 +
5,042) with the one lockup latch, and the scan simulation passes with both
seeds (61,122 bits unloaded alike).
In trial EQ1 the stitch measured 134,134 um of Manhattan distance between
flop centres of the top's segment after global placement. In the tile, a buffer
(``scan_out_buffer``) takes the place of the tie cell that held ``scan_out``
low.

The chain changes clock root once, from the ``clk`` root to the
``s_axis_aclk`` root. The two roots carry ``tck`` in test mode through
separate trees. The bit therefore crosses a lockup latch there,
``scan_lockup_0`` (``sg13g2_dllrq_1``), with ``D`` from the last ``clk`` flop, ``GATE_N`` on that
flop's clock and ``RESET_B`` tied high by ``scan_lockup_tie_0``. It is open
while the core root's clock is low, and a bit launched on a rising edge moves
on half a ``tck`` period later. This covers a skew of up to 25 ns between the
two trees, and adds no shift. It is the only latch the chains add, and
``signoff/tdec_top.toml`` allows it. The tiles take their clock from the
``clk`` root, and the links into, between and out of them need no latch.
Their hold is timed in ``shift`` mode.

In functional mode the path from ``tdi`` to lane 0's ``scan_in`` carries
nothing, since ``scan_en`` is 0. The functional constraints give it a bound of
30 ns (tdi's 22 ns input delay and 8 ns) in place of the crossing's 7.3 ns.
The chain's end reaches the ``tdo`` register only in test mode, which the
functional constraints hold at 0. No path runs through ``scan_chain_end``.
The latch's link from the ``clk`` root into the ``s_axis_aclk`` root is the
only path from ``clk`` to ``s_axis_aclk``, because a scan input's setup
check stays timed with ``scan_en`` at 0. Unbounded, it read -2.382 ns on the
placed block of trial EQ1 (clk's falling edge against s_axis_aclk's rising
edge 0.088 ns later, because OpenSTA finds no common period between the two
periods). The functional constraints give it the crossings' bound of one
``clk`` period without clock latency, and no hold check. On EQ1's database
it then read +5.050 ns (record of trial EQ1).

Constraints of the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional constraints hold ``scan_en`` at 0 by case analysis at both
levels (at the block on the output of the TAP's register that drives the net
``scan_en``, at the tile on its port), beside ``test_mode`` at 0. Outside the
SCAN instruction the TAP keeps both at 0. Every scan flop then takes its
functional input, and sign-off's ``crossings`` sees the synchronisers' stages
without the scan multiplexer between them. The ``shift`` constraints leave
``scan_en`` free and time shift and capture at ``tck``.

The tile's flow, its ECO and its timing views read
``flow/sdc/tdec_lane.impl.sdc``, the functional constraints with ``scan_en``
free again. The flow then repairs hold from the ``scan_en`` port to every scan
flop and clock gate, and the views carry ``scan_en``'s arcs for the block's
shift mode. Sign-off and the hand-off read ``tdec_lane.func.sdc``. The block's
placement, tree and routing read ``tdec_top.func.sdc``, and its shift paths
are repaired in test mode after the tree (below). The block's ECO reads
``flow/sdc/tdec_top.impl.sdc``, the functional constraints with ``scan_en``
free, because held at 0 its net is a constant to the repair: in run R3b one
register drove 709 fanout buffers of ``scan_en`` (57 ns of slew in shift).
Sign-off and the hand-off read ``tdec_top.func.sdc``.

.. list-table:: Paths under exceptions, trial DFT-A on run R1's databases
   :header-rows: 1

   * - Level and mode
     - Endpoints under ``set_max_delay``, R1 / DFT-A
     - Under ``set_false_path -hold``, R1 / DFT-A
   * - ``tdec_top`` func
     - 5,781 / 142
     - 5,780 / 141
   * - ``tdec_top`` shift
     - 99 / 99
     - 99 / 99
   * - ``tdec_lane`` func, and shift alike
     - 75 / 75
     - 75 / 75

Sign-off's figure ``excepted_endpoints`` counts each exception's endpoints:
11,759 in run R1 and 481 in trial DFT-A at the block, 300 and 300 at the
tile. Run R3c's sign-off counted 20 exceptions over 485 endpoints at the
block and 7 over 300 at the tile.

The test clock tree
~~~~~~~~~~~~~~~~~~~

In shift, ``tck`` clocks the TAP's registers directly and every other register
through the test clock gate, a clock multiplexer and the core's or the sample
root's tree. The block's tree is built with ``test_mode`` free
(``flow/scripts/cts_test_clock.tcl``, ``PRE_CTS_TCL``): both ``clk`` and
``tck`` then cross the multiplexers, the tree builder sees the core's
registers below ``tck`` and delays the TAP's branch to their latency, and
the balancing of the macros against the registers on ``clk`` sees its paths
as before. With ``test_mode`` at 0, as in run R1, the builder saw no path
from ``tck`` across the multiplexers and put ten delay buffers ahead of the
test clock gate instead. At 1, ``clk`` saw none and clocked the codebook
macro 0.8 ns ahead of the registers.

After the tree, ``flow/scripts/post_cts_top.tcl`` sets ``test_mode`` to 1 and
``flow/scripts/sample_tap.tcl`` puts buffers ahead of the sample multiplexer's
test input until the sample root's registers meet ``tck`` within 0.15 ns of
the core root's mean (slow corner). In functional mode that input is not
selected. Hold is then repaired in that state (where the TAP meets the core,
and the sample root meets the core root), and ``post_cts.tcl`` runs the
functional repair. ``flow/scripts/clock_reach.tcl`` gives a register clock pin
that lies more than 250 um from its leaf buffer a buffer of its own beside it.
The figures are in the record of the DFT trials.

Checking the chains
~~~~~~~~~~~~~~~~~~~

``scripts/checks/scan_chain.tcl`` walks the chain of a database back from
its end through buffers, scan inputs and the latch's ``D``. The start is a
port, or an output pin such as a tile's ``scan_out``. The check fails in
these cases:

* The walk does not reach its start, meets a flop twice, leaves a scan flop
  out, or meets the first stage of a synchroniser.
* A scan enable does not come from ``scan_en``.
* The clock root changes without a lockup latch, or the latch opens on
  another root than the flop before it.
* A link (``tdi`` to lane 0's ``scan_in``, a tile's ``scan_out`` to the next
  tile's ``scan_in``) passes anything but buffers.
* ``scan_chain_end`` does not reach the TAP's ``tdo`` register within four
  gates. That search stops at flops and latches, which it knows by name,
  since the database is read without Liberty.

The check is run with::

    make scan-check        # both levels' placed databases, and the tile with its tree

.. list-table:: make scan-check, trial EQ1
   :header-rows: 1

   * - Database
     - Result
   * - ``tdec_lane`` placed, and with its tree (run R1's)
     - 527 scan flops, no latch, no root change
   * - ``tdec_top`` placed
     - 5,625 scan flops from lane 7's ``scan_out`` to ``scan_chain_end``,
       1 lockup latch and 1 root change. ``tdi`` drives lane 0, lanes 0 to 7
       are in series, and ``scan_chain_end`` reaches the TAP's ``tdo``
       register

``tests/test_scan_chain.py`` runs the check on small chains in
``tests/cases/scan_chain/chain.v``: a good one, and one each with a broken
link, a loop, a left-out flop, a root change without a latch, a latch on the
wrong clock, a scan enable tied low and a first stage in the chain. It passes
the good one and fails each of the others with a message of its own. A chain
that starts at a cell's output pin (``chain_spliced``) passes from that pin,
and fails from another pin that does not drive it. A link from a port passes,
and fails from the wrong port. A link into a register's ``D`` passes, and
fails where the port reaches the register's scan input only. In trial EQ1
the 13 tests passed.

``make tdo-cone`` stands beside sign-off's ``equiv`` check for the one
register that the splice changes. The TAP's ``tdo`` register reads
``scan_chain_end`` in test mode where the synthesised netlist reads lane 7's
``scan_out``. ``equiv`` compares it with only the scan enables held at 0, and
its holds take input pins and ports only, so it finds ``tdo`` different.
``scripts/checks/tdo_cone.py`` takes the cone of that register's ``D`` in the
synthesised and the placed netlist, back to registers, ports and tiles, names
``scan_chain_end``'s output as lane 7's ``scan_out``, and proves the two cones
equal with Yosys (``miter``, ``sat``). It fails when lane 7's ``scan_out``
still reaches the register in the layout, when ``scan_chain_end`` does not
reach it, or when the proof fails. On trial EQ1 it passed (9 cells against 4,
5 cut points). With the multiplexer's ``sg13g2_a21oi_1`` made an
``sg13g2_o21ai_1`` in a copy of the netlist it failed. ``tests/test_tdo_cone.py``
runs it on ``tests/cases/tdo_cone/``, where a good layout passes, and a
changed gate and an end that does not reach ``tdo`` fail. In trial EQ1 the 3
tests passed.

Scan simulation
~~~~~~~~~~~~~~~

The scan simulation runs the netlists of both levels, the top with ``LANES``
copies of the tile, in Verilator, and drives only the top's ports::

    make scan-sim                                          # tile with its tree, placed top
    make scan-sim NETLIST_TOP=top.v NETLIST_LANE=lane.v    # any netlists
    make scan-sim-mutant                                   # must fail

``make scan-netlists`` writes the default netlists from the databases
(``write_verilog``). The runner, ``tests/scan/run.sh``, makes the cell models from
the kit's typical Liberty with Yosys's ``read_liberty``, and takes the clock
gate's model from ``tests/scan/sg13g2_slgcp_1.v``, since ``read_liberty`` leaves
it out. The SRAMs are the kit's models (``FUNCTIONAL``).
``tests/scan/chain_order.py`` finds the chain in the netlists, apart from the
database check, and gives the testbench a probe of each flop's ``Q``, ``D`` and
``CLK`` by chain position.

The testbench ``tests/scan/tb_scan.sv`` runs:

1. ``trst_n`` and ``rst_n`` low, then high, then five TMS-high cycles.
2. SCAN, with the functional clocks stopped, and a first flush, which loads
   every scan flop.
3. Test-Logic-Reset, ``rst_n`` again, and a memory test through MBIST_CTRL,
   which leaves every macro at 0. MBIST_STATUS must read done and no fail.
   After this step no state is left from power-up.
4. SCAN again, a second flush, and five DR scans of 9,246 bits (four random
   patterns from a fixed LFSR, and zeros). Each DR scan captures once at
   Capture-DR and unloads the capture of the pattern before.

What is compared:

* Flush: a DR scan of 9,262 zeros and then 0011 repeated (18,570 bits). ``tdo``
  must repeat ``tdi`` 9,246 shifts later, and the delay measured from
  the data must be 9,246.
* Test clock: each DR scan of n bits must pass n + 1 edges at the test clock
  gate's output, from Capture-DR to Run-Test/Idle.
* Load: in Capture-DR, before the capture edge, every flop holds the bit loaded
  for its position.
* Capture: the bit unloaded for each position must equal that flop's ``D``
  before the capture edge, or its ``Q`` where the capture edge did not reach it
  (behind a shut functional clock gate).
* Known values: because Verilator has two states, each run starts the flops,
  latches and memory bits that no reset sets from random values, with seeds 1
  and 2.
  Both runs must pass, and both must unload the same bits (both flushes'
  ``0011`` parts and the five responses, 64,846 bits).

.. list-table:: make scan-sim on run S1's netlists
   :header-rows: 1

   * - Item
     - Seed 1
     - Seed 2
   * - First and second flush
     - 9,246 shifts, 0 mismatches
     - 9,246 shifts, 0 mismatches
   * - MBIST_STATUS
     - ``0002`` (done, no fail)
     - ``0002``
   * - Loads, responses
     - 0 mismatches in five DR scans
     - 0 mismatches
   * - Flops changed by the capture
     - 3,197 to 3,386 of 9,246
     - the same
   * - Flops the capture edge did not reach
     - 384 or 448
     - the same
   * - Checks
     - 29 passed, 0 failed
     - 29 passed, 0 failed

The two runs unloaded the same 64,846 bits. Models and compilation took 117 s
on 4 threads, and each run 6 s (4.2 ms simulated). ``make scan-sim`` took
2 min 10 s in all. ``make scan-sim-mutant`` ties the scan enable of the tile's
middle scan flop low (``tests/scan/mutate.py``, ``peak_value[11]``, position
379 in each tile), which the chain walk in the netlist does not see. On run
S1's netlists both seeds then failed 14 of 29 checks (both flushes, and every
load and response, the first wrong position being 5,665, that flop in lane 0),
and the target passed by the runner's failure.

On the CI-like run C2's placed netlists (commit d09ce0a, 32 more flops a tile
for the bank's peak compare), the chain is 9,840 flops long (5,624 + 8 x 527)
and the first capture scan failed. Every flop differed from its expected load.
The bench had stored the first flush's tail in reverse chain order. For the
repeating ``0011`` tail that reversal equals a shift by two places, which
matches again when the chain length leaves 2 after division by 4 (9,246 did,
9,840 does not), so run S1 passed by chance. With the tail stored from
position 0 (next to ``tdi``) both seeds pass 29 of 29 checks on those
netlists and unload the same 69,008 bits, and ``make scan-sim-mutant`` (now on
``peak_value[4]``) still fails 14 of 29 checks for each seed.

With the tiles first from ``tdi`` and the block's flops after them (trial
EQ1, commit b88f6fe: the block placed again, run R1's tile with its tree),
``chain_order.py`` finds the top's 5,625 flops and the latch after the 8 tiles,
9,841 flops from ``tdi`` to ``tdo``. Both seeds passed 29 of 29 checks. Both
flushes of 19,761 bits showed ``tdo`` repeating ``tdi`` 9,841 shifts later with
0 mismatches, and the five DR scans 0 load and 0 response mismatches (3,504 to
3,952 flops changed by the capture, 384 or 448 not clocked). Both seeds
unloaded the same 69,013 bits. ``make scan-sim FLOW_CORES=2`` took 4 min
55 s (models and compile 273 s). ``make scan-sim-mutant`` (``peak_value[4]``,
now position 311, in lane 0) failed 14 of 29 checks for each seed. ``tdo``
repeated ``tdi`` 9,902 shifts later, with 31 mismatches in each flush.

The simulation has no delays. It shows the order, length and connections of
the chain, the test clock from the TAP and the capture. Timing is left to the
sign-off of ``shift`` mode.

The figures above are release 1.4's. On revision B's round-one RTL with the
matched filter's column gates (commit f58e880, placed netlists of trial
FP9a), the scan chain check found 8,598 flops from ``tdi`` to ``tdo`` (4,894
in the block, 463 in each tile) and one lockup latch, and the scan
simulation passed (record of trials FP9 and FP10). The tile's 12 gates of
round two came later; no scan run on netlists with them is recorded here
(design review RB-4).

Memory test
-----------

The host writes a 1 through MBIST_CTRL. In Update-DR the TAP raises a request
level, which crosses into ``clk`` through ``u_sync_request``. Its rising edge gives
the one-cycle pulse ``mbist_request``. The synchronised level returns through
``u_sync_acknowledge`` and clears the request, and the handshake is back at zero
about five ``tck`` cycles after Update-DR. A request made during the handshake,
or from the cycle in which the sequencer chooses a test until ``busy`` falls, is
ignored; one made after ``done`` starts a new test. ``rst_n`` clears the request and the
``tck``-side synchronisers with the core (``control_rst_n``, the AND of
``trst_n`` and ``rst_n``), so a request made while ``rst_n`` is low is dropped,
and the first MBIST_STATUS capture after release reads what the cleared core
holds.

The sequencer passes the request to ``tdec_mbist`` as ``start`` once no decode
runs and no window completes or waits, and the controller also waits for
``seq_idle``. A window whose last sample is taken in the cycle in which the test
would be chosen is decoded first. From the cycle after the choice, three cycles
before ``busy`` rises, the sequencer's ``mbist_hold`` makes framing drop and
count every beat. ``start`` clears ``done``.
The controller then runs these phases, one ``clk`` cycle each except the march:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - ``bist_en``
     - ``bist_men``
     - What happens
   * - clear
     - 1
     - 0
     - 0
     - ``busy`` rises, and ``bist_clear`` clears the fail flags (also in the next cycle)
   * - quiet
     - 1
     - 0
     - 0
     - every unit has dropped its ``A_MEN``
   * - enter
     - 1
     - 1
     - 0
     - the macros switch to their BIST ports
   * - march
     - 2,560
     - 1
     - 1
     - one access per cycle, as below
   * - leave
     - 1
     - 1
     - 0
     - the last read is compared
   * - settle
     - 3
     - 0
     - 0
     - the wrappers set the last compare's flags; ``done`` follows the last
       flag by 2 cycles
   * - exit
     - 1
     - 0
     - 0
     - ``busy`` falls and ``done`` rises at the end

The test holds ``busy`` for 1 + 1 + 1 + 2,560 + 1 + 3 + 1 = 2,568 cycles,
18.7 us at 137 MHz. ``done`` rises 2,570 cycles after ``mbist_request``. Units must hold
``A_MEN`` at 0 from the first cycle after ``mbist_busy`` rises until it falls.
Then ``A_MEN`` and ``A_BIST_MEN`` are both 0 for a cycle either side of each change
of ``A_BIST_EN``.

The march is March C- with a solid background, on all macros in parallel
through the common ``bist_*`` signals:

=======  ==========  =================  ======
Element  Addresses   Accesses           Cycles
=======  ==========  =================  ======
1        0 to 255    write 0            256
2        0 to 255    read 0, write 1    512
3        0 to 255    read 1, write 0    512
4        255 to 0    read 0, write 1    512
5        255 to 0    read 1, write 0    512
6        0 to 255    read 0             256
=======  ==========  =================  ======

A macro registers its read data on the read edge, so ``A_DOUT`` holds it for the
following cycle. ``bist_compare`` and ``bist_expect`` are therefore the read
enable and the background delayed by one register. A bank wrapper (256x32)
reduces ``A_DOUT`` a byte at a time into registers at the end of that cycle and
sets its sticky ``bist_fail`` one cycle later. A sample-buffer or codebook
wrapper (256x64) registers ``A_DOUT`` beside the macro, compares that register a
byte at a time into 8 registers in the next cycle, and sets ``bist_fail`` one
cycle after that. The last read's flag thus sets 2 edges after the read edge in
a bank wrapper, and 3 in a sample-buffer or codebook wrapper. The settle phase
of 3 cycles puts ``done`` 5 edges after the read edge, 2 ``clk`` cycles after the
last flag that can change. ``done`` and each fail flag cross to ``tck`` through
their own two-flop synchroniser, and the constraints bound each crossing at one
``clk`` period (7.299 ns) without clock latency. The second cycle covers the
launch clocks' latency difference (at most the mean ``clk`` latency, 2.976 ns at
the slow corner) and the synchronisers' aperture, so every flag reaches the
``tck`` side before ``done``.

The host then loads MBIST_STATUS and scans it until ``done`` is 1. Each scan
takes 20 ``tck`` cycles (1 us). The fail bits are valid once ``done`` is 1, and
they and ``done`` hold until the next start. ``trst_n`` does not stop a test.

=========================  =====================================
MBIST_STATUS bit           Meaning
=========================  =====================================
0                          ``busy``
1                          ``done``
2 + i, i = 0 to 3          sample buffer macro i failed
6                          codebook macro failed
7 + h                      lane h's bank failed
=========================  =====================================

The memory test destroys the sample buffer and the codebook. The codebook must
be loaded again, and samples are dropped until the next window starts
(Chugach-TDEC interface, Where requests meet).

Running the tests
-----------------

The unit testbenches are in ``tests/unit/dft`` and run with Icarus Verilog and
the PDK's cell and SRAM models (``FUNCTIONAL``)::

    make unit-dft                     # all nine runs (make -C tests/unit/dft), in CI
    make -C tests/unit/dft tap        # TAP, test clock, scan path, resets, handshake
    make -C tests/unit/dft mbist      # memory test on 13 macros, passing

``mbist_stuck_bank``, ``mbist_stuck_buffer`` and ``mbist_last_read`` swap in a
macro model in which one cell reads stuck (``sram_stuck_cell.sv``). The instance
is named by ``+stuck_macro=PATH``, and the word, bit and value by
``+stuck_address``, ``+stuck_bit`` and ``+stuck_value``. ``+stuck_read=N``
limits the fault to the N-th read of a test. The same model serves a netlist
simulation. Logs go to ``build/unit/dft``. ``mbist_last_read_codebook`` and
``mbist_last_read_bank`` put the last-read fault in the codebook and in lane
3's bank; ``mbist_tile`` and ``mbist_last_read_tile`` build the lanes as tile
banks (``tdec_lane_bank``) on a clock gated by ``mbist_busy``. Every memory-test
run requires each fail flag up 2 ``clk`` cycles before ``done``. ``make
mbist-lead`` (in CI) checks the same in the block's RTL through its ports, on
sample buffer macro 2, the codebook and lane 3's bank in its tile. ``make
mbist-race`` (in CI) moves a second request across a running test, and a
request across a window's last sample, across a ``FLUSH`` header and across
the end of a decode that holds it, at ``clk`` 10.054 ns and 7.299 ns
(``tests/unit/top``, ``tb_mbist_race.sv``). In every case it also requires
that neither the matched filter nor the canceller requests the sample buffer
while ``mbist_busy`` is 1.

The chain check and the scan simulation of the netlists (``make scan-check``,
``make scan-sim``) are under Scan chains above. Their logs go to
``build/scan``.

The results below are those of ``make unit-dft`` at commit 245552e (9 runs,
0 failed).

.. list-table:: Unit benches of the TAP and the memory test
   :header-rows: 1

   * - Run
     - What it shows
     - Result
   * - ``tap``
     - IDCODE after ``trst_n`` and after five TMS-high cycles from each of the 16
       states; capture pattern 0001; BYPASS and every other code as one bit;
       MBIST_STATUS order and length; one ``mbist_request`` pulse per request;
       the test clock, ``scan_en``, ``tdo_en`` and ``test_mode`` against a
       reference TAP over a random TMS walk; a capture and shift through a
       chain on both roots; resets held in test mode
     - 80 checks, 0 failed
   * - ``mbist``
     - every access in March C- order; compares one cycle after each read;
       enables low around each ``bist_en`` change; a request waiting for the
       sequencer; ``trst_n`` and a second request in mid-test; the fail
       vector final as ``done`` rises; each set flag up 2 ``clk`` cycles
       before ``done``
     - 21 checks, 0 failed; 2,568 busy cycles
   * - ``mbist_stuck_bank``
     - lane 3's bank, word 90 bit 7 stuck at 1 in the first test only
     - fail vector ``0x0100`` (lane 3), then ``0x0000`` in a second test
   * - ``mbist_stuck_buffer``
     - sample buffer macro 2, word 90 bit 41 stuck at 0
     - fail vector ``0x0004`` (buffer macro 2) in both tests
   * - ``mbist_last_read``
     - sample buffer macro 2, word 255 bit 41 stuck at 1 in the last read only
       (read 1,280)
     - fail vector ``0x0004`` in both tests, the flag up 2 ``clk`` cycles
       before ``done``
   * - ``mbist_last_read_codebook``
     - the codebook, word 255 bit 50, last read only
     - ``0x0010``, 2 cycles before ``done``
   * - ``mbist_last_read_bank``
     - lane 3's bank wrapper, word 255 bit 7, last read only
     - ``0x0100``, 3 cycles before ``done``
   * - ``mbist_tile``
     - the lanes as tile banks (``tdec_lane_bank``) on a clock gated by
       ``mbist_busy``, passing
     - fail vector 0; 2,570 cycles from ``mbist_request`` to ``done``
   * - ``mbist_last_read_tile``
     - as ``mbist_tile``, lane 3's bank, word 255 bit 7, last read only
     - ``0x0100``, 3 cycles before ``done``

The lead check fails on an RTL without the settle phase, where the
last-read runs' leads are 0 cycles (buffer and codebook) and 1 (bank and
tile bank).

Memory test of the netlists
---------------------------

``make mbist-sim`` runs the memory test on the netlists of both levels through
the top's ports. The defaults are the placed netlists, which ``make netlists``
writes from each ``placed.odb`` (``flow/scripts/write_netlist.tcl``).
``NETLIST_TOP`` and ``NETLIST_LANE`` name others, such as the routed ones. The
bench ``tests/mbist/tb_mbist.sv`` holds the top netlist with eight instances of
the lane netlist and drives only ``rst_n``, ``trst_n``, the TAP pins, the sample
stream and ``m_axis_tready``. ``tests/mbist/run.sh`` builds and runs it in
Verilator (``SIM=icarus`` for Icarus), and ends with ``mbist: N passed, N
failed``. Logs go to ``build/mbist``.

The standard cells are modelled from the kit's typical Liberty by
``tests/mbist/cells_from_liberty.py``, at each run. Its flops, latches and clock
gates update in the NBA region. The kit's UDP models change Q at once, so that
in Icarus a flop behind a clock buffer or gate samples the new value of a flop
clocked earlier in the same time step. The macros are the kit's Verilog models
with ``FUNCTIONAL``, or the stuck-cell model of ``tests/unit/dft``. Verilator
starts every register without reset at a random value (``--x-initial unique``,
seed ``SEED``, default 1).

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``pass``
     - IDCODE after ``trst_n``; MBIST_STATUS 0 before the test; MBIST_CTRL = 1,
       then MBIST_STATUS scanned until ``done``: ``busy`` seen, then ``done`` with
       ``busy`` low and a known fail vector of 0 on all 13 macros, held in a
       further scan
   * - ``stuck_bank``
     - as ``pass``, with lane 3's bank reading word 90 bit 7 as 1: fail vector
       ``0x0100`` (status bit 10), named by the bench
   * - ``stuck_cbook``
     - as ``pass``, with the codebook macro reading word 200 bit 50 as 0: fail
       vector ``0x0010`` (status bit 6)
   * - ``stuck_missed``
     - ``stuck_bank`` with a fail vector of 0 expected: the bench must fail
   * - ``stream``
     - samples stream from reset, one a sample clock, windows of 2,048; the
       request's DR scan starts at sample 708 of window 0, and the test must
       pass as ``pass``.
       Window 1 then decodes. ``SAMPLES_DROPPED`` must be the same in window 1's
       window-end word and in a ``READ`` of 0x006, and lie in the bounds below.
       Only these two report words leave, with known data
   * - ``stream_rtl``
     - ``stream`` on the RTL in the same simulator: its ``SAMPLES_DROPPED`` must
       equal the netlists'

While the test runs, every beat is dropped and counted, and after it samples
are dropped up to window 0's last sample (Chugach-TDEC interface, Where
requests meet). The count therefore runs from the first beat that meets the
sequencer's ``mbist_hold`` in the core (the cycle after it chooses the test)
to sample 2,047. That beat comes after the sample count at the start
of the request's DR scan, less 3 beats that may already be in the ingest
register and the FIFO, and no later than the sample count at the end of the
first status scan that shows ``busy``.

Run MB1, ``make mbist-sim FLOW_CORES=3`` on the placed netlists of commit
bb976f3 (synthesis and placement in the same run, 12 min 51 s in all):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - build, kit macros
     - Verilator, 3 threads
     - 106 s
   * - ``pass``
     - 8 checks, 0 failed, status ``0x0002``, ``done`` seen in the 20th status
       scan, 20.8 us after the request
     - 1 s
   * - ``stream``
     - 14 checks, 0 failed, ``SAMPLES_DROPPED`` 1,336 in the window-end word and
       the read-back, within the bounds 1,309 to 1,343
     - 16 s
   * - build, stuck-cell macros
     - Verilator, 3 threads
     - 108 s
   * - ``stuck_bank``
     - fail vector ``0x0100``: status bit 10, lane 3's bank
     - 2 s
   * - ``stuck_cbook``
     - fail vector ``0x0010``: status bit 6, the codebook macro
     - 2 s
   * - ``stuck_missed``
     - the bench fails on fail vector ``0x0100``, as it must
     - 2 s
   * - ``stream_rtl``
     - ``SAMPLES_DROPPED`` 1,336, equal to the netlists'
     - 11 s build, under 1 s run

The summary line was ``mbist: 6 passed, 0 failed``. On the placed netlists of
commit e36eb21, the runs other than ``stuck_missed`` gave the same figures, and
``stream`` gave the same count with seeds 2, 3 and 4.

On revision B's round-one RTL (commit f58e880, placed netlists of trial
FP9a) the memory test passed 6 of 6 runs (record of trials FP9 and FP10).

In Icarus (``SIM=icarus``), on the synthesised netlists of commit e36eb21,
``pass`` and two stuck runs (lane 3's bank, ``0x0100``; sample buffer macro 2,
word 90 bit 41 stuck at 0, ``0x0004``) passed in 41 s each. The ``stream`` run took
11 min 36 s, and window 1's decode did not finish: no window-end word came
within 30,000 cycles. The Icarus run of the same bench on the RTL passed with
the same count. Registers without reset start unknown in Icarus and random in
Verilator. The cause in the netlist is not analysed.

Four-state simulation after reset
---------------------------------

``make fourstate`` (``tests/fourstate/run.sh``) simulates the RTL of
``tdec_top`` with its lanes in Icarus, with the kit's cell and macro models
(``FUNCTIONAL``). Both resets are low from time 0. From the fourth ``clk`` edge
of the reset to the end of the run, the bench ``tests/fourstate/tb_fourstate.sv``
samples on each falling ``clk`` edge, and an X or Z on any of these fails it:

* the top's control outputs ``m_axis_tvalid``, ``m_axis_tlast``, ``tdo`` and
  ``tdo_en``, and ``m_axis_tdata`` while ``m_axis_tvalid`` is 1 (the block has no
  ``s_axis_tready``, and every beat is taken);
* the core and sample clocks and resets, ``test_mode`` and ``scan_en``;
* the valid, ready, start, done and take signals between ingest, frame,
  configuration, sample buffer, codebook, matched filter, peak, track, score,
  cancel, sequencer, report and memory test, the lanes' enables and the
  tracking chain's valids;
* in each lane, the gated clock, ``broadcast_valid_q``, ``stage_q``,
  ``chain_out_valid`` and ``bist_fail``.

The list holds one gated clock a lane, the tile's own. Revision B's other 12
gates of each tile and the matched filter's 8 column gates are not on it. The
run makes no phasor write and no decode, so those gates pass no edge after
the reset, and the run does not show an unknown enable at their first opening
(design review RB-4).

After the reset the bench reads IDCODE, reads ``ID``, writes and reads
``THRESH_LO`` (the read-back with the sink stalled for 200 cycles), and sends
40 samples that a ``FLUSH`` discards. It expects the three report words. A
second run takes a copy of ``tdec_lane.sv`` whose reset leaves
``broadcast_valid_q`` unknown, and must fail.

Run X1 ran ``make fourstate`` at commit bb976f3 in 4 s. The RTL run passed with
4,269 samples, no unknown and the three report words. The copy without the
reset failed with 34,152 unknowns, ``broadcast_valid_q`` in all 8 lanes at every
sample, through the reset and after it.

Icarus resolves an ``if`` on an unknown condition to its ``else`` branch, so an
unknown register can hide behind such a condition in the RTL. In a trial,
``tdec_report`` without the reset of ``stored_count`` lost its report words but
left ``m_axis_tvalid`` at 0.

Icarus 13 does not compile some constructs, which are written in an
equivalent form in the RTL:

.. list-table::
   :header-rows: 1

   * - Construct
     - Where
     - Form in the RTL
   * - a field of an element of an array of structures
     - ``pair_candidate[q]`` and ``b_candidate[q]`` in ``tdec_score``
       (release 1.4 also ``tag_q[3].bin`` in ``tdec_lane``, whose tags are
       single registers in revision B)
     - the elements are built whole, and the keys kept apart
   * - an unpacked array as a port
     - ``rows`` of ``tdec_lane_booth``
     - one packed vector, row ``k`` at ``rows[19*k +: 19]``
   * - a genvar in an expression on a port
     - ``negate`` in ``tdec_lane_rotate``
     - a local parameter
   * - an assignment of a whole unpacked array
     - ``in_use_q`` in ``tdec_lane``, ``real_sum_q`` in ``tdec_mf``
     - a loop over the elements

``tests/fourstate/equiv_rewrite.sh`` proves with Yosys (``equiv_simple``,
``equiv_induct``) that ``tdec_lane``, ``tdec_mf`` and ``tdec_score`` keep the
function they had at commit e36eb21, with the clock gate and the macros as
stubs alike on both sides. With ``--bad`` the scorer's reference breaks ties
the other way, and the proof must fail. At commit db4af46 the proof passed
with 5,737, 2,698 and 1,153 equivalence points (2 min 4 s), and ``--bad``
failed on the scorer (55 s). Revision B's tile and scorer have other cycle
timing than at commit e36eb21, and the proof was not run on revision B's
RTL.
