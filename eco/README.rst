ECO 1: resets
=============

ECO 1 corrects the three faults that the reset bench lists as misses on the
frozen RTL of release 1.3 (``rst-3``, ``rst-2``, ``edge3-1``). The RTL, the
benches and the flow stay frozen, so that ``make`` rebuilds release 1.3's
databases. The RTL change and the bench changes are patches in this folder,
and ``eco/apply.sh`` applies them to a copy under the build folder. The
metal-only ECO on release 1.3's databases, its sign-off configuration and its
netlist tests come later. This note gives the design of the change and the
tests run on the patched RTL. The change was revised after a fresh review
(ECO 1 review (resets), findings RV1-1 to RV1-10), whose findings and their
state are in the design review (ECO 1 review: the reset change).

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
``sg13g2_inv_2`` (``spare_g06_inv`` at 89.3, 1,173.7 um). The ECO script
must check its slew into 36 loads; a second spare inverter or NOR2 (both
inputs tied together) on the NAND's output can split the net, at one gate
each.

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

Tests on the ECO's netlist
--------------------------

``eco/eco1_tests.mk`` runs the reset bench, the scan simulation, the memory
test and the four-state check on a pair of gate-level netlists, the block's
and the tile's. Every target takes ``NETLIST_TOP`` and ``NETLIST_LANE``. The
defaults are the ECO's final netlist (``build/eco1/tdec_top/final.v``) and the
tile's final netlist, which the ECO does not change. ``eco1-net-tests`` runs
all four, each to its end, and fails if one fails. The benches come from a
copy with the patches (``build/eco1/net_src/src``), made again only when a
patch or a bench changes. ``THREADS`` (default 2) sets the builds' threads.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``eco1-net-reset``
     - the ECO's reset bench, its 11 CI runs, with no listed miss
       (``eco/netlist_reset.sh``)
   * - ``eco1-net-reset-seeds``
     - the same bench, 76 runs: ``rst``, ``edge3``, ``both`` and ``trst`` with
       seeds 1 to 16, the three memory-test runs with seeds 1 to 4; every run
       must pass
   * - ``eco1-net-reset-frozen``
     - the checkout's reset bench, with its three listed misses, which name
       seeds of the RTL (ET2)
   * - ``eco1-net-scan``
     - the Makefile's ``scan-sim`` as it is, into ``build/eco1/net/scan``. It
       takes the netlists, and the ECO adds no scan flop
   * - ``eco1-net-mbist``
     - ``tests/mbist/run.sh`` of the patched copy, into
       ``build/eco1/net/mbist``. The Makefile's ``mbist-sim`` would compare the
       drop count with the frozen RTL's; the copy's script compares it with the
       patched RTL's
   * - ``eco1-net-fourstate``
     - the four-state check on the netlists, with its failing copy
       (``eco/netlist_fourstate.sh``). ``make fourstate`` simulates the RTL
       only

The top-level bench (``tb/tdec_tb.sv``) on the ECO's netlists is sign-off's
``gatesim`` check, which the ECO's sign-off configuration runs. It is not
wrapped here.

The reset bench on a netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/netlist_reset.sh`` runs the bench's own Makefile
(``tests/unit/reset``), with its runs, its ``MISSES`` and its ``ci`` logic,
and gives it the netlists in place of the RTL. The bench is not changed. It
reads five internal signals in its checks (``mbist_busy``, ``mbist_done``,
``u_dft.request_tck``, ``u_dft.request_core``, ``u_dft.acknowledge_tck``)
and eight more in its ``+debug`` trace. ``eco/netlist_wrap.py`` renames the
netlist's module ``tdec_top_netlist`` and writes a module ``tdec_top`` with
the same ports, which holds it and gives each name that the bench reads in a
named block for its scope. A name is taken from the ``Q`` pin of the
register's flop (``\u_dft.request_tck$_DFFE_PN0P_``), else from the net of
that name. A register whose flop name says that it resets to 1 is refused. A
name that the checks read must be found, or the script stops. The trace's
names of ``u_ingest`` and ``u_cfg`` are not in the netlists and read unknown.

Cells are modelled from the kit's typical Liberty by
``tests/mbist/cells_from_liberty.py``, as for the memory test on the netlists.
The macros are the kit's Verilog models (``FUNCTIONAL``). Verilator starts
every register and memory word at a random value of the run's seed, as on the
RTL. The random values fall on other registers in a netlist, so a seed gives
another start state than on the RTL, and a fault that depends on the start
state shows in other seeds.

``eco/trial_netlist.py`` writes a trial netlist of the ECO's connections in
Verilog, for these tests only: a copy of a frozen final netlist in which
``spare_g06``'s NAND2 and inverter make ``control_rst_n`` from the nets of
``trst_n`` and ``rst_n`` on the old reset pins, the 36 registers that
``control_rst_n`` resets in the patched RTL's synthesis take it, and
``spare_g05``'s flop becomes ``stage3`` (``D`` from ``stage2``, ``stage2``'s
clock and reset, ``Q`` to the gate of ``sample_rst_n``). It is not the ECO,
whose script works on the database.

The four-state check on a netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/netlist_fourstate.sh`` runs ``tests/fourstate/tb_fourstate.sv`` in
Icarus on the netlists, through the same wrapper, which also gives the tiles'
names (``dut.gen_lane[h].u_lane``) from the tile's netlist. The cells are the
Liberty models above, so that a flop behind a clock buffer takes the old
value. Registers without reset start unknown. The top's outputs are checked as
on the RTL. A name that a netlist lacks is driven 0 and listed in the log: it
is not checked there. Run R12's netlists keep 44 of the bench's 70 names. The
failing copy ties high the ``RESET_B`` pin of ``broadcast_valid_q``'s flop in
the tile's netlist, and must fail with that register unknown in every lane.

Scan coverage of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

``eco/scan_cost.py FROZEN ECO --lane LANE`` compares the two netlists of the
block and classifies every changed cell. Its fault model is a stuck-at-0 and
a stuck-at-1 fault on each connected pin of a logic cell (ties and unused
spares left out). In test mode ``rst_n`` and ``trst_n`` are held at 1 and
``test_mode`` is 1 (Chugach-TDEC design for test). It stops where it cannot
classify a change. On the trial netlist of ET6 it counts (trial ET11):

.. list-table::
   :header-rows: 1

   * - Cells
     - Pin faults
     - Reached by the chains
   * - ``spare_g05``'s flop (``stage3``), ``sg13g2_dfrbpq_1``: ``D``,
       ``CLK``, ``RESET_B``, ``Q``
     - 8
     - none. It has no scan input, and its ``Q`` drives only ``A_N`` of
       ``sample_rst_n``'s ``nand2b``, whose ``B`` is ``test_mode`` through an
       inverter: masked in test mode
   * - ``spare_g06``'s NAND2 and inverter: 5 pins
     - 10
     - 5, the stuck-at faults that force ``control_rst_n`` to 0. They hold
       ``test_mode``, ``scan_en`` and the test clock enable in reset, and the
       chain flush fails. The other 5 (NAND ``A`` and ``B`` stuck at 1, ``Y``
       stuck at 0, inverter ``A`` stuck at 0, ``Y`` stuck at 1) hold
       ``control_rst_n`` at its test-mode value of 1: not reached
   * - ``RESET_B`` of the 36 registers
     - 72
     - as before: the old net (``trst_n``'s tree) and the new one are both 1
       in test mode. The 36 registers are not scan flops
   * - ``A_N`` of ``sample_rst_n``'s gate, moved from ``stage2`` to
       ``stage3``
     - 2
     - as before: masked in test mode on both nets

``stage2``'s ``Q`` still drives the next scan flop's ``SCD``, so its faults
are reached as before. The 5 faults reached are reached only through the
chain flush, which fails when test mode cannot be entered. The scan
simulation of two faulty copies agrees (ET12): with ``stage3``'s ``Q`` stuck
at 0 it passes and unloads the same bits, with ``control_rst_n`` stuck at 0
its flushes fail.

The ECO's cost is 13 pin faults that the chains do not reach: the spare flop's
8 and the 5 of the NAND2 and inverter that hold ``control_rst_n`` at 1. That
is 19 per million of the 678,268 pin faults of the block and its 8 tiles in
that netlist. A third stage made by the flow would have been a scan flop like
``stage2``, whose faults the chains reach. No buffer of ``trst_n``'s tree
loses all its loads in run R12's netlist. The count holds for the ECO's own
netlist only when ``scan_cost.py`` gives it again there. On a copy of the
trial netlist with the gate's ``B`` tied high, so that ``stage3`` is no
longer masked, it stops with exit status 1 (ET11).

Trials
~~~~~~

Run on commits de6f809 to 2545760 of this branch. After de6f809 the harness
changed twice: its files are written only when they change (35af6a1), and the
four-state check takes bus widths from the RTL (a42033b). At most two threads
ran, pinned, on a machine that two 12-thread flow runs also used. Folders are named from the build folder.
Run R12's final netlists (``tdec_top/final.v`` and ``tdec_lane/final.v`` of
its build folder) were only read.

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - ET1
     - ``make synth-top`` on the patched copy's RTL (``TOP_RTL`` named on the
       command line, ``eco1/synth``), as E2Y1
     - 44,121 cells in 2 min 13 s on one thread. ``control_rst_n`` is
       ``_54617_`` (``sg13g2_nand2_1`` of ``trst_n`` and ``rst_n``) and
       ``_54618_`` (``sg13g2_inv_1``) into 36 ``RESET_B`` pins, ``stage3`` a
       ``sg13g2_dfrbpq_1``
   * - ET2
     - the frozen bench's ``ci`` on R12's final netlists
       (``eco/netlist_reset.sh . R12 ...``, ``et1/frozen_r12``), as
       ``eco1-net-reset-frozen``
     - fails, as the harness must on the frozen design: ``edge3-1`` fails as
       listed (a probe beat taken), ``rst-1`` fails (``m_axis_tvalid`` 1 at
       ``clk`` edges 1 to 3 of the reset), ``rst-2`` and ``rst-3`` pass,
       the 7 other runs pass. Runs of 41 to 325 s, 37 min in all with the
       model's build on one thread
   * - ET3
     - the frozen bench on R12's netlists, ``rst`` seeds 4 to 16 and
       ``edge3`` seeds 2 to 4 (``et1/frozen_r12``), and ``rst-1`` with
       ``+debug``
     - with ET2, ``rst`` fails in 7 of 16 seeds and ``edge3`` in 4 of 4
       (38 min with a rebuild of the model). ``m_axis_tvalid`` 1 in the reset, ``rst-3``'s fault, in seeds
       1, 6, 11 and 15: in seed 1 ``test_mode`` is 1 at the start and
       ``core_rst_n`` stays 1 for 24 ns of ``rst_n`` low. A word before the
       decode missing after a memory test started by the request flop's
       power-up value, ``rst-2``'s fault, in seeds 7, 10 and 14; seed 2 started
       such a test and passed. ``edge3``: a probe beat on the 3rd edge taken
       in every seed, ``edge3-1``'s fault. The listed misses name seeds of the
       RTL; the netlist's start states fall otherwise
   * - ET4
     - ``eco1-net-reset`` (the ECO's bench, no listed miss) on R12's netlists
       (``et3/reset``)
     - fails, as it must: ``rst-1`` (as ET2) and ``mbist_rst-1`` (a test
       started after ``rst_n`` by a request made before it, in every step of
       the handshake sweep), ``edge3-1`` (as ET2: ``m_axis_tvalid`` in the reset and
       a probe beat taken); 8 of 11 pass. 37 min 6 s in all
   * - ET5
     - the ECO's bench, ``ci``, on ET1's netlist with R12's tile
       (``et2/synth_e``)
     - 11 of 11 runs pass, no listed miss. Model 5 min 25 s on one thread,
       runs 21 to 176 s, 12 min 5 s in all
   * - ET6
     - ``eco/trial_netlist.py`` on R12's final netlist and ET1's netlist
       (``eco1/net_trial/tdec_top.v``), then ``eco1-net-reset`` on it with
       R12's tile (``et4/reset``)
     - the trial: ``spare_g06_nand_a`` on ``net9905`` (``trst_n``) and
       ``net5475`` (``rst_n``), ``spare_g06_inv`` into the 36 ``RESET_B``
       pins, ``spare_g05_flop`` as ``stage3`` on ``clkreach_0_net9917``; 50
       lines differ from R12's. 11 of 11 runs pass, no listed miss, 36 min 18 s
       in all (model 9 min 22 s, runs 39 to 324 s)
   * - ET7
     - the ECO's bench on the trial netlist, ``rst`` seeds 4 to 16 and
       ``edge3`` seeds 2 to 4 (``et4/reset``): the seeds of ET3
     - 16 of 16 pass, among them the 7 seeds in which R12 fails
       (31 min 14 s). With ET6, ``rst`` passes in seeds 1 to 16 and
       ``edge3`` in seeds 1 to 4
   * - ET8
     - ``eco/netlist_fourstate.sh`` on R12's netlists (``et8/fourstate_r12``),
       and ``eco1-net-fourstate`` on the trial netlist (``et8t/fourstate``)
     - both pass: 4,269 samples, 3 report words, 0 unknown, 81 s and 60 s in
       Icarus (109 s on the trial again with the widths of a42033b). The failing copies (the tile's ``broadcast_valid_q`` flop with
       its ``RESET_B`` tied high) fail with that register unknown in every
       lane, as they must. 44 of the bench's 70 names are in the netlists;
       26 (``beat_ready``, ``cfg_valid``, ``window_take`` and other
       combinational signals) are not, and are not checked there. Of ``chain_valid`` bit 0 and of
       ``lane_enable`` all but bit 5 are not checked
   * - ET9
     - ``eco1-net-scan`` on the trial netlist with R12's tile (``et10/scan``)
     - passes: the chain of 9,849 flops (top 5,633, 8 tiles of 527, 1 lockup
       latch), two flushes with 0 mismatches, 5 captures with 0 responses
       against the expectation, 29 checks of 29 in each seed; both seeds
       unloaded the same 69,069 bits, the same file as R12's own scan
       simulation. Models and build 354 s on one thread, runs 10 s and 9 s
   * - ET10
     - ``eco1-net-mbist`` on the trial netlist with R12's tile
       (``et11/mbist``)
     - 6 of 6 pass: ``pass`` (fail vector 0 on all 13 macros, ``done`` 20.8 us
       after the request), ``stream`` (``SAMPLES_DROPPED`` 1,336, 14 checks),
       ``stuck_bank`` (``0x0100``), ``stuck_cbook`` (``0x0010``),
       ``stuck_missed`` fails as it must, ``stream_rtl`` on the patched RTL
       gives the same 1,336. Builds 436 s, 538 s and 31 s on one thread
   * - ET11
     - ``eco/scan_cost.py`` on R12's and the trial netlist, with R12's tile;
       on a copy of the trial with the gate's ``B`` tied high; and on R12's
       netlist against itself
     - 13 pin faults not reached, 5 new faults reached, 74 faults of moved
       pins as before, of 678,268 pin faults (19 per million), 1.5 s. The
       copy and R12 alone stop with exit status 1: "Q reaches ... not all
       masked in test mode", "no cell changed"
   * - ET12
     - ``eco1-net-scan`` on two faulty copies of the trial netlist:
       ``stage3``'s ``Q`` stuck at 0 at the gate, and ``control_rst_n``
       stuck at 0 at the 36 ``RESET_B`` pins
       (``eco1/net_trial/fault_*.v``)
     - ``stage3``'s ``Q`` stuck at 0: passes, and unloads the same 69,069
       bits as R12 (439 s of build): the chains do not reach it, as counted.
       ``control_rst_n`` stuck at 0: fails, with 0 test clock edges in 19,777
       shifts, 4,924 mismatches in each flush, the memory test not done and
       all 5 captures wrong (393 s of build): the chain flush reaches it, as
       counted
   * - ET13
     - the 76 runs of ``eco1-net-reset-seeds`` on ET1's netlist with R12's
       tile, in two halves on two threads: ``rst``, ``edge3`` and ``both``
       seeds 1 to 16 (``et13a``); ``trst`` seeds 1 to 16 and the memory-test
       runs seeds 1 to 4 (``et13b``)
     - 76 of 76 pass: 48 in 38 min 7 s and 28 in 34 min 42 s, with a model
       each; runs of 15 to 175 s
   * - ET14
     - ``eco1-net-tests`` on the trial netlist with R12's tile, two threads
       (``et4``; the reset bench's model of ET6 taken again)
     - PASS for all four targets: the reset bench 11 of 11, the scan
       simulation, the memory test 6 of 6, the four-state check 2 of 2;
       41 min 5 s

The harness fails on the frozen design's netlists with the three faults of
the listed misses (ET2 to ET4). It passes on the patched RTL's synthesis (ET5,
ET13) and on a trial netlist of the ECO's connections (ET6 to ET10, ET14). The
ECO's own ``final.v`` does not exist yet, and none of these tests has run on
it. When it does, from the checkout's root::

  make -f eco/eco1_tests.mk eco1-net-tests eco1-net-reset-seeds
  eco/scan_cost.py build/tdec_top/final.v build/eco1/tdec_top/final.v --lane build/tdec_lane/final.v

Sign-off of the ECO
-------------------

Nothing of the ECO's sign-off was run yet. Its configuration
(``signoff/tdec_top.eco1.toml``) will need the following.

* ``design`` names ``build/eco1/tdec_top.json``, which ``apply.sh`` writes.
  ``files.synth`` is the patched RTL's synthesis, for ``equiv``. ``rtl``
  reads the patched RTL through the same JSON.
* ``crossings``: ``rst_n`` now also reaches the asynchronous resets of 36
  ``tck``-domain registers through the NAND and inverter: ``test_mode``,
  ``u_dft.request_tck``, ``scan_en`` and ``u_dft.test_clock_enable``, and
  the 16 two-flop synchronisers of acknowledge, ``busy``, ``done`` and the
  fail flags. The ``reset`` scheme allows the raw reset to reach
  synchroniser chains only, which may take the 16 chains (not yet run). An
  entry of scheme ``other`` in ``func``, before the ``reset`` entry, with
  ``from = ["rst_n"]``, ``to`` the four TAP registers and the reason above
  (next state 0 whenever ``rst_n`` can rise), takes them. The tool prints such an entry as not verified. The reset bench's
  ``rst`` and ``mbist_rst`` runs cover the release. The ``shift`` entry's
  reason must say that ``rst_n`` stays high while the chains shift, because
  ``rst_n`` low ends test mode. The sample side's synchroniser chain grows to
  three stages, and ``stage2`` then feeds only ``stage3`` in ``func``.
* ``equiv`` matches registers by name. The spare flop must take the
  synthesised register's name
  (``u_dft.u_sync_sample_reset.g_third_stage.stage3``) or be shown to be
  matched as a renamed register. The other 35 registers on ``control_rst_n``
  keep their names and change only their reset.
* ``[[inserted]]`` holds ``_54461_/A1``, a pin of release 1.3's netlist that
  the ECO does not touch. The patched RTL's synthesis names its gates anew:
  the same ``a21oi_1`` (``test_mode`` through a buffer, and lane 7's
  ``scan_out``) is ``_54526_`` there, and ``_54461_`` is a NOR2. ``make
  tdo-cone`` takes its hold from that entry and reads the synthesised
  netlist, so for the ECO it needs the gate named as each netlist has it.
* ``[frozen]`` on release 1.3's final database, with ``base_layers`` and
  ``placement`` kept and ``except = ["spare*"]`` for the three used cells,
  and ``logic`` not kept (the function changes).
* The SDCs need no new constraint. ``set_max_delay 7.299`` from ``rst_n``
  now also bounds the path to the 36 registers' ``RESET_B``, within 250 um
  of wire and two gates. Their recovery and removal checks against ``tck``
  (both edges) are new and must be read in the ECO's timing (RV1-5). The comment in the shift-mode SDC, "rst_n
  reaches only the reset synchronisers", is no longer true of the ECO.
* The spare distance is counted again without ``spare_g05`` and
  ``spare_g06``.

Open
----

* The metal-only ECO script and its sign-off configuration. The tests on the
  ECO's netlist (``eco/eco1_tests.mk``) and ``eco/scan_cost.py`` wait for its
  ``final.v``; they ran on run R12's netlists, on the patched RTL's
  synthesis and on a trial netlist only. The top-level bench on the ECO's
  netlists is sign-off's ``gatesim`` in the ECO's configuration, and is not
  run here.
* The scan coverage cost (13 pin faults, 19 per million) is counted on the
  trial netlist; ``scan_cost.py`` must give it again on the ECO's netlist.
* On a netlist the frozen bench's listed misses fall on other seeds, so
  ``eco1-net-reset-frozen`` fails on the frozen design (ET2). It shows the
  faults; it is no gate. The ECO's bench, with no listed miss, is the gate.
* The reset bench's ``rst`` runs count a memory test started by a request
  held from power-up, but fail only when words go missing: R12's netlist
  started one in seed 2 and passed (ET3). The ECO's bench checks such a
  start in the handshake sweep only.
* The four-state check on a netlist checks 44 of the bench's 70 names; the
  others are not in the netlists (ET8).
* Review findings still open (design review, ECO 1 review): RV1-5, the
  recovery and removal of ``control_rst_n`` at the TAP's flops, untested
  until the ECO's timing runs. RV1-4 holds as specified.
* ``tdo`` and ``tdo_en`` stay unknown after ``rst_n`` alone at power-up
  without ``trst_n`` and with ``tck`` stopped (E2R1, ``notrst``). They are
  the TAP's pins, and the integration notes already ask for ``trst_n`` at
  power-up.
* The ECO's inverter drives 36 reset pins (Cells). Its slew is unchecked.
* Test-Logic-Reset still does not clear the memory-test request, while
  ``trst_n`` does. ECO 1 does not need it for ``rst-2``, and it was left as
  it is.
* The integration notes (Known limits, Resets) describe release 1.3 and are
  brought to the ECO with release 1.4.
