Trial GS1: cause of R3b's block gatesim failure (final netlist, clean run)
==========================================================================

Run R3b's block sign-off gave ``FAIL gatesim 23 of 24 items passed``: the
final netlist fails ``test=clean`` from all four starts. The first error is
``[425365000] ERROR offered word changed from 100128c0842082008 to
00812800246082010 before it was taken``. The synthesised netlist passes.

Cause
-----

The scan multiplexers follow ``scan_en``, as they must. The bench's SCAN
steps of the clean run (trial M4, commit 405d8df) expect functional
operation on the Shift-DR edges. Only the RTL gives it: the RTL has no chain,
and its ``scan_en`` only opens the clock gates. In the final netlist, and in
silicon, every Shift-DR edge shifts the chain (doc/dft.rst, "A pattern is one
DR scan of the total chain length"). This is no race and no netlist defect.

Evidence
--------

- ``flat.sv`` (sign-off's flattened final netlist) has 5,625 scan flops. Each
  has ``SCE`` on ``scan_en$_DFF_NN0_`` (net ``n_so40637``). The ``[[inserted]]``
  pin holds (``sg13g2_sdf*/SCE``, ``_54727_/A1``) are not in the simulated
  netlist. 'signoff help logic' places those holds in the functional-mode
  comparison; 'the other modes are for the project to test'.
- A probe bound into copies of the RTL bench and of the final netlist's
  gatesim (commands from the ``.cmd`` files; seed 1) prints block registers
  at each falling ``tck`` edge in SCAN. Both agree through the capture edge
  (rising ``tck`` at about 424,962 ns, ``scan_en`` 0): ``u_ingest.pin_valid``
  takes the beat on the sample root in both.
- They part at the first shift edge (about 425,012 ns, ``scan_en`` 1), on
  both roots at once. RTL: ``u_ingest.u_fifo.wr_gray`` 7 to 5,
  ``u_report.stored_count`` 0 to 0. Netlist: ``wr_gray`` 7 to 1,
  ``u_ingest.u_fifo.rd_pointer`` 5 to 9, ``stored_count`` 0 to 3, and
  ``m_axis_tdata`` changes.
- Each of these takes its scan input from a flop on its own root.
  ``u_report.stored_count[1]`` takes ``m_axis_tlast`` (both on the core root
  net): over the first 8 shift edges it repeats ``m_axis_tlast`` one edge later.
  ``wr_gray[0]`` takes ``wr_gray[1]`` (both on the sample root net).
- The word ``100128c0842082008`` is chain data, offered at the 7th shift
  edge and changed at the 8th. The ``clk`` monitor sees it at 425,365 ns.
- The simulated netlist has no buffer on either root. The flattening leaves
  4,997 flops on the core mux's output, 187 on the sample mux's output and
  448 on the 8 report gates. The 5 ``sample_tap`` buffers and the trees are
  not in it. Both roots are one multiplexer from the same gated ``tck``
  net.
- Diagnostic only, not a sign-off result: the same copy with the 5,625 scan
  multiplexers' selects tied to 0 passes ``test=clean`` from all four starts
  (11 stream words in order). The zero-delay roots are unchanged in that copy.

Shift-mode timing (R3b, ``timing/shift``) times these scan-input paths:
worst hold +0.022 ns (fast corner, ``s_axis_tdata[9]`` to
``u_ingest.pin_data[9]``), +0.137 ns (slow corner,
``u_report.entry[288]/SCD``).

Open
----

- The clean run's SCAN read-back and stream steps fail on any scan-inserted
  netlist. They stay a listed miss of ``tdec_top:gatesim``.
- Four of M4's six block kills rest on those steps (test clock enable,
  sample root's test clock, ingest gap flag, report entry 3's gate). They
  are seen through Shift-DR edges, which are functional in the RTL alone.
- Untested idea: Capture-DR to Exit1-DR (``tms`` 1 in Capture-DR) gives one
  functional ``tck`` edge with ``scan_en`` at 0 in both RTL and netlist.
