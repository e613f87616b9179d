ECO 1 review (resets)
=====================

This review tried to break ECO 1 on a patched copy (``eco/apply.sh`` into
``build/eco1/src``). Runs: the ECO's reset bench (``make -C tests/unit/reset ci``
on the copy, 11 of 11 pass, 28 s) and its TAP bench (``tb_dft_tap``, 80 checks, 0
failed). Beyond those, 152 more seed runs of the reset bench and two directed benches were run,
``tests/cases/eco1_review/tb_rv1_dft.sv`` (``tdec_dft`` alone) and
``tb_rv1_top.sv`` (``tdec_top``, Icarus, four-state). The benches run via
``tests/cases/eco1_review/run.sh`` on the patched copy and on the frozen RTL
in 25 s. The reset bench's ``tck`` always runs, so it does not reach a TAP
held with ``tck`` stopped. RV1-1 covers that state.

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 24 14

   * - Finding
     - What
     - Severity
     - Test or run
     - Result
   * - RV1-1
     - ``rst_n`` does not clear ``scan_en`` (nor ``test_clock_enable``,
       ``tdo_en``). They are falling-edge TAP registers that only ``trst_n``
       resets. With SCAN loaded and ``tck`` stopped in Shift-DR, ``rst_n``
       ends test mode, but ``scan_en`` stays 1 after release. The
       functional clock gates stay open, and each report FIFO entry loads on
       every cycle. Of two read-back words held together, the second comes
       out as ``3000000000000000``, not ``5000000200004000``. In the netlist
       ``scan_en`` is also every scan flop's scan enable (reasoning). At
       power-up with ``trst_n`` never low and ``tck`` stopped, ``scan_en`` is
       unknown after ``rst_n``. The lane clocks are then unknown, 44,121 unknowns
       (frozen RTL 298,956). This contradicts the interface specification
       (Resets), where ``rst_n`` "clears both domains in any state of the
       TAP".
     - high
     - ``tb_rv1_top +case=scan_stop +stall`` against ``+case=idle +stall``;
       ``+case=notrst``; ``tb_rv1_dft +case=powerup``
     - broken
   * - RV1-2
     - A memory-test request whose Update-DR falls while ``rst_n`` is low is
       silently dropped. The frozen RTL took it. The TAP completes the DR
       scan and gives no sign. The specification (interface, Where requests
       meet) covers only a request still in its handshake and one in the
       ``tck`` cycle of release, so this outcome is unstated. The statement of
       work (Deliverables and completion) asks for the outcome where requests
       meet, and that no port accepts a transfer while the logic behind it is
       in reset.
     - medium
     - ``tb_rv1_dft +case=held``: 0 request pulses after release (frozen 1)
     - broken (specification)
   * - RV1-3
     - If ``tck`` is stopped during ``rst_n``, the first MBIST_STATUS capture
       after release reads ``done`` 1 and fail ``0004``. These are values that
       ``rst_n`` cleared in the core. The ``tck``-side synchronisers are reset
       by ``trst_n`` only and need 2 ``tck`` edges to follow. The
       specification says that ``rst_n`` clears ``busy``, ``done`` and the
       flags. The same occurs on the frozen RTL. The statement of work asks
       for an access in the first cycle after each reset.
     - low
     - ``tb_rv1_dft +case=status``
     - broken
   * - RV1-4
     - When ``rst_n`` ends test mode, the static multiplexers cut a clock
       pulse. In 40 random phases in Shift-DR, 20 gave a ``core_clk`` pulse
       under 3.28 ns (shortest 0.58 ns). In RTL no ``core_clk`` rising edge
       came with ``core_rst_n`` not 0 (0 of 40). On silicon the runt pulse and
       the reset both come from the ``test_mode`` net. Which one reaches a flop
       first is set by the clock and reset trees (reasoning). Reset flops are
       cleared in either case. Non-reset flops and SRAMs may take the runt
       pulse, and the specification already leaves buffer and codebook
       contents undefined. The words "while the resets are held" do not hold
       at every flop.
     - low
     - ``tb_rv1_dft +case=runt``
     - holds as specified
   * - RV1-5
     - ``rst_n`` rising at the falling ``tck`` edge in Update-IR with SCAN: in
       RTL test mode is set for release at -20 to 0 ns and not set for +2 to
       +20 ns. The specification rules the case out ("``rst_n`` must be
       high while SCAN is loaded") but gives no margin. On silicon a
       release inside the recovery window can leave ``test_mode`` metastable,
       and it drives the clock multiplexers' select and the reset ORs with no
       synchroniser (reasoning). The recovery and removal checks of ``rst_n``
       at the two TAP flops (``tck`` falling and rising) are new. Their
       constraints were not read and no timing run was made here.
     - low
     - ``tb_rv1_dft +case=update``; timing not tested
     - holds (RTL); timing not tested
   * - RV1-6
     - Text left as before the ECO. The DFT notes (Scan through the TAP) and
       the specification (TAP, Scan) still say "While SCAN is the
       instruction, test mode is 1", and the former also says that
       ``scan_en`` is 1 in Shift-DR while SCAN is the instruction. After
       ``rst_n`` the instruction is SCAN with test mode 0. The specification
       (TAP, Scan) lists the first synchroniser stages as the only non-scan
       registers besides the TAP. The DFT notes put the sample side's third
       stage in no chain. The header of ``tdec_dft.sv`` keeps the old
       wording.
     - low
     - reading
     - broken (documents)
   * - RV1-7
     - Minimum-length resets (235 ns) from a random start state, alone and
       together, in traffic and across the memory-test handshake.
     - --
     - reset bench on the copy, seeds 17 to 48 of ``rst``, ``both``,
       ``edge3``, ``trst`` and 5 to 12 of ``mbist_rst``, ``mbist_both``,
       ``mbist_trst``: 152 of 152 pass (41 s, 3 threads)
     - holds
   * - RV1-8
     - A new request after ``rst_n`` with ``tck`` stopped while both acknowledge
       stages were 1. A new request needs at least 3 ``tck`` edges, and the
       synchroniser clears in 2.
     - --
     - ``tb_rv1_dft +case=stale``: second request taken (2 pulses of 2)
     - holds
   * - RV1-9
     - ``trst_n`` and ``rst_n`` together. The clear is the AND of the two,
       and Test-Logic-Reset sets 0 as the next state, so release is not a race.
       The sample port has no ready, and beats in reset and on the first 3
       edges after release are ignored.
     - --
     - reset bench ``both`` and ``edge3`` seeds 1 to 48 pass (RV1-7 and the
       ECO's own 1 to 16)
     - holds
   * - RV1-10
     - Reset-domain crossing from the asynchronous clear of ``test_mode`` into
       ``scan_en``, ``test_clock_enable`` and ``tdo`` (``trst_n`` only). A
       metastable capture there is harmless while the core is in reset and
       the multiplexers select the functional clocks. What stays after
       release is RV1-1.
     - --
     - reasoning
     - holds, but see RV1-1
