ECO 1: resets
=============

ECO 1 corrects the three faults that the reset bench lists as misses on the
frozen RTL of release 1.3 (``rst-3``, ``rst-2``, ``edge3-1``). The RTL, the
benches and the flow stay frozen, so that ``make`` rebuilds release 1.3's
databases. The RTL change and the bench changes are patches in this folder,
and ``eco/apply.sh`` applies them to a copy under the build folder. The
metal-only ECO on release 1.3's databases, its sign-off configuration and its
netlist tests come later. This note gives the design of the change and the
tests run on the patched RTL.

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

Change
------

``eco1_reset.patch`` changes three files of ``rtl/``.

* ``tdec_tap.sv``: ``test_mode`` and the memory-test request flop are reset
  by ``control_rst_n = trst_n && rst_n``. The instruction and the TAP's state
  stay on ``trst_n`` alone. ``test_mode`` moves to its own ``always_ff`` with
  the same next state. The TAP gets an ``rst_n`` input.
* ``tdec_dft.sv``: ``rst_n`` to the TAP, and ``STAGES = 3`` for the sample
  side's reset synchroniser.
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

When ``rst_n`` rises, both TAP registers have 0 as their next state, except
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

Synthesis of the patched RTL (trial E1Y1) maps ``control_rst_n`` to one
``sg13g2_nand2_1`` and one ``sg13g2_inv_1``, and the third stage to one
``sg13g2_dfrbpq_1``. The ECO therefore adds 2 gates and 1 flop, and every one
of them is in a spare-cell group (``flow/scripts/spares.tcl``: two NAND2, two
NOR2, an inverter, a 2:1 mux and a reset flop a group).

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Inputs rewired in release 1.3's netlist (names of run R11's final netlist)
   * - ``control_rst_n``
     - ``nand_a`` (NAND2) and ``inv`` of ``spare_g06`` (116.9, 1169.9 um),
       88 um from the request flop and 92 um from ``test_mode``'s
     - NAND inputs to ``net9904`` (``trst_n``) and ``net5475`` (``rst_n``);
       ``RESET_B`` of ``test_mode$_DFFE_NN0P_`` (``net9901``) and of
       ``u_dft.request_tck$_DFFE_PN0P_`` (``net9904``) to the inverter's output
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
configuration. ``eco/eco1.mk`` runs it and the two benches
(``make -f eco/eco1.mk eco1-unit-reset eco1-unit-dft``). The specification
changes (interface, Resets and Where requests meet; specification, Clocks and
resets; design for test, Scan through the TAP) are in the same commit as these
patches.

Tests on the patched RTL
------------------------

All runs are on commit 5a378b7 with the patches of this folder. Folders are
named from the build folder, the ECO's copy is ``eco1/src``
(``make -f eco/eco1.mk``), and the runs used at most three threads.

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

Sign-off of the ECO
-------------------

Nothing of the ECO's sign-off was run yet. Its configuration
(``signoff/tdec_top.eco1.toml``) will need the following.

* ``design`` names ``build/eco1/tdec_top.json``, which ``apply.sh`` writes.
  ``files.synth`` is the patched RTL's synthesis, for ``equiv``. ``rtl``
  reads the patched RTL through the same JSON.
* ``crossings``: ``rst_n`` now also reaches the asynchronous resets of two
  ``tck``-domain registers, ``test_mode`` and ``u_dft.request_tck``, through
  the NAND and inverter. The ``reset`` scheme allows the raw reset to reach
  synchroniser chains only. An entry of scheme ``other`` in ``func``, before
  the ``reset`` entry, with ``from = ["rst_n"]``, ``to`` those two registers
  and the reason above (next state 0 whenever ``rst_n`` can rise), takes
  them. The tool prints such an entry as not verified. The reset bench's
  ``rst`` and ``mbist_rst`` runs cover the release. The ``shift`` entry's
  reason must say that ``rst_n`` stays high while the chains shift, because
  ``rst_n`` low ends test mode. The sample side's synchroniser chain grows to
  three stages, and ``stage2`` then feeds only ``stage3`` in ``func``.
* ``equiv`` matches registers by name. The spare flop must take the
  synthesised register's name
  (``u_dft.u_sync_sample_reset.g_third_stage.stage3``) or be shown to be
  matched as a renamed register. ``test_mode`` and ``u_dft.request_tck`` keep
  their names and change only their reset.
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
  now also bounds the path to the two TAP registers' ``RESET_B``, about
  100 um of wire and two gates. The comment in the shift-mode SDC, "rst_n
  reaches only the reset synchronisers", is no longer true of the ECO.
* The spare distance is counted again without ``spare_g05`` and
  ``spare_g06``.

Open
----

* The metal-only ECO script, its sign-off configuration and the tests on its
  netlist (reset bench on the netlist, scan, memory test, four-state check).
* A fresh review of this change (statement of work, Design review). Points
  for it: the release of ``rst_n`` against an Update-IR that loads SCAN; the
  state "instruction SCAN, test mode 0" after ``rst_n``; the cut clock pulse
  when ``rst_n`` ends test mode; a request dropped by ``rst_n``.
* Test-Logic-Reset still does not clear the memory-test request, while
  ``trst_n`` does. ECO 1 does not need it for ``rst-2``, and it was left as
  it is.
* The integration notes (Known limits, Resets) describe release 1.3 and are
  brought to the ECO with release 1.4.
