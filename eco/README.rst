ECO 1: resets
=============

ECO 1 corrects the three faults that the reset bench lists as misses on the
frozen RTL of release 1.3 (``rst-3``, ``rst-2``, ``edge3-1``). The RTL, the
benches and the flow stay frozen, so that ``make`` rebuilds release 1.3's
databases. The RTL change and the bench changes are patches in this folder,
and ``eco/apply.sh`` applies them to a copy under the build folder. The
metal-only ECO and its sign-off configuration are in Layout change and
Sign-off of the ECO; its netlist tests come later. This note gives the
design of the change and the tests run on the patched RTL. The change was
revised after a fresh review (ECO 1 review (resets), findings RV1-1 to
RV1-10), whose findings and their state are in the design review (ECO 1
review: the reset change).

Note that the flow's own timing-repair steps also write ``eco1.odb`` to
``eco5.odb`` in each level's build folder. They have nothing to do with this
ECO, whose files are under ``build/eco1/``.

Faults and decisions
--------------------

The statement of work (Deliverables and completion) requires that no port
accepts a transfer while the logic behind it is in reset, and that a reset of
its minimum length clears both domains from a random start state. A change of
the document is only allowed where both still hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault on the frozen RTL
     - Wrong
     - Reason
   * - ``rst-3``
     - The TAP powers up with SCAN as its instruction. Test mode holds both
       synchronised resets inactive, so ``rst_n`` alone does not reset the
       core. ``m_axis_tvalid`` stays 1 for up to 275 ns of the 236 ns
       minimum reset, until five ``tms``-high cycles reach Test-Logic-Reset.
     - design
     - The interface specification (Resets) says that ``rst_n`` clears both
       domains and holds ``m_axis_tvalid`` at 0 from the first ``clk`` edge.
       A document that let the TAP's state override ``rst_n`` would leave both
       domains uncleared by a minimum-length reset from a random start. With
       ``tck`` stopped, as in mission mode, the core would never leave test
       mode, and its clock roots would carry the stopped test clock.
   * - ``rst-2``
     - The TAP's memory-test request flop powers up at 1. Neither ``rst_n``
       nor Test-Logic-Reset clears it, so a memory test starts after ``rst_n``
       alone. It drops the configuration that follows and the samples up to
       the next window end.
     - design
     - The request crosses into the ``clk`` domain, and the core cannot tell a
       request held from power-up from a real one. A document that allowed a
       test to start after a minimum-length reset from a random start would
       leave the ``clk`` domain's state set by a register that the reset does
       not clear. The row "``rst_n`` during a memory test", which let a request
       in its handshake start a test after the reset, changes with it.
   * - ``edge3-1``
     - The two-flop synchroniser releases ``sample_rst_n`` after the 2nd
       ``s_axis_aclk`` edge, and the pin registers take the beat on the 3rd
       edge, 2 to 3 cycles after release.
     - design
     - The interface specification says that beats are ignored until 3
       ``s_axis_aclk`` cycles after release. The front end is built to that
       figure, and releases 1.0 to 1.2 handed it to integration. A
       document change to "2 cycles" would meet the statement of work, since
       the pin registers are out of reset when they take the beat, but it
       would change a handed-off interface to save one flop. The reference
       model already ignores 4 sample clocks after a reset.

The specification now also states the first beat taken: the one on the 4th
edge after release, or on the 5th when release falls within the recovery time
of the first edge, since the first stage can then resolve a cycle late.

The review of the first patch found three more faults of the same kind.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fault of the first patch
     - Wrong
     - Decision
   * - RV1-1
     - ``rst_n`` ended test mode but left ``scan_en`` and the test clock
       enable on ``trst_n``. With ``tck`` stopped in Shift-DR under SCAN,
       ``scan_en`` stayed 1 after ``rst_n``, and it was unknown at power-up
       without ``trst_n``.
     - design
     - Both registers take ``test_mode``'s clear (``control_rst_n``). Their
       next state is 0 whenever ``rst_n`` can rise, since it is ANDed with
       ``test_mode``, which is 0 then. Gating their outputs with
       ``test_mode`` would do the same with two AND gates. ``tdo`` and
       ``tdo_en`` stay on ``trst_n``: they are the TAP's pins, IEEE 1149.1
       keeps the TAP off system reset, and a read of IDCODE or MBIST_STATUS
       while ``rst_n`` is low still works.
   * - RV1-2
     - A request whose Update-DR falls while ``rst_n`` is low is dropped with
       no sign.
     - document
     - The request is dropped, and a new request after release is needed.
       Taking it would let the TAP hand a transfer to a core in reset, which
       the statement of work (Deliverables and completion) rules out.
       MBIST_STATUS shows the outcome (``busy`` and ``done`` 0). The
       interface specification (Where requests meet) now says so.
   * - RV1-3
     - With ``tck`` stopped during ``rst_n``, the first MBIST_STATUS capture
       after release showed ``done`` and fail flags that ``rst_n`` had
       cleared in the core. Also on the frozen RTL.
     - design
     - The ``tck``-side synchronisers (acknowledge, ``busy``, ``done``, 13
       fail flags) take ``control_rst_n``. Their inputs come from registers
       that ``rst_n`` clears, so their next state at release is 0 and the
       release is no race. It costs no gate, only their reset pins.

Change
------

``eco1_reset.patch`` changes three files of ``rtl/``.

* ``tdec_dft.sv``: ``control_rst_n = trst_n && rst_n`` goes to the TAP and
  resets the four ``tck``-side synchronisers (acknowledge, ``busy``,
  ``done``, fail), and ``STAGES = 3`` for the sample side's reset
  synchroniser.
* ``tdec_tap.sv``: ``test_mode``, the memory-test request flop, ``scan_en``
  and ``test_clock_enable`` are reset by the new input ``control_rst_n``.
  The instruction, the TAP's state, ``tdo`` and ``tdo_en`` stay on
  ``trst_n`` alone. ``test_mode`` moves to its own ``always_ff`` with the
  same next state, and ``scan_en`` and ``test_clock_enable`` move out of the
  pin registers' ``always_ff`` into their own.
* ``tdec_reset_sync.sv``: a ``STAGES`` parameter (2 by default). With 3 the
  register ``g_third_stage.stage3`` follows ``stage2``, with the same clock
  and asynchronous reset, and drives the output.

``rst_n`` low now ends test mode within a few gate delays, in any TAP state and
whether ``tck`` runs or not. The clock roots switch back to ``clk`` and
``s_axis_aclk`` while both synchronised resets are asserted, so the whole
minimum reset runs on the functional clocks and releases as in functional
mode. A cut clock pulse at the switch falls inside the reset. The
instruction stays what it was. With SCAN kept and test mode 0, the data
register is the 1-bit bypass register until the next Update-IR or
Test-Logic-Reset.

``scan_en`` and the test clock enable are 0 from ``rst_n``'s assertion, so the
functional clock gates work from their own enables and the scan flops take
their functional input, even with ``tck`` stopped in Shift-DR. MBIST_STATUS
reads 0 from the assertion and follows the core after release.

When ``rst_n`` rises, all these registers have 0 as their next state, except
in the ``tck`` cycle of an Update-IR that loads SCAN or of an Update-DR that
requests a memory test. The specification already holds ``rst_n`` high while
SCAN is loaded (Chugach-TDEC design for test). A request in that one cycle may
be taken or dropped, and the interface specification now says so.

Alternative tried: the core's resets follow the ``rst_n`` pin in test mode
(``stage2 | (test_mode & rst_n)``), with the same request clear and third
stage. It passes ``rst`` and ``edge3`` in seeds 1 to 16 (trial E1V1). It was
not taken, because test mode then still depends on ``tck``. In seed 15 test
mode ended 19 ns after ``rst_n`` rose, the core's resets released without a
synchroniser and asserted again, and the sample port came up 137 ns after
release. With ``tck`` stopped the block would stay on the test clock.

Cells
~~~~~

Synthesis of the revised RTL (trial E2Y1, 44,121 cells against release 1.3's
44,096) maps ``control_rst_n`` to one ``sg13g2_nand2_1`` and one
``sg13g2_inv_1``, as for the first patch (E1Y1), and the third stage to one
``sg13g2_dfrbpq_1``. The revision adds no cell. The ECO therefore adds 2 gates
and 1 flop, and every one of them is in a spare-cell group
(``flow/scripts/spares.tcl``: two NAND2, two NOR2, an inverter, a 2:1 mux and
a reset flop a group). ABC maps the rest of the block a little differently
from run to run, which accounts for the other cells.

``control_rst_n`` resets 36 registers in E2Y1: ``test_mode``,
``u_dft.request_tck``, ``scan_en``, ``u_dft.test_clock_enable`` and 32
synchroniser flops (two each of acknowledge, ``busy``, ``done`` and the 13
fail flags). In run R11's final database they lie within 125 by 117 um
(x 16.6 to 141.8, y 1,064.1 to 1,181.2 um, half perimeter 242.5 um) and
their ``RESET_B`` pins hang on nine ``sg13g2_buf_1`` nets of ``trst_n``'s
tree (``net9900`` to ``net9915``, 7 or 8 loads each), mixed with registers
that stay on ``trst_n`` (trial E2P1). The spare group's inverter is
``sg13g2_inv_2`` (``spare_g06_inv`` at 89.3, 1,173.7 um). The kit's
fanout limit of 8 splits that net in the layout: six inverting spares of
at most 6 loads each (Layout change).

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Inputs rewired in release 1.3's netlist (names of run R11's final netlist)
   * - ``control_rst_n``
     - ``nand_a`` (NAND2) and ``inv`` of ``spare_g06`` (116.9, 1169.9 um),
       88 um from the request flop and 92 um from ``test_mode``'s
     - NAND inputs to ``net9904`` (``trst_n``) and ``net5475`` (``rst_n``);
       ``RESET_B`` of the 36 registers above (``test_mode$_DFFE_NN0P_`` on
       ``net9901``, ``u_dft.request_tck$_DFFE_PN0P_`` on ``net9904``,
       ``scan_en$_DFF_NN0_`` on ``net9910``,
       ``u_dft.test_clock_enable$_DFF_NN0_`` on ``net9901``, the
       synchronisers on ``net9900`` to ``net9915``) to the inverter's output
   * - ``stage3``
     - ``flop`` of ``spare_g05`` (103.4, 996.0 um), 93 um from ``stage2`` and
       81 um from ``_54466_``
     - D to ``u_dft.u_sync_sample_reset.stage2``, CLK to ``clkreach_3_net9930``,
       RESET_B to ``net5475``; ``_54466_``'s ``A_N`` (``sample_rst_n``'s gate)
       from ``stage2`` to the flop's Q

``spare_g05`` alone could take all three cells. Its NAND would be 126 um from
``test_mode``'s flop. The positions come from a query of run R11's final
database (trial E1P1).

The spare flop is not a scan flop. In test mode ``sample_rst_n`` is held at 1
whatever ``stage3`` holds, so the chains and their length are unchanged, and
the faults of ``stage3`` and of the new ``RESET_B`` connections are not
covered by scan patterns. The reset bench covers their function.

Patches and how to apply them
-----------------------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco1_reset.patch``
     - ``rtl/tdec_tap.sv``, ``rtl/tdec_dft.sv``, ``rtl/tdec_reset_sync.sv``
   * - ``eco1_reset_bench.patch``
     - ``tests/unit/reset``: no listed miss (``MISSES`` empty); a check that
       no memory test starts after ``rst_n`` from a request made before it;
       mutants for each part of the change; the unit-bench README
   * - ``eco1_dft_bench.patch``
     - ``tests/unit/dft/tb_dft_tap.sv``: ``rst_n`` low in SCAN ends test mode
       and asserts both resets, the instruction stays SCAN, and the reference
       TAP's test mode follows that; the SCAN steps then run with ``rst_n``
       high

``eco/apply.sh OUT`` copies ``rtl``, ``designs``, ``tests``, ``tb``,
``model`` and the Makefile to ``OUT`` (default ``build/eco1/src``, emptied
first), applies the three patches with no fuzz and fails on any rejected
hunk. It also writes ``build/eco1/tdec_top.json``, the design description with
the copy's files named from the checkout's root, for the ECO's sign-off
configuration. ``eco/eco1.mk`` runs it, the two benches and the review's
cases (``make -f eco/eco1.mk eco1-unit-reset eco1-unit-dft eco1-review``).
Each target applies the patches again, so they run one after the other. The
specification
changes (interface, Resets and Where requests meet; specification, Clocks and
resets; design for test, Scan through the TAP) are in the same commit as these
patches.

Tests on the patched RTL
------------------------

The revised patch was tested on commit cf5764b, with the patches of this
folder applied by ``eco/apply.sh``. Folders are named from the build folder,
the ECO's copy is ``eco1/src``, and the runs used at most three threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - E2R1
     - the review's benches, ``tests/cases/eco1_review/run.sh`` on the copy
       and on the frozen RTL (``eco1_review_e2r1``)
     - PASS (18 s as ``make -f eco/eco1.mk eco1-review``, trial
       E2R3). The copy passes all 7 cases: ``scan_stop`` and ``idle``
       give the interface's 5 report words with 0 unknown, ``notrst`` 3 words
       and 0 unknown outside ``tdo`` and ``tdo_en``, ``scan_en`` and
       ``test_mode`` 0 after ``rst_n``, the first status read ``done`` 0 and
       fail ``0000``. The frozen RTL fails ``powerup``, ``held``, ``status``,
       ``scan_stop`` (``scan_en`` and ``test_mode`` 1 after ``rst_n``, 0
       words) and ``notrst`` (290,935 unknowns)
   * - E2R2
     - the same benches on ECO 1's first patch (commit 6be8af4,
       ``eco1_old/src``, ``eco1_review_old``)
     - fails, as it must: ``scan_stop`` (``scan_en`` 1 after ``rst_n``, the
       second read-back ``3000000000000000``), ``notrst`` (``scan_en``
       unknown), ``powerup`` and ``status``
   * - E2U1
     - reset bench ``make -C tests/unit/reset ci`` on the copy
       (``eco1/unit/reset``)
     - 11 of 11 runs pass, no listed miss, 39 s with the model compiled from
       empty
   * - E2U2
     - ``rst``, ``edge3``, ``both`` and ``trst`` with seeds 1 to 16, the three
       memory-test runs with seeds 1 to 4 (``eco1/unit/reset``)
     - 76 of 76 pass in 28 s
   * - E2U3
     - the DFT unit benches on the copy (``eco1/unit/dft``)
     - ``tb_dft_tap`` 80 checks, 0 failed; ``tb_dft_mbist`` 4 runs of 19
       checks, 0 failed
   * - E2U4
     - four-state check, ``tests/fourstate/run.sh`` on the copy
       (``eco1/fourstate``)
     - passes, and its failing copy fails as expected (2 of 2, 7 s)
   * - E2U5
     - ``tests/unit/reset/mutants.sh`` on the copy
       (``eco1/unit/reset/mutants``)
     - 19 of 19 end as expected, 11 min 43 s. The existing mutants still
       apply to the revised TAP, whose ``tdo_en`` line is kept as it was
   * - E2S1
     - ``signoff run signoff/tdec_top.toml --only design,bench
       --out so_top -j 3`` in a worktree with the patches committed on a
       scratch branch (``scratch2``, commit 896c63d, which stays out of the
       main line)
     - design 14 of 14, bench 17 of 17, SIGNOFF PARTIAL (only those groups
       run), 15 s
   * - E2Y1
     - ``make synth-top`` in that worktree (``scratch_build/tdec_top``)
     - 44,121 cells, ``control_rst_n`` a NAND2 and an inverter into 36
       ``RESET_B`` pins, 1 min 5 s
   * - E2P1
     - positions of the 36 registers and their ``trst_n`` nets in run R11's
       ``final.odb`` (``spares/find2.log``, ``spares/find3.tcl``)
     - the figures in Cells above

The reset bench's ``tck`` always runs, so it does not reach RV1-1's state
(``tck`` stopped in Shift-DR), and no reset-bench mutant was added for the
revision. The review's benches cover it, and they fail on the first patch
(E2R2), which is the revision's own mutant.

The first patch's results follow. They were run on commit 5a378b7.

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - E1U1
     - reset bench, ``make -f eco/eco1.mk eco1-unit-reset``, which runs
       ``make -C tests/unit/reset ci`` on the patched copy (``eco1/unit/reset``)
     - 11 of 11 runs pass, no listed miss, 41 s from an empty build folder
   * - E1U2
     - ``rst``, ``edge3``, ``both`` and ``trst`` with seeds 1 to 16, the three
       memory-test runs with seeds 1 to 4 (``eco1/unit/reset_seeds``)
     - 76 of 76 pass in 19 s. The frozen RTL fails 22 of the same 76
       (``unit/reset_frozen/seeds``): ``edge3`` in all 16 seeds, ``rst`` in
       seeds 2, 3, 4, 5, 9 and 15
   * - E1U3
     - ``tests/unit/reset/mutants.sh`` on the patched copy
       (``eco1/unit/reset/mutants``)
     - 19 of 19 end as expected, 4 of them new for the ECO, 14 min 30 s on
       one thread
   * - E1U4
     - unit benches ``dft``, ``top``, ``lane``, ``track``, ``stream`` on the
       patched copy (``eco1/unit``)
     - ``dft`` passes (``tb_dft_tap`` 80 checks, the memory test 4 runs),
       and so do ``top``, ``lane`` and ``track``. In ``stream``, 5 of 6
       benches pass. ``tb_sbuf`` does not compile, with the same error on the
       frozen checkout (``dut.held_valid`` not found)
   * - E1U5
     - the patched ``tb_dft_tap`` on the frozen RTL (``eco1/unit/dft_on_frozen``)
     - fails 4 of 80 checks, first "rst_n low in test mode ends test mode and
       asserts both resets": the new checks are seen to fail
   * - E1U6
     - four-state check, ``tests/fourstate/run.sh`` on the patched copy
       (``eco1/fourstate``)
     - passes, 0 unknown controls; its failing copy fails as expected
   * - E1S1
     - ``signoff run signoff/tdec_top.toml --only design,bench -j 3`` in a
       worktree with the patches committed on a scratch branch (``scratch``,
       commit 1c5d03a, which stays out of the main line; out folder
       ``so_top``)
     - design 14 of 14, bench 17 of 17, SIGNOFF PARTIAL (only those groups
       run), 18 s
   * - E1Y1
     - ``make synth-top`` in that worktree (``scratch_build/tdec_top``)
     - 44,119 cells (release 1.3: 44,096), the three cells above
   * - E1V1
     - the alternative above, ``rst`` and ``edge3`` seeds 1 to 16
       (``variantB``)
     - 32 of 32 pass
   * - E1A1
     - ``eco/apply.sh`` with one context line of ``eco1_reset.patch`` changed
       (``apply_bad``), and with the checkout itself as ``OUT``
     - both refused, exit status 1: "eco1_reset.patch does not apply" and
       "is the checkout itself"
   * - E1P1
     - cell and spare positions in run R11's ``final.odb`` (``spares/find.log``)
     - the table above

Layout change
-------------

The layout change runs from the checkout's root as
``make -f eco/eco1_layout.mk eco1-layout``. It reads the block's final
database (``build/tdec_top/final.odb``, ``final.v``), the tile's views and
the patched RTL, and writes ``build/eco1/tdec_top/`` (``final.odb``,
``final.v``, ``final.def``, ``final.gds``, ``eco1_layout.rpt``). A stage is
redone when the content of one of its inputs changes, as in the Makefile.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``eco1-synth``
     - ``eco/apply.sh``, then the Makefile's ``synth-top`` on the patched
       files into ``build/eco1/synth`` (as trial E2Y1)
   * - ``eco/eco1_map.py``
     - reads the change from that synthesis by function and register name:
       the NAND2 on the ports ``trst_n`` and ``rst_n``, its one inverter,
       the registers whose ``RESET_B`` the inverter drives, and the one new
       register of a chain (D from a frozen register's Q, the same clock and
       reset). Registers that the synthesis names otherwise (the core
       synchroniser's ``last_stage``, two merged ``u_track.segment_im`` bits)
       are listed and left to ``equiv``. It fails on anything else
   * - ``eco/eco1_layout.tcl``
     - makes the change on free spares (inputs on their group's ties, no
       output net), checks it, and routes the changed nets again
   * - ``eco/eco1_outputs.tcl``
     - the netlist and the DEF as the flow's final report writes them, and
       the slews on the flow's extraction
   * - GDS
     - the flow's GDS stage (ORFS ``do-gds``: the DEF merged with the cells',
       the SRAM's and the tile's GDS) in a work folder of its own (variant
       ``eco1``), then ``flow/scripts/fill.py``. This is the least step: the
       flow's fill-cell and report stages change nothing that the DEF holds,
       and ``fill.py`` gives the same Activ fill, since no cell moves

The change:

* ``control_rst_n``: the spare NAND2 nearest the registers' centre, its
  inputs on the nets of the two ports' buffer trees nearest its pins that
  have room for one more load. The kit allows a fanout of 8 (sign-off's
  ``electrical``), so the synthesis's one inverter into 36 pins becomes
  several inverting spares, each into at most 6 ``RESET_B`` pins
  (``TDEC_ECO1_FANOUT``): ``sg13g2_inv_2``, or ``sg13g2_nor2_1`` with its
  input A on the NAND and B left on its group's low tie. The registers are
  grouped by place (k-means with a capacity of 6). The spares come from the
  NAND's group, then from the groups nearest the registers.
* The third stage: the spare flop nearest its partners (the second stage's
  Q, the clock net's driver, what the second stage fed, the reset net). D on
  the second stage's Q, CLK and ``RESET_B`` on the second stage's nets, and
  Q on a new net named as the synthesis names the register's output
  (``u_dft.u_sync_sample_reset.g_third_stage.stage3``), which takes over
  what the second stage fed, its scan-chain successor's SCD aside.
* Checks, each of which stops the script: every cell keeps its master,
  origin, orientation and status (after the change and after routing, fill
  cells too); every register named by the synthesis is in the database with
  ``RESET_B`` on ``trst_n``'s tree; no changed net has two drivers; no net
  that gained a load has more than 8; the estimated slew at a moved
  ``RESET_B`` pin is at most ``TDEC_ECO1_MAX_SLEW_NS`` (1.0 ns, slow corner);
  every changed net has a global route and wires after the detailed route.
* Routing: ``global_route -start_incremental`` before the change and
  ``-end_incremental`` after it, with the changed nets' wires removed, then
  ``detailed_route``, as the block's ECO does (``flow/scripts/eco.tcl``).
  Fill cells stay. No antenna diode is added; ``check_antennas`` is printed.

Trials on run R12's final database (copied into the build folder; R12's
databases should match release 1.3's up to the block ECO's last round). The
runs used at most three threads. Folders are named from the build folder.

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - EL1
     - ``make -f eco/eco1_layout.mk eco1-layout FLOW_CORES=3``
       (``eco1/tdec_top``, ``eco1/synth``)
     - synthesis 44,121 cells (2 min 13 s), as E2Y1; 36 registers and the
       third stage mapped. Spares of groups 6 and 8 (below). 24 nets changed,
       16 wires removed; detailed route 154, 60, 60 and 0 violations in 4
       iterations, 996 s; ``check_antennas`` 0 nets; 96,170 cells (40,015
       fill) unchanged. Slew at the slow corner: 0.347 ns at most at the 36
       pins on ``trst_n``'s tree before, 0.385 ns after (placement
       estimate); on the flow's extraction the NAND's output 0.313 ns and
       the ``RESET_B`` pins 0.708 ns at most (``test_mode``'s, a NOR2 into
       26.3 fF of wire and 28.9 fF of pins), against Liberty's 2.507 ns. GDS:
       ``do-gds`` 9 s, fill 475 s, Activ fill 15,614 shapes as in R12's GDS
   * - EL2
     - the checks on bad inputs (``eco1/bad``): ``eco1_map.py`` on the
       frozen synthesis; ``eco1_layout.tcl`` with one used spare moved by
       0.48 um after the change (``TDEC_ECO1_DRY=1``)
     - both stop, exit status 1: "0 NAND2 gates on trst_n and rst_n",
       and FLW-0202 "1 cells differ from the start: spare_g08_nand_a"

EL1's database was written by the first version of ``eco1_layout.tcl``,
whose netlist step then stopped (ORFS's ``util.tcl`` wants
``REPORTS_DIR``). The change and the routing are as committed; the netlist,
the DEF and the slews moved to ``eco1_outputs.tcl``, which ran on that
database.

Cells used in EL1 (run R12's names):

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Connections
   * - ``control_rst_n``, NAND2
     - ``spare_g08_nand_a`` (86.9, 1,162.6 um)
     - A on ``net9902`` (``trst_n``'s tree, a pin 4.9 um away), B on
       ``net5475`` (``rst_n``'s, 144.6 um), Y on ``eco1_control_rst_n_b``
   * - ``control_rst_n``, 6 inverting gates
     - ``spare_g06_inv``, ``spare_g08_inv`` (``sg13g2_inv_2``);
       ``spare_g06_nor_a``, ``spare_g06_nor_b``, ``spare_g08_nor_a``,
       ``spare_g08_nor_b`` (``sg13g2_nor2_1``, B on the group's low tie)
     - 6 ``RESET_B`` pins each, nets ``eco1_control_rst_n_0`` to ``_5``
       (7.9 to 26.3 fF of wire)
   * - third stage
     - ``spare_g06_flop`` (116.9, 1,169.9 um)
     - D on ``u_dft.u_sync_sample_reset.stage2``, CLK on
       ``clkreach_0_net9917``, ``RESET_B`` on ``net5475``, Q on
       ``u_dft.u_sync_sample_reset.g_third_stage.stage3`` into
       ``_54466_/A_N`` (``sample_rst_n``'s gate)

The ECO thus uses 8 spare cells of 2 groups, where the synthesis has 3
cells; the 5 more are inverting gates that the fanout limit asks for. No
``trst_n`` buffer is left without a load (2 to 7 each).

Sign-off of the ECO
-------------------

``signoff/tdec_top.eco1.toml`` includes the block's locked limits. Its design
is ``build/eco1/tdec_top.json`` (``apply.sh``), ``files.synth`` the patched
RTL's synthesis, and its layout the ECO's. What differs from the block's
configuration:

* ``[frozen]``: start release 1.3's final database
  (``build/tdec_top/final.odb``); ``ports``, ``pins``, ``pin_order``,
  ``outline``, ``placement``, ``base_layers`` and ``clock_tree`` kept;
  ``logic`` and ``netlist`` not kept (the function changes). The used
  spares keep their places and masters, which ``placement`` and
  ``base_layers`` count, so they need no exception: sign-off fails an
  exception that matches no change (EL6). The one listed change is
  ``spare_g06_flop`` as a new sink of the sample clock's tree. The base
  layers of the two GDS files follow: ``base_layers`` holds the ECO's
  database to the start's, and ``drc`` and ``lvs`` hold each GDS to its
  database.
* ``crossings``: an entry of scheme ``other`` in ``func``, before the
  ``reset`` entry, from ``rst_n`` to the four TAP registers (next state 0
  whenever ``rst_n`` can rise); the ``reset`` entry takes the 16 ``tck``-side
  synchronisers; the ``shift`` entry says that ``rst_n`` stays high while the
  chains shift; the ``trst_n`` entry names ``control_rst_n``.
* ``[[inserted]]``: the hold stays ``_54461_/A1``, the layout's gate. The
  patched synthesis names that ``a21oi_1`` ``_54528_`` (``_54526_`` in
  E2Y1's worktree: Yosys names follow the files' paths), and ``_54461_`` is a
  ``nand2b_1`` there, with no A1. Each name is another gate with a pin A1 in
  the other netlist (``_54528_`` is an ``o21ai_1`` in the layout), so no
  hold serves both. ``equiv`` then finds the ``tdo`` register different, with
  test mode free in the synthesis. This is in ``signoff/pending`` as a
  ``tool:`` row. ``scripts/checks/tdo_cone.py`` stands in (EL5).
* The spare flop keeps its name; its output net has the synthesised
  register's. ``equiv`` matches it (EL3).

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - EL3
     - ``signoff run signoff/tdec_top.eco1.toml --only
       size,equiv,structure,crossings -j 2`` on EL1 (``eco1/so_el1_logic``)
     - size, structure 7 of 7, crossings 12 of 12 (the three ``other``
       entries on ``rst_n`` and ``trst_n`` printed as not verified) pass;
       equiv 5 of 6: 1 of 5,736 registers differs, ``tdo`` (the hold above);
       63 s
   * - EL4
     - ``--only rtl -j 2`` (``eco1/so_el1_rtl``)
     - PASS, 7 of 7, 464 s; 114 of 20,571 compare points rest on 20,000
       random cycles
   * - EL5
     - ``scripts/checks/tdo_cone.py`` on the patched synthesis and EL1's
       ``final.v``, without ``--hold`` (``eco1/tdo_cone_el1``)
     - PASS: the ``tdo`` register's D is the same function in both
       netlists, with ``scan_chain_end`` for lane 7's ``scan_out`` and test
       mode free; cones of 9 and 4 cells, 5 cut points
   * - EL6
     - ``--only frozen -j 3``: with ``except`` on the used groups
       (``so_el1_frozen``), with ``clock_tree`` kept and no exception
       (``so_el1_frozen2``), as committed (``so_el1_frozen3``)
     - the first fails (2 exceptions match no change), the second fails
       (``clock_tree``: ``spare_g06_flop`` moved from its tie to
       ``clkreach_0_9918``), the third passes 8 of 8 in 38 s: 0 cells added,
       removed, resized or moved, 44 nets rerouted (the 24 changed and 20
       that the detailed router moved)
   * - EL7
     - ``--only timing,placement,macros,grid,routing,antenna -j 3``
       (``eco1/so_el1_layout``)
     - placement, antenna, grid, routing 6 of 6, macros, parasitics,
       corners, slack 39 of 39, exceptions, constrained, sdc pass.
       electrical and clocks fail with run R12's own misses and no new one:
       ``A_DOUT[51]`` 64.13 fF against 64 fF; 175.12 ps of clock slew at 6 of
       5,736 pins (typical corner). Setup +0.047 ns, hold +0.030 ns, as R12.
       Worst recovery in shift at the slow corner: ``trst_n`` to
       ``u_dft.g_fail[9].u_sync_fail.data_out``, +17.141 ns; in ``func``
       ``rst_n`` is timed by its ``set_max_delay`` alone. 629 s
   * - EL8
     - ``--only drc,lvs -j 3`` (``eco1/so_el1_decks``)
     - lvs in 1,469 s: 11 of 12 items pass (the GDS holds the database's
       wires, cells and macros; 0 opens, 0 shorts, 0 port faults; 96,170
       instances, 49,696 nets and 97 ports compared); ``inside/tdec_lane``
       stops with an error, since no sign-off of the tile lies in this build
       folder. drc in 6,637 s: 3 of 4 items pass (``gds/wires``,
       ``gds/cells``, 862 rules and density); ``rule/metal1_pin_Offgrid``
       fails with 4,096 markers from (2,304.63, 1,528.88) um, inside a tile
       (1,832.64 to 2,430.72, 1,209.60 to 1,621.62 um), where the SRAM's
       cell ``RM_IHPSG13_1P_BLDRV`` has Metal1 pin shapes off the 5 nm grid
       (2,299.621 um). The same shapes are in R12's GDS. R12's own sign-off
       took the tile as a black box, passed at its own level; here, without
       the tile's report, the tile was checked flat. Not run again with it

After EL8 the R12 trials' folders were moved to ``r12base/`` in the build
folder, and the build folder took run R13's databases (release 1.3 being
built at commit 26b028e, ``/work/r13``; copied when its ``final.gds``
existed, 10:37 UTC). The patched synthesis of EL1 was kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - EL9
     - ``make -f eco/eco1_layout.mk eco1-layout FLOW_CORES=3`` on R13's
       final database (``eco1/tdec_top``)
     - the same choice as EL1: the 8 spares of groups 6 and 8, the NAND on
       ``net9902`` and ``net5475``, the flop on ``clkreach_0_net9917``. 24
       nets changed; detailed route 143, 58, 58 and 0 violations, 982 s;
       ``check_antennas`` 0 nets; 96,184 cells unchanged. Slew at the slow
       corner on the flow's extraction: NAND output 0.313 ns, ``RESET_B``
       pins 0.698 ns at most (``test_mode``'s). Fill 489 s, Activ fill
       15,615 shapes as in R13's GDS
   * - EL10
     - ``--only frozen`` and ``--only size,equiv,structure,crossings``,
       ``-j 3`` (``eco1/so_el10_frozen``, ``eco1/so_el10_logic``)
     - frozen 8 of 8 (68 s; the one allowed change is the flop's clock);
       size, structure 7 of 7 and crossings 12 of 12 pass; equiv OPEN, 5 of
       6, ``tdo`` differs by the hold's name (``signoff/pending``)
   * - EL11
     - ``--only timing,placement,macros,grid,routing,antenna -j 3``
       (``eco1/so_el11_layout``)
     - all 13 checks pass in 545 s: electrical 19 of 19, clocks 16 of 16
       (clock-pin slew 71.8 ps at most, typical corner), slack 39 of 39
       (setup +0.044 ns, hold +0.029 ns; recovery in shift at the slow
       corner, ``trst_n`` to ``u_dft.g_fail[9].u_sync_fail.data_out``,
       +17.154 ns), routing 6 of 6, antenna
   * - EL12
     - ``--only rtl -j 3`` (``eco1/so_el12_rtl``)
     - PASS, 7 of 7, 300 s; 114 of 20,571 compare points rest on 20,000
       random cycles
   * - EL13
     - ``scripts/checks/tdo_cone.py`` on the patched synthesis and EL9's
       ``final.v`` (``eco1/tdo_cone_el13``)
     - PASS, cones of 9 and 4 cells, 5 cut points
   * - EL14
     - ``--only lock,design -j 3`` (``eco1/so_el14_design``)
     - lock 1 of 1 and design 14 of 14 pass, 3 s

Open
----

* ``drc`` and ``lvs`` on R13's ECO database (EL9), with the tile's own
  sign-off in the build folder (``build/signoff/tdec_lane``, which ``make
  signoff`` writes first); EL8 ran without it. drc took 6,637 s on three
  threads. ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``power``,
  ``ir``, ``levels`` and ``goals`` were not run on the ECO's configuration.
* The reset bench with no listed miss is not a target of the ECO's
  configuration: sign-off's ``[[extra_bench]]`` counts for coverage and
  mutants alone. The tests on the ECO's netlist stand beside it.
* ``equiv`` on the ECO fails at the ``tdo`` register by the hold's name
  (``signoff/pending``, Sign-off of the ECO); ``tdo_cone.py`` stands in.
  ``make tdo-cone`` reads its hold from ``signoff/tdec_top.toml`` and fails
  on the patched synthesis, where ``_54461_`` has no A1.
* The tests on the ECO's netlist (reset bench, scan, memory test,
  four-state check) and ``make signoff`` of the ECO.
* The spare distance without groups 6 and 8:
  ``scripts/checks/check_spare_distance.py`` counts every group and reports
  the used spares' untied inputs as faults; it has no way to leave used
  groups out. Group 7 stands at the same place as groups 6 and 8.
* The shift-mode SDC's comment "rst_n reaches only the reset
  synchronisers" is no longer true of the ECO. The SDC stays frozen.
* Review findings (design review, ECO 1 review): RV1-5, recovery and
  removal of ``control_rst_n`` at the TAP's flops: sign-off's ``slack``
  passes them in every mode and corner on EL1 and EL9 (EL7, EL11); in
  ``func`` the paths from ``rst_n`` are bounded by ``set_max_delay 7.299``
  alone. RV1-4 holds
  as specified.
* ``tdo`` and ``tdo_en`` stay unknown after ``rst_n`` alone at power-up
  without ``trst_n`` and with ``tck`` stopped (E2R1, ``notrst``). They are
  the TAP's pins, and the integration notes already ask for ``trst_n`` at
  power-up.
* Test-Logic-Reset still does not clear the memory-test request, while
  ``trst_n`` does. ECO 1 does not need it for ``rst-2``, and it was left as
  it is.
* The integration notes (Known limits, Resets) describe release 1.3 and are
  brought to the ECO with release 1.4.
