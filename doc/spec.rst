Chugach-TDEC specification
==========================

Chugach-TDEC decodes binary phase-coded tags in a telemetry receiver. Complex
8-bit samples arrive on a 16-bit AXI4-Stream, one window of 2,048 samples at a
time. For each window the block searches every delay bin and Doppler lane for
the strongest tag, tracks its carrier across the pulse train, matches the pulse
polarities against a codebook of 1,024 IDs, subtracts the decoded tag from the
stored samples and searches again for a second, weaker tag. Results leave as
64-bit report words on a second AXI4-Stream.

The requirements are the statement of work (Chugach-TDEC: statement of work,
sections Scope, Function, Physical requirements, Targets, Known risks,
Deliverables and completion). The block's levels, units and floorplan follow
the architecture plan (Chugach-TDEC architecture). Where this document is more
detailed than either, it is the reference for the RTL, the reference model
(``model/tdec_model.py``) and the testbench. What is seen at the ports and
registers is specified in the interface specification (Chugach-TDEC
interface), and the floorplan in the floorplan notes (Chugach-TDEC
floorplan).

.. contents::
   :local:
   :depth: 1

Signal format
-------------

A tag sends 16 pulses, 128 samples apart. Each pulse is a 31-chip binary phase
code at two samples per chip, 62 samples long. The code is the m-sequence
``CODE = 31'h167C6EA1``: chip ``i`` has weight +1 where bit ``i`` is 1 and -1
where it is 0. The matched-filter template is ``t[k] = chip[k/2]`` for
``k = 0..61``. The polarity of pulse ``p`` (+1 or -1) is bit ``p`` of the tag's
16-bit codeword, 1 meaning +1.

A sample is ``{I[7:0], Q[7:0]}`` in two's complement, ``I`` in ``tdata[15:8]``.

Parameters and fixed sizes
--------------------------

============================  =======================================================
Name                          Value
============================  =======================================================
``LANES``                     8 Doppler lanes, banks and tiles (range 6 to 10)
Window                        2,048 samples (two windows and spill in a 4,096-sample store)
Spill                         61 samples past the window's end
Positions per pass            2,048 (delay bin ``n mod 128``, pulse ``n div 128``)
Codebook                      1,024 codewords of 16 bits
Phase unit                    1/65,536 of a turn (16-bit binary angle), unless stated
============================  =======================================================

Clocks and resets
-----------------

The three clocks are asynchronous to each other. The sample stream crosses into
``clk`` through the ingest FIFO only. The TAP crosses into ``clk`` for MBIST start
and status through two-stage synchronisers and a request/acknowledge handshake.

``rst_n`` is synchronised separately in the ``clk`` domain (two flops) and the
``s_axis_aclk`` domain (three flops), with asynchronous assert. The TAP is reset
by ``trst_n`` and by five ``tms``-high cycles. In test mode the synchronised
resets are held inactive. ``rst_n`` low also clears the TAP's registers that
drive the core (test mode, scan enable, the test clock enable and the
memory-test request) and the ``tck``-side status synchronisers, so that it acts
in any TAP state and the first status read after it shows the cleared core.
Release 1.3's netlist has two flops on the sample side, and there ``rst_n``
leaves all of these alone (Chugach-TDEC interface, Resets).

The reset behaviour seen at the ports is in the interface specification
(Chugach-TDEC interface, Resets).

Clock structure
~~~~~~~~~~~~~~~

``clk`` (137 MHz), ``s_axis_aclk`` (up to 17.0 MHz) and ``tck`` (20 MHz)
enter on the west edge. In ``tdec_dft`` each of ``clk`` and ``s_axis_aclk``
passes a clock multiplexer (``u_core_clock_mux``, ``u_sample_clock_mux``)
that selects the test clock in test mode. The core root clocks every
register of the core, the eight tiles and all 13 SRAMs. The sample root
clocks only the sample pins' registers and the write side of the ingest
FIFO. The TAP's registers take ``tck`` directly, and ``tdo`` leaves on its
falling edge.

Three kinds of clock gate sit behind the ``tdec_clock_gate`` wrapper
(``sg13g2_slgcp_1``): one in each lane tile (``clock_enable``), one for each
entry of the report FIFO, and the test clock gate on ``tck``. ``scan_en``
drives the test enable of every functional gate, so that all are open while
the chains shift.

The crossings go through two wrappers, ``tdec_sync`` (two flops) for the
ingest FIFO's 4-bit Gray write pointer and for the memory test's request,
acknowledge, ``busy``, ``done`` and fail levels, and ``tdec_reset_sync`` for
``rst_n`` in each functional domain (``STAGES`` = 3 on the sample side). The
FIFO's 8 entries stay in the write domain, and the read side takes an entry
only after the synchronised pointer shows it written.

The clock tree is built with the kit's fanout limit of 8 and a buffer at
least every 100 um. It is built with test mode free, so that ``tck``'s
branch to the TAP is balanced against the core's registers, which ``tck``
reaches through the test clock gate and the multiplexers. The sample root's
test input is then delayed until its registers meet ``tck`` within 0.15 ns
of the core root's mean, and a register clock pin more than 250 um from its
leaf buffer gets a buffer of its own. The design for test notes
(Chugach-TDEC design for test, The test clock tree) give the reasons, and
the integration notes (Chugach-TDEC integration notes, Clocks) the
latencies.

Decode
------

A decode runs, for each window in order:

1. Pass 1 runs over the window (bank words 0 to 127).
2. Peak 1 finds the best lane ``h1``, bin ``d1`` and value ``v1``.
3. Track and score run on lane ``h1`` at bin ``d1``.
4. The canceller subtracts the tag.
5. Pass 2 runs (bank words 128 to 255), leaving out bins ``d1-1..d1+1``
   (modulo 128) of lanes ``h1-1..h1+1``.
6. Peak 2 finds ``h2``, ``d2`` and ``v2``, and track and score run on ``h2``
   if ``v2 >= THRESH``.
7. The report packet is sent.

If ``v1 < THRESH``, the decode ends after peak 1 with the window-end word.

A decode starts when its window's last sample is in the store and the previous
decode has ended.

Pass
~~~~

The pass shifts samples ``0..2108`` of the window through the delay line, one per
two cycles. Each sample part is first clipped to -127..127. After sample
``i >= 61`` has entered, the line holds ``x[n..n+61]`` for position ``n = i - 61``.
The segment sums at position ``n`` are, for each part separately,

    ``S_j(n) = sum over k in segment j of t[k] x[n+k]``

with segments ``k = 0..15``, ``16..31``, ``32..47`` and ``48..61``. Each is 13 bits
signed. The four complex sums, the bin ``n mod 128``, the pulse ``n div 128`` and
the pass are broadcast to every lane. Positions come in pairs ``2m, 2m+1``
two cycles apart, and pairs are at least four cycles apart.

In lane ``h`` with phasors ``w_j`` (5 bits signed a part):

    ``y = sum over j of w_j S_j``  (complex product; 19 bits signed a part)

    ``yq = clamp(round(y / 2^s), -511, 511)``, with ``s = METRIC_SHIFT`` and
    ``round(v / 2^s) = (v + 2^(s-1)) >> s`` (arithmetic shift; ``v`` itself for
    ``s = 0``)

    ``metric = yq.re^2 + yq.im^2``  (20 bits)

The bank word of the bin is ``metric`` for pulse 0 and
``min(2^24 - 1, old + metric)`` for pulses 1 to 15. Bits 31:24 are written as 0.
During pulse 15 the lane keeps its running peak: the largest new value and its
bin, the first (lowest bin) among equals, over bins not left out. A lane whose
bins are all left out reports value 0 and bin 0.

The peak unit takes the largest lane peak, the lowest lane among equals.

Track
~~~~~

Track replays the 16 pulse positions ``n_k = d + 128 k`` through the matched
filter. The chosen lane returns its ``y_k``, and the top keeps the segment sums
``S_j,k``. All angles below are 16-bit binary angles, and all arithmetic on them
is modulo 65,536. ``wrap(a)`` is ``a`` read as signed 16 bits.

*CORDIC.* ``cordic(x, y)`` returns an angle and a magnitude. If ``x < 0`` the
vector is negated and the angle starts at 32,768, else at 0. Then for
``i = 0..13``: if ``y >= 0``, ``(x, y, z) = (x + (y >>> i), y - (x >>> i), z + A_i)``,
else ``(x - (y >>> i), y + (x >>> i), z - A_i)``, with
``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``.
The angle is the start plus ``z``, and the magnitude is the final ``x`` (gain 1.6468).
Arithmetic is 28 bits signed.

*Trigonometric table.* ``COS[i] = round(127 cos(2 pi i / 256))`` and
``SIN[i] = round(127 sin(2 pi i / 256))`` for ``i = 0..255``. The table index of
an angle ``a`` is ``idx(a) = ((a + 128) >> 8) mod 256``.

The lane removes its frequency within a pulse but not from pulse to pulse.
``y_k`` therefore turns by the lane step ``L = 64 o DPHI`` (modulo 65,536) a
pulse on top of the residual, where ``o`` is the lane offset. The phase of
``y_k`` is the carrier phase at the first sample of the pulse for the lane's
part and at its centre for the residual.

Per pulse ``k``:

* ``(alpha_k, rho_k) = cordic(y_k.re, y_k.im)`` and ``r_k = rho_k >> 6`` (14 bits).
* ``C += sum over j = 0..2 of S'_j+1 conj(S'_j)``, with ``S' = S >>> 4`` for each
  part (23 bits signed a part).

After the 16 pulses:

1. Coarse estimate. ``theta_c = angle of cordic(C)`` is the phase step over
   16 samples, and ``delta_c = 8 wrap(theta_c - 8 o DPHI)`` is the residual
   step a pulse, kept signed (19 bits).
2. Fine estimate. ``F = sum over k = 0..14 of (COS[i_k], SIN[i_k])`` with
   ``i_k = idx(2 (alpha_k+1 - alpha_k - L))``; ``theta_f = wrap(angle of cordic(F)) >>> 1``.
3. Preferred half turn. ``m_c = 1`` if ``|wrap(delta_c - theta_f)| > 16384``, else 0.
4. Phase loop. It starts at ``phi = beta_0``, with
   ``beta_k = alpha_k - k (theta_f + L)``. For ``k = 0..15`` it takes
   ``e = wrap(beta_k - phi)``. If ``-16384 <= e < 16384``, then ``b_k = +1``
   and ``e' = e``, else ``b_k = -1`` and ``e' = wrap(e + 32768)``. Then
   ``phi = phi + (e' >>> g)`` with ``g = TRACK_GAIN``.
5. Soft polarities. With ``u = max(0, bitlength(max r_k) - 7)``,
   ``s_k = b_k ((r_k >> u) COS[idx(e'_k)]) >> 7`` (8 bits signed). The
   magnitude is shifted before the sign is applied.
6. Per-pulse phase. ``P_k = alpha_k + 32768 [b_k = -1]``.
7. Amplitude. ``A = min(255, (sum of r_k * K[|o|]) >> 16)`` with
   ``K = 171, 172, 175, 181, 189, 200, 215, 235, 261, 296`` for ``|o| = 0..9``.
   ``K`` is 171 over the coherent gain of the segments at the lane frequency
   (``DPHI`` = 512), so that ``A`` is the sample amplitude in every lane.

Score
~~~~~

The scorer reads the codebook, four codewords a word, and for each codeword
index ``i`` with bits ``c`` (``c_k = +1`` where bit ``k`` is 1):

* ``corr_0 = sum of s_k c_k`` and ``corr_1 = sum of s_k c_k (-1)^k``;
* ``m_i = m_c`` if ``|corr_m_c| >= |corr_(1-m_c)|``, else ``1 - m_c``;
* ``v_i = |corr_m_i|``, and ``sign_i = 1`` if ``corr_m_i < 0``.

The best index has the largest ``v_i``, the lowest index among equals. The
second-best is the next in that order. The report gives the best index, its
sign and ``m``, and both values. A codeword and its complement are the same tag.

A codebook write takes the port in the cycle it arrives, and the scorer
repeats the read it lost. A search that overlaps a write to codeword ``i`` may use the old or
the new value of ``i`` (design review SR-5). Every other codeword is read as stored.

Cancel
~~~~~~

The canceller regenerates the pass-1 tag and subtracts it from the store. With
``m``, ``sign`` and codeword ``c`` from the scorer, for pulse ``k``:

    ``sigma_k = c_k (sign ? -1 : 1) (m and k odd ? -1 : 1)``

the residual step a pulse, unwrapped next to the coarse estimate,

    ``R = delta_c + wrap(theta_f + 32768 m - delta_c)``  (20 bits signed).

For ``t = 0..61`` the phase in 1/2^24 turn is

    ``psi = 256 P_k + 128 o DPHI t + 2 R (t - 31)``  modulo 2^24,

the index ``q = ((psi + 32768) >> 16) mod 256``, and

    ``r = (A sigma_k chip[t/2] (COS[q], SIN[q]) + 64) >>> 7``

    ``x = clamp(x - r, -128, 127)`` for each part.

Sample ``n = d1 + 128 k + t`` of the window is changed only if ``n < 2048`` or the
window is continued. Other samples of the touched words keep their value.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - pass 1 (2,109 samples at 2 cycles, and fill)
     - 4,240
   * - peak 1, track 1 (16 pulses of about 24 cycles, estimates), score 1 (256 reads)
     - 800
   * - cancel (16 pulses of about 17 words, read and write)
     - 600
   * - pass 2
     - 4,240
   * - peak 2, track 2, score 2, report
     - 810
   * - total, against 12,000
     - 10,690

The testbench prints ``FIGURE decode_cycles N``: the largest number of core cycles
from the sample clock edge that delivers a window's last sample to the core
clock edge on which that window's end word is taken. Because it includes the
FIFO crossing, it is a little above the decode itself.

Design for test
---------------

**TAP.** IEEE 1149.1, 4-bit instruction register.

============  ======  ===========================================================
Instruction   Code    Data register
============  ======  ===========================================================
IDCODE        0001    32 bits, ``0x1DEC0001``, selected after reset
BYPASS        1111    1 bit, also for the unused codes
SCAN          0010    the scan chains in series, which sets test mode
MBIST_CTRL    0011    1 bit, and Update-DR with 1 requests a memory test
MBIST_STATUS  0100    ``{fail[5+LANES-1:0], done, busy}``, LSB first out
============  ======  ===========================================================

**Scan.** Update-IR with SCAN sets test mode, with the clock roots and resets
set as in Clocks and resets. Test-Logic-Reset and ``rst_n`` clear it, and after
``rst_n`` the instruction can be SCAN with test mode 0. The test clock is ``tck`` through a
clock gate (``sg13g2_slgcp_1``) that is open only in Shift-DR and Capture-DR.
A pattern therefore gets one capture edge. Scan enable is a TAP register on
the falling edge of ``tck``, 1 in Shift-DR in test mode. All registers are
scan flops except the TAP registers, the ``tck``-side synchronisers, the first
stages of the other synchronisers and the sample side's third reset stage,
which end no chain. Each lane tile has ``scan_in``, ``scan_out``,
``scan_en`` and ``test_mode`` ports, and the flow stitches them.

**MBIST.** One March C- controller in the ``clk`` domain drives all 5 + ``LANES``
macros through their ``A_BIST_*`` pins with a solid background. Each macro has a
local comparator and a sticky fail flag. A request from the TAP is taken only
while no decode runs. ``A_MEN`` and ``A_BIST_MEN`` are held at 0 for a cycle
either side of each change of ``A_BIST_EN``. The test takes about 2,600 cycles.
Fail bits 0 to 3 belong to the sample buffer, bit 4 to the codebook and bit
5 + h to lane ``h``.

Unit interfaces
---------------

The internal ports below are the contract between units. All are in the ``clk``
domain unless stated. ``valid`` strobes are one cycle wide.

*Lane tile* ``tdec_lane`` (hardened once, placed ``LANES`` times):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock (ungated) and synchronised reset
   * - ``lane_offset``
     - in
     - 5
     - ``2h - (LANES-1)``, signed, tied at the top, selects phasor reset values
   * - ``clock_enable``
     - in
     - 1
     - opens the lane's clock gate (pass, track on the chain, MBIST, phasor write)
   * - ``bc_valid``
     - in
     - 1
     - broadcast present
   * - ``bc_replay``
     - in
     - 1
     - 1 in track: no bank access
   * - ``bc_pass``
     - in
     - 1
     - 0 first pass, 1 residual pass
   * - ``bc_pulse``, ``bc_bin``
     - in
     - 4, 7
     - position
   * - ``bc_sum``
     - in
     - 104
     - ``S_j`` re at ``[26j+12:26j]``, im at ``[26j+25:26j+13]``
   * - ``metric_shift``
     - in
     - 4
     - held ``METRIC_SHIFT``
   * - ``phasor_we``, ``phasor_addr``, ``phasor_data``
     - in
     - 1, 3, 5
     - shadow phasor write (``addr = 2j + q``)
   * - ``phasor_load``
     - in
     - 1
     - copy shadow phasors into use
   * - ``exclude``, ``exclude_bin``
     - in
     - 1, 7
     - leave out bins ``exclude_bin-1..+1`` of this pass's peak
   * - ``peak_value``, ``peak_bin``
     - out
     - 24, 7
     - registered running peak, final two cycles after pulse 15's last write
   * - ``track_select``
     - in
     - 1
     - this lane puts its ``y`` on the chain
   * - ``chain_in_valid``, ``chain_in``
     - in
     - 1, 38
     - tracking chain from the previous lane (``{im, re}``, 19 bits each)
   * - ``chain_out_valid``, ``chain_out``
     - out
     - 1, 38
     - registered chain to the next lane
   * - ``bist_*``
     - in
     - various
     - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[7:0]``,
       ``bist_data`` (write background bit), ``bist_compare``, ``bist_expect``,
       ``bist_clear`` (the comparator sits in the macro wrapper)
   * - ``bist_fail``
     - out
     - 1
     - sticky comparator flag
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 1
     - scan (``test_mode`` holds the bank enables off)
   * - ``scan_out``
     - out
     - 1
     - scan, tied low in the RTL and stitched by the flow

Bank and peak timing. The bank port runs read, read, write, write for each
pair of positions. A bin's read-modify-write takes two cycles: the macro's read
data is registered (as 0 for pulse 0), then the saturating 24-bit add drives
the macro's write inputs in the next cycle. The peak compare runs one cycle
behind the write. The written value, its bin, the candidate flag and the peak
clear are registered once more, and the 24-bit compare and the peak update take
the cycle after. Clear and compare keep their order.

The last write of a pass is 7 cycles after the last broadcast, and
``peak_value`` and ``peak_bin`` are final 9 cycles after it. The sequencer's
drain (``DRAIN`` = 16 cycles after the matched filter's ``done``) keeps the
lane clocks running until 17 cycles after the last broadcast. The peak unit
reads lane 0 at the earliest 19 cycles after it.

*Matched filter* ``tdec_mf``:

=====================  ===  =====  ==============================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==============================================================
``pass_start``         in   1      start a pass over the window at ``base``
``pass_id``            in   1      pass number, copied to ``bc_pass``
``base``               in   12     window base sample address (multiple of 4)
``spill_known``        in   1      the continuation decision is made
``spill_continued``    in   1      the window is continued (spill is read, else zero)
``replay_start``       in   1      replay one position ``replay_pos`` (track)
``replay_pos``         in   11     position ``n`` (0 to 2047) within the window
``busy``, ``done``     out  1      ``done`` pulses once after the last broadcast of a pass or replay
``rd_valid``           out  1      word read request to the sample buffer
``rd_addr``            out  10     word address in the store
``rd_ready``           in   1      request taken this cycle
``rd_data_valid``      in   1      read data present (three cycles after ``rd_ready``)
``rd_data``            in   64     four samples, sample ``4w+q`` at ``[16q+15:16q]``
``bc_*``               out         broadcast, registered (see the lane ports)
=====================  ===  =====  ==============================================================

The matched filter waits for ``spill_known`` before it takes a word that holds a
spill sample. Spill samples read zero when ``spill_continued`` is 0.

*Tracker* ``tdec_track``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``start``
     - in
     - 1
     - track the tag at bin ``bin`` in the selected lane
   * - ``bin``
     - in
     - 7
     - ``d``
   * - ``lane_offset``
     - in
     - 5
     - ``o`` of the selected lane
   * - ``dphi``, ``gain``
     - in
     - 16, 3
     - held ``DPHI`` and ``TRACK_GAIN``
   * - ``replay_start``
     - out
     - 1
     - to the matched filter, with ``replay_pos`` (11)
   * - ``replay_done``
     - in
     - 1
     - matched filter ``done``
   * - ``bc_valid``, ``bc_sum``
     - in
     -
     - the matched filter's broadcast (for ``S_j,k``)
   * - ``chain_valid``
     - in
     - 1
     - end of the tracking chain
   * - ``chain_data``
     - in
     - 38
     - ``y_k`` as ``{im, re}``
   * - ``done``
     - out
     - 1
     - results valid until the next ``start``
   * - ``soft_values``
     - out
     - 128
     - ``s_k`` at ``[8k+7:8k]``
   * - ``half_turn``
     - out
     - 1
     - ``m_c``
   * - ``theta_f``
     - out
     - 16
     -
   * - ``delta_c``
     - out
     - 19
     - coarse residual step a pulse, signed
   * - ``phase``
     - out
     - 256
     - ``P_k`` at ``[16k+15:16k]``
   * - ``amplitude``
     - out
     - 8
     - ``A``

Counts. After ``start`` the tracker asks for 16 replays, one with
``start`` and one after each ``replay_done`` until 16 are asked. It takes the
first 16 broadcasts (``bc_valid``) after ``start`` as ``S_j,k`` for ``k = 0..15``,
and the first 16 chain words (``chain_valid``) as ``y_k``. It ignores any later
broadcast, chain word or ``replay_done`` until the next ``start``. A 17th of
either changes no result and does not delay ``done``. The block sequencer
shows the tracker only the 16 replays it asked for, but the tracker does not
rely on it.

*CORDIC* ``tdec_cordic`` (inside the tracker, ``cordic(x, y)`` of Track):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronised reset, asynchronous assertion
   * - ``start``
     - in
     - 1
     - take ``x_in`` and ``y_in`` and start a run
   * - ``x_in``, ``y_in``
     - in
     - 28, 28
     - the vector, signed, read only in the cycle of ``start``
   * - ``busy``
     - out
     - 1
     - 1 in the 14 cycles after a ``start``, one iteration a cycle
   * - ``done``
     - out
     - 1
     - one cycle, 15 cycles after the ``start`` of the run that ended
   * - ``angle``, ``magnitude``
     - out
     - 16, 28
     - the run's angle and magnitude, valid with ``done`` and held until the
       next ``start``

A run gives one ``done``, and only a run that ends gives one. A ``start`` while
``busy`` abandons the run in flight, at any of its steps and its last one
(step 13) included, and starts a new run: the abandoned run gives no ``done``,
and the next ``done`` comes 15 cycles after the new ``start``, with the
result of the new vector. A ``start`` in the cycle of ``done`` leaves that
``done`` as it is. ``rst_n`` low sets ``busy`` and ``done`` to 0 at once and
holds them there. A run in flight at the reset is dropped and gives no
``done`` after release. The tracker needs this because it counts each ``done``
as the end of the job it started last (a pulse, the fine or the coarse
estimate). A ``done`` from an abandoned or reset run would be taken as the
result of that job.

*Scorer* ``tdec_score``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``start``
     - in
     - 1
     - search with ``soft_values`` and ``half_turn``
   * - ``soft_values``, ``half_turn``
     - in
     - 128, 1
     -
   * - ``rd_valid``
     - out
     - 1
     - codebook word request
   * - ``rd_addr``
     - out
     - 8
     -
   * - ``rd_ready``
     - in
     - 1
     - taken this cycle (0 when a codebook write has the port)
   * - ``rd_data_valid``
     - in
     - 1
     - three cycles after ``rd_ready``
   * - ``rd_data``
     - in
     - 64
     - codeword ``4w+q`` at ``[16q+15:16q]``
   * - ``done``
     - out
     - 1
     - results valid until the next ``start``
   * - ``best_index``
     - out
     - 10
     -
   * - ``best_code``
     - out
     - 16
     - the best codeword's bits
   * - ``best_value``
     - out
     - 12
     -
   * - ``best_sign``
     - out
     - 1
     -
   * - ``best_half_turn``
     - out
     - 1
     - ``m``
   * - ``second_value``
     - out
     - 12
     -
   * - ``second_index``
     - out
     - 10
     -

*Canceller* ``tdec_cancel``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``start``
     - in
     - 1
     -
   * - ``base``, ``bin``
     - in
     - 12, 7
     -
   * - ``continued``
     - in
     - 1
     - spill samples may be changed
   * - ``lane_offset``
     - in
     - 5
     -
   * - ``dphi``
     - in
     - 16
     -
   * - ``theta_f``
     - in
     - 16
     -
   * - ``delta_c``
     - in
     - 19
     - from the tracker
   * - ``half_turn``, ``sign``
     - in
     - 1, 1
     - from the scorer
   * - ``code``
     - in
     - 16
     - from the scorer
   * - ``phase``
     - in
     - 256
     - from the tracker
   * - ``amplitude``
     - in
     - 8
     -
   * - ``rd_valid``, ``rd_addr``, ``rd_ready``, ``rd_data_valid``, ``rd_data``
     -
     -
     - word read, as the matched filter's
   * - ``wr_valid``
     - out
     - 1
     - word write request
   * - ``wr_addr``
     - out
     - 10
     -
   * - ``wr_data``
     - out
     - 64
     -
   * - ``wr_mask``
     - out
     - 4
     - sample slots written
   * - ``wr_ready``
     - in
     - 1
     - write taken this cycle
   * - ``done``
     - out
     - 1
     -

*Sample buffer* ``tdec_sbuf`` takes each ingest write (``in_valid``,
``in_addr[9:0]``, ``in_data[63:0]``, ``in_mask[3:0]``) into a one-word holding
register and writes it in the next cycle, ahead of the other requests. An
ingest write is therefore not refused. The other requests share each macro in
this order: canceller write, matched-filter read, canceller read. The grants
are decoded per macro from the one-hot macro select of the held word and the
address bits of the requests. No address compare lies between the holding
register and the macro pins. Read data is registered beside each macro and
once more after the macro select, which gives the long wires to the matched
filter and the canceller a cycle each. A word is therefore presented three
cycles after its request is taken. The filter asks for its next word one
cycle earlier in the word to keep the pass rate. The canceller writes the
corrections of a word a cycle later to match, so that they still meet the
read data of that word. In MBIST the macros are driven by the ``bist_*``
signals, as in the lane.

*Codebook* ``tdec_cbook``. A configuration write (``cfg_we``,
``cfg_index[9:0]``, ``cfg_data[15:0]``) takes the port in the cycle it
arrives. A configuration read (``cfg_re``, ``cfg_index``) returns
``cfg_rdata`` with ``cfg_rvalid`` two cycles after the request and is served
before scorer reads. The scorer port is as above. Its word is registered
again beside the scorer, whose first stage is a long adder, and so arrives a
cycle after the word of a configuration read.

*DFT and clocks* ``tdec_dft`` holds the TAP and the clock and reset structure:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``s_axis_aclk``, ``rst_n``
     - in
     - 1
     - clock and reset pins
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - TAP pins
   * - ``core_clk``, ``sample_clk``
     - out
     - 1
     - the muxed roots
   * - ``core_rst_n``, ``sample_rst_n``
     - out
     - 1
     - synchronised resets, held inactive in test mode
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - TAP output
   * - ``test_mode``, ``scan_en``
     - out
     - 1
     -
   * - ``scan_chain_in``
     - out
     - 1
     - the serial input of the first chain
   * - ``scan_chain_out``
     - in
     - 1
     - the output of the last chain
   * - ``mbist_request``
     - out
     - 1
     - a ``clk``-domain pulse
   * - ``mbist_busy``, ``mbist_done``
     - in
     - 1
     - from the controller
   * - ``mbist_fail``
     - in
     - 5 + ``LANES``
     - from the controller

*MBIST controller* ``tdec_mbist`` has these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``start``
     - from ``mbist_request`` once the sequencer is idle
   * - ``busy``
     -
   * - ``done``
     - sticky until the next start
   * - ``bist_*``
     - the common outputs to all macros
   * - ``fail``
     - gathered from the flags of the macros

*Stream-side contracts.* The units ``tdec_ingest`` (sample side, FIFO, core-side
beat output), ``tdec_frame`` (framing, packing, continuation), ``tdec_cfg``
(registers), ``tdec_seq`` (decode control) and ``tdec_report`` meet on these
signals, all in the ``clk`` domain:

.. list-table::
   :header-rows: 1

   * - Signal
     - From -> to
     - Meaning
   * - ``beat_valid``, ``beat_data[15:0]``, ``beat_user``, ``beat_last``, ``beat_gap``, ``beat_ready``
     - ingest -> frame
     - one FIFO entry (``beat_gap`` marks an idle clock)
   * - ``cfg_valid``, ``cfg_data[15:0]``, ``cfg_last``
     - frame -> cfg
     - a configuration beat, in stream order
   * - ``flush``
     - cfg -> frame
     - one-cycle pulse for a ``FLUSH`` packet
   * - ``in_valid``, ``in_addr[9:0]``, ``in_data[63:0]``, ``in_mask[3:0]``
     - frame -> sbuf
     - word write, never refused
   * - ``window_ready``, ``window_base[11:0]``
     - frame -> seq
     - level, a complete window waits
   * - ``window_take``
     - seq -> frame
     - one-cycle pulse when the decode starts
   * - ``spill_known``, ``spill_continued``
     - frame -> seq, mf
     - decision for the window being decoded
   * - ``framing_valid``, ``framing_count[11:0]``, ``framing_ready``
     - frame -> report
     - framing-error word request
   * - ``samples_dropped[15:0]``
     - frame -> cfg, seq
     - saturating count
   * - ``settings_load``
     - seq -> cfg, lanes
     - copy shadow settings and phasors into use
   * - ``threshold[23:0]``, ``metric_shift[3:0]``, ``dphi[15:0]``, ``gain[2:0]``
     - cfg -> units
     - held settings
   * - ``phasor_we[LANES-1:0]``, ``phasor_addr[2:0]``, ``phasor_data[4:0]``
     - cfg -> lanes
     - shadow phasor write
   * - ``cb_we``, ``cb_re``, ``cb_index[9:0]``, ``cb_wdata[15:0]``, ``cb_rvalid``, ``cb_rdata[15:0]``
     - cfg <-> cbook
     - codebook write and read
   * - ``readback_valid``, ``readback_addr[11:0]``, ``readback_op[3:0]``, ``readback_data[15:0]``, ``readback_ready``
     - cfg -> report
     - read-back word request
   * - ``packet_valid``, ``packet_data[63:0]``, ``packet_last``, ``packet_ready``
     - seq -> report
     - a window's packet, one word a cycle
   * - ``reports_dropped[15:0]``
     - report -> cfg, seq
     - saturating count
   * - ``mbist_busy``
     - mbist -> frame, cbook, sbuf, lanes
     -
   * - ``seq_idle``
     - seq -> mbist
     - no decode runs

``frame`` does not take the beat that follows a window's last sample until
``seq`` has answered ``window_ready`` with ``window_take``. Settings are therefore
those of every packet that ended before the window's last sample. ``report``
takes a packet from ``seq`` whole: once its first word is taken, ``packet_ready``
stays 1 until the last, and framing and read-back words wait. The report FIFO
drops words only at the limit of its output side. A word offered when the
FIFO is full is dropped and counted, and ``packet_ready`` is then still 1.
