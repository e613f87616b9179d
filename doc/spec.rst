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

This text describes revision B's RTL (Chugach-TDEC revision B: area
recovery). Where a figure or a structure is release 1.4's, the text says so.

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

Every clock gate sits behind the ``tdec_clock_gate`` wrapper
(``sg13g2_slgcp_1``). There are four kinds:

- In each lane tile, the tile's gate (``clock_enable``), and behind it 13
  gates in place of enable multiplexers: two that open at stage 1 and stage 3
  of a position (the tags, the candidate flag and the metric register), one
  for each of the 8 pending phasor registers, one for the shadow phasors, one
  for the phasors in use, and one in the bank for the peak registers, which
  opens for a clear or an update. That is 14 gates a tile. The tile's gate,
  the pending, shadow and in-use gates and the peak gate are also open while
  the tile's ``rst_n`` is low, so that their registers, which have an
  asynchronous reset, also take it at a clock edge: a reset already low when
  a simulation starts gives no falling edge.
- In the matched filter, one gate for each of the delay line's 8 columns
  (``u_line.gen_column[b].u_gate``), open while its byte enters.
- In the report FIFO, one gate for each of its 7 stored entries.
- The test clock gate on ``tck`` (``u_test_clock_gate`` in ``tdec_dft``).

``scan_en`` drives the test enable of every functional gate, so that all are
open while the chains shift. Release 1.4 had the lane tile's gate, the report
FIFO's gates and the test clock gate only.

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
3. Track and score run on lane ``h1`` at bin ``d1``. The tracker may move
   ``h1`` to the lane of the tag's frequency (Track, Alias).
4. The canceller subtracts the tag.
5. Pass 2 runs (bank words 128 to 255), leaving out bins ``d1-1..d1+1``
   (modulo 128) of each lane ``h`` whose distance ``k = |h - h1|`` is 0 or 1,
   or lies within one of a distance at which lanes are images (``k - 1``,
   ``k`` or ``k + 1`` in ``1..LANES-1``; Track, Alias). Lanes do not wrap.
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
signed on the broadcast. Since a segment adds at most 16 clipped parts with
weights of +-1, each lies in -2,032..2,032, and the lane tile keeps 12 bits a
part. The four complex sums, the bin ``n mod 128``, the pulse ``n div 128`` and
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
Arithmetic is 28 bits signed. The tracker's copy of the CORDIC has a 25-bit
state and gives the same results: every vector it turns has parts within 23
bits signed (the coarse sum ``C``, ``C - C3`` and ``C8``; ``y_k`` has 19 bits
and ``F`` 12), so no state value reaches 2^24.

*Trigonometric table.* ``COS[i] = round(127 cos(2 pi i / 256))`` and
``SIN[i] = round(127 sin(2 pi i / 256))`` for ``i = 0..255``. The table index of
an angle ``a`` is ``idx(a) = ((a + 128) >> 8) mod 256``. The RTL
(``tdec_trig_rom``) forms both tables from one quarter wave, ``Q[j] = COS[j]``
for ``j = 0..64``, by symmetry, and its generator checks all 256 entries of
each. The tracker holds the one table of the decode, and the canceller reads
it once the tracker is done.

The lane removes its frequency within a pulse but not from pulse to pulse.
``y_k`` therefore turns by the lane step ``L = 64 o DPHI`` (modulo 65,536) a
pulse on top of the residual, where ``o`` is the lane offset. The phase of
``y_k`` is the carrier phase at the first sample of the pulse for the lane's
part and at its centre for the residual.

Per pulse ``k``:

* ``(alpha_k, rho_k) = cordic(y_k.re, y_k.im)`` and ``r_k = rho_k >> 6`` (14 bits).
  The tracker adds the full ``r_k`` into the amplitude's sum as the pulse
  comes in, and then stores it as a 3-bit scale ``e_k`` and a 7-bit mantissa
  ``r_k >> e_k``, which give ``r_k >> u`` of step 5 exactly.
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

*Alias.* A segment sum covers 16 samples, so frequencies fs/16 apart give the
same steps from segment to segment. A lane whose centre lies a nonzero multiple
of fs/16 (4,096 a sample) from a tag's sees the tag too, and peak 1 can pick it.
Lanes ``k`` apart (``k`` = 1 to ``LANES - 1``) are
*images* of each other when ``v = k DPHI`` is at least 2,048 and
``2 |w| <= DPHI``, with ``w = ((v + 2048) mod 4096) - 2048``: their centres
lie within half a spacing of a nonzero multiple of fs/16. The tracker finds
this for each ``k``, one a cycle after each start, from the held ``DPHI``.
Images exist once ``(LANES - 1/2) DPHI`` reaches 4,096: at ``LANES`` = 10
from ``DPHI`` = 432, at 8 from 547, at 6 from 745. At ``DPHI`` = 512 lanes 8
apart are images, at ``LANES`` 9 and 10. A tag can alias once
``LANES DPHI`` exceeds 4,096 (a span over fs/16), image or not: at ``LANES`` = 8
and ``DPHI`` = 546 peak 1 can pick the far edge lane, and the step below moves
the tag back. The step below finds the sample step within +-fs/16. It is
specified while ``LANES DPHI`` is at most 6,500: edge lanes then keep their
tags in peak 1, and the step places tags near a lane's centre in their own
lane (design review RB7-2). Above that the lane reported is not specified.

The matched filter also gives, for segments ``j`` = 0 to 2, the half sums

    ``U_j(n) = sum over k = 16 j .. 16 j + 7 of t[k] x[n+k]``

the sum over the segment's first 8 clipped samples (as in Pass), each part
(12 bits signed; ``|U_j| <= 1,016``), broadcast with ``S_j`` to the tracker
alone (``bc_half``). ``V_j = S_j - U_j`` is the sum over its last 8. The
tracker keeps, per pulse,

* ``C3 += S'_3 conj(S'_2)``, segment 3's 15-sample step (23 bits signed a
  part), so that ``C - C3`` holds the 16-sample steps alone;
* ``C8 += sum over j = 0..2 of V'_j conj(U'_j)``, with ``U' = U >>> 3`` and
  ``V' = V >>> 3`` for each part, the 8-sample step (23 bits signed a part);

and after done, for every lane and ``DPHI``:

1. ``theta_16 = angle of cordic(C - C3)`` and ``theta_8 = angle of cordic(C8)``.
2. ``w8 = wrap(theta_8) >>> 3``, the sample step (-4,096 to 4,095);
   ``r = wrap(theta_16 - 8 o DPHI) >>> 4``, the 16-sample step's residual a
   sample; ``z = wrap(w8 - ((o DPHI) >> 1) - r)``, the sample step less the
   lane's centre and less that residual, with ``(o DPHI) >> 1`` taken of the
   signed product before the wrap.
3. ``n = wrap(z + 2048) >>> 12`` (-8 to 7), the multiple of fs/16, and
   ``g = wrap(z - 4096 n)`` (-2,048 to 2,047), its miss. The step goes on only
   if ``n`` is not 0, ``|g| <= 768`` and ``|r| <= DPHI``. A weaker tag that
   overlaps the tag moved ``g`` by at most 236 in 12,000 model windows; a
   replay that starts off the tag's first sample biases ``theta_8``, and by
   about 4,096 in ``z`` at 2 samples, which the guard refuses (design review
   RB7-1, RB7-3).
4. Search. The tag's frequency is ``T = delta_c + n 2^19`` from the lane's
   centre, in units of 1/128 a sample. Starting at ``m = 0`` and ``E = T``, and
   going up if ``T > 0``, else down, one lane a cycle: the next lane
   ``m' = m +- 1`` is taken while its offset ``o + 2 m'`` lies within
   ``+-(LANES - 1)`` and ``|T - 128 m' DPHI| < |E|``; then ``m = m'`` and
   ``E = T - 128 m' DPHI``.
5. The tag moves if ``m`` is not 0, ``2 |E| <= 128 DPHI`` (it lies within half
   a spacing of the new lane's centre) and ``-2^18 <= E < 2^18``. The lane
   becomes ``h + m`` and ``o`` becomes ``o + 2m``. ``A`` is formed again with
   the new ``K[|o|]``; ``theta_f`` becomes ``wrap(theta_f + E - delta_c)`` and
   then ``delta_c`` becomes ``E``, so that ``R`` of the canceller grows by
   ``n 2^19 - 128 m DPHI``; every ``P_k`` becomes ``P_k - X`` with
   ``X = (Q[n] + ((61 (delta_c - E)) >>> 8)) mod 65536`` (``delta_c`` before the
   move). The report gives the new lane, and the canceller uses its frequency.

``Q[n]`` is the phase of ``y`` in a lane less its phase in the lane ``n`` fs/16
above, for a tag at the upper lane's frequency: the angle of
``sum over j of L_j exp(2 pi i n c_j / 16)`` with segment lengths
``L = 16, 16, 16, 14``, in binary angle, rounded. For ``n`` = -8 to 7 it is
16,384, 48,685, 14,939, 46,080, 11,152, 41,393, 5,862, 35,731, 0, 29,805,
59,674, 24,143, 54,384, 19,456, 50,597 and 16,851 (at ``n`` = 1, 0.4548 of a
turn). The second term is 30.5 samples, the segments' weighted centre, times
the change of the residual a sample: ``y``'s phase is the carrier phase at the
first sample for the lane's part and at the centre for the residual. At
``DPHI`` = 512 the lanes ``n`` fs/16 apart are exactly ``8n`` lanes apart, so
``E = delta_c`` and ``X = Q[n]``. The two CORDIC runs, the search (at most
``LANES - 1`` cycles) and the new product for ``A`` end about 60 cycles after
done, during the search of the codebook, so the decode takes no more cycles.

Score
~~~~~

The scorer reads each codebook word twice, two codewords a read (slots 0
and 1, then slots 2 and 3), so a search makes 512 reads (release 1.4: 256
reads of four codewords). Three pipeline stages form each codeword's sums, its
value, half turn and sign, and merge the pair into the best two. For each
codeword index ``i`` with bits ``c`` (``c_k = +1`` where bit ``k`` is 1):

* ``corr_0 = sum of s_k c_k`` and ``corr_1 = sum of s_k c_k (-1)^k``;
* ``m_i = m_c`` if ``|corr_m_c| >= |corr_(1-m_c)|``, else ``1 - m_c``;
* ``v_i = |corr_m_i|``, and ``sign_i = 1`` if ``corr_m_i < 0``.

The best index has the largest ``v_i``. Among equal ``v_i``, an index with
``m_i = m_c`` comes first, then the lowest index. The second-best is the next
in that order. A codeword ``c`` and its twins ``c ^ 0xAAAA`` and ``c ^ 0x5555``
have equal values with the other half turn, so ``m_c`` and not the index tells
them apart. The report gives the best index, its sign and ``m``, and both
values. A codeword and its complement are the same tag.

A codebook write takes the port in the cycle it arrives, and the scorer
repeats the read it lost. Each codeword is still read once a search. A
search that overlaps a write to codeword ``i`` may use the old or the new
value of ``i`` (design review SR-5). Every other codeword is read as stored.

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
     - Cycles, release 1.4
     - Cycles, revision B
   * - pass 1 (2,109 samples at 2 cycles, and fill)
     - 4,240
     - 4,240
   * - peak 1, track 1 (16 pulses of about 24 cycles, estimates), score 1
       (release 1.4: 256 reads; revision B: 512 reads, +254)
     - 800
     - 1,054
   * - cancel (16 pulses of about 17 words, read and write; release 1.4: 2
       cycles a word; revision B: 4 cycles a word, +401)
     - 600
     - 1,001
   * - pass 2
     - 4,240
     - 4,240
   * - peak 2, track 2, score 2 (as score 1), report
     - 810
     - 1,064
   * - the tile's pipeline one stage shorter (revision B)
     -
     - -2
   * - the matched filter's tree register: a cycle a pass and a replay, 2
       passes and 32 replays (revision B)
     -
     - +34
   * - total of the rows, against 12,000
     - 10,690
     - 11,631
   * - measured: the peak workload (the bench's ``decode_cycles``)
     - 10,758
     - 11,699
   * - measured: the longest known decode (case ``budget``) at 137 MHz
     - not run
     - 11,899
   * - measured: case ``budget`` at a ``clk`` to ``s_axis_aclk`` ratio of
       5.85
     - not run
     - 11,965

The testbench prints ``FIGURE decode_cycles N``: the largest number of core cycles
from the sample clock edge that delivers a window's last sample to the core
clock edge on which that window's end word is taken. Because it includes the
FIFO crossing, it is a little above the decode itself.

Release 1.4's figure is that of the sign-off bench (runs R1 to R13).
Revision B's rows add the changes that its plan measured one at a time
(Chugach-TDEC revision B: area recovery, Cycle budget) to release 1.4's
estimates. Its measured figures are from commit 804047a: the testbench's
``peak`` case at 137 MHz, and ``make budget`` at 137 MHz and at a ``clk``
period of 10.055 ns (5.85 times the 58.82 ns sample clock). Among the
bench's cases, ``offsets`` has the longest decode, 11,688 cycles. The
``budget`` case is the peak workload with the first tag at bin 127 and the
second at a bin of 1 mod 4, both windows continued, and a codebook write on
every sample clock through both searches. The scorer repeats each read that
a write takes, and a write can fall in every sample clock, so the decode
depends on the ratio of the two clocks. The margin to 12,000 cycles is 134
cycles (1.1%) at 137 MHz and 70 cycles (0.6%) at ratio 5.85.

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
     - opens the lane's clock gate (pass, track on the chain, MBIST, phasor write); the gate is also open while ``rst_n`` is low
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
     - ``S_j`` re at ``[26j+12:26j]``, im at ``[26j+25:26j+13]``; the tile
       keeps bits 11:0 of each part
   * - ``metric_shift``
     - in
     - 4
     - held ``METRIC_SHIFT``
   * - ``phasor_we``, ``phasor_addr``, ``phasor_data``
     - in
     - 1, 3, 5
     - pending phasor write (``addr = 2j + q``)
   * - ``phasor_commit``
     - in
     - 1
     - copy all 8 pending phasors into the shadows, at a ``WRITE`` packet's end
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
     - 1, 19
     - tracking chain from the previous lane, one part a cycle: the real part,
       then the imaginary part with valid
   * - ``chain_out_valid``, ``chain_out``
     - out
     - 1, 19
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

Tile pipeline. A position passes the tile one part a cycle: the rotation
takes the real part in the cycle that the tile's broadcast register holds the
position, and the imaginary part in the next. It leaves each part's lane sum
in carry-save form in a register. The carry-propagate add of the lane sum then shares a stage with
the rounding, the squarer takes one part a cycle, and the metric register is
loaded as the second square is summed. The selected lane puts each part of a
replayed position's lane sum on the tracking chain as it is formed, and the
top keeps the real part for a cycle, so that the tracker sees ``{im, re}``
with the valid.

Bank and peak timing. The bank port runs read, read, write, write for each
pair of positions. Reads and writes drive the macro in the cycle they come,
from the stage registers, with no register between them and the macro's
port. A bin's read-modify-write takes two cycles: the macro's read data is
registered (as 0 for pulse 0), then the saturating 24-bit add drives the
macro's write inputs in the next cycle. The written value and bin, the
compare flag and the clear are registered in the write's cycle, and the peak
is compared and updated in the next one, so that no peak register follows the
write data. A candidate of pulse 15 replaces the peak when it is the pass's
first candidate or strictly larger, so the lowest bin among equals is kept.
The peak registers are clocked through a gate that opens for a clear or an
update, with an enable from those registers. Clear and compare keep their
order. Release 1.4 also registered the port controls.

The last write of a pass is 5 cycles after the last broadcast (release 1.4:
7), and ``peak_value`` and ``peak_bin`` are final 7 cycles after it (release
1.4: 9). The sequencer holds ``exclude`` and ``exclude_bin`` over a pass and
its drain. The sequencer's
drain (``DRAIN`` = 16 cycles after the matched filter's ``done``) keeps the
lane clocks running until 17 cycles after the last broadcast. The peak unit
reads lane 0 at the earliest 19 cycles after it.

*Matched filter* ``tdec_mf``:

=====================  ===  =====  ==============================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==============================================================
``test_enable``        in   1      ``scan_en``, the test enable of the column clock gates
``pass_start``         in   1      start a pass over the window at ``base``
``pass_id``            in   1      pass number, copied to ``bc_pass``
``base``               in   12     window base sample address (multiple of 64)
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
``bc_half``            out  72     half sums ``U_j``, ``j`` = 0 to 2, with ``bc_sum`` (see the tracker)
=====================  ===  =====  ==============================================================

The matched filter waits for ``spill_known`` before it takes a word that holds a
spill sample. Spill samples read zero when ``spill_continued`` is 0.

The delay line holds pair sums ``x[j] + x[j+1]`` of each part, so that a
chip's two samples are one tap. The pairs lie in eight columns, one for each
byte of the buffer word, and each column is clocked through its own gate. A
column shifts only when its byte enters: one column a cycle in a pass, all
eight for a word in a replay. No delay-line register therefore has a
multiplexer in front of it. Each tap takes its part's low or high column pair
by a one-hot 4:1 AND-OR select. The selects come from one-hot select
registers, a copy for each group of four rows, loaded with each word and
stepped with each byte. Where the two chips of a pair in one segment differ,
the pair's sum is negated under a flip. Each tap is registered: the tap
register takes the select of the line's next state (the columns, selects
and flips as they are after the clock edge), so the registered taps are the
taps of the present state and cost no cycle. The flipped chips' taps are
negated in that register. Each segment reduces its registered taps and a
constant to two rows in carry-save form, registers the two rows and adds
them in the next cycle. The broadcast, its tag, ``bc_pass`` and
``done`` follow one cycle later in step, so each ``bc_*`` output and ``done``
is what the filter without that register gives, one cycle later. This costs
one cycle a pass and one a replay (revision B after its freeze: trial FP12's
routed block read -1.479 ns into ``bc_sum`` through select, tree and adder).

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
   * - ``bc_half``
     - in
     - 72
     - the matched filter's half sums ``U_j`` of the broadcast, re at
       ``[24j+11:24j]``, im at ``[24j+23:24j+12]`` for ``j`` = 0 to 2
   * - ``chain_valid``
     - in
     - 1
     - end of the tracking chain
   * - ``chain_data``
     - in
     - 38
     - ``y_k`` as ``{im, re}``: the last lane's imaginary part and the real
       part that the top kept from the cycle before
   * - ``done``
     - out
     - 1
     - results valid until the next ``start``; ``soft_values`` and ``phase``
       only until the pulse store turns (below)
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
     - ``P_k`` at ``[16k+15:16k]``, in pulse order while the store is not
       turned (left open in the top)
   * - ``phase_head``
     - out
     - 16
     - the phase at the head of the pulse store: ``P_0`` after ``done``, and
       ``P_j`` after ``j`` turns
   * - ``phase_advance``
     - in
     - 1
     - turns the pulse store by one pulse
   * - ``amplitude``
     - out
     - 8
     - ``A``
   * - ``shared_index``
     - in
     - 8
     - the canceller's index into the trigonometric table
   * - ``shared_cosine``
     - out
     - 8
     - ``COS[shared_index]``, in the same cycle
   * - ``shared_product``
     - out
     - 18
     - ``A SIN[i]`` from the tracker's multiplier, signed, for the index ``i``
       of two cycles before

Counts. After ``start`` the tracker asks for 16 replays, one with
``start`` and one after each ``replay_done`` until 16 are asked. It takes the
first 16 broadcasts (``bc_valid``) after ``start`` as ``S_j,k`` for ``k = 0..15``,
and the first 16 chain words (``chain_valid``) as ``y_k``. It ignores any later
broadcast, chain word or ``replay_done`` until the next ``start``. A 17th of
either changes no result and does not delay ``done``. The block sequencer
shows the tracker only the 16 replays it asked for, but the tracker does not
rely on it.

Pulse store. The tracker keeps ``alpha_k`` and ``r_k`` (as scale and
mantissa, later ``b_k`` and ``s_k``) of each pulse in a 16-entry store that
turns a pulse at a time. ``soft_values`` and ``phase`` show the store in
pulse order after ``done``. Each ``phase_advance`` turns it by one pulse, so
after ``j`` turns entry ``k`` holds pulse ``k + j`` (modulo 16), and after 16
turns the store is in order again. The canceller turns it 16 times a cancel
and reads ``phase_head``. One multiplier serves the segment products, the
phase loop's soft values and, once the tracker is done, the canceller's
``A SIN[i]``. The trigonometric table serves the canceller in the same way.
Both are the canceller's from the cycle after ``done`` until the next
``start``. The sequencer runs track, score and cancel in that order, so the
scorer reads ``soft_values`` before the canceller turns the store.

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
   * - ``WIDTH``
     - parameter
     -
     - width of the signed state, 28 by default; the tracker's copy is 25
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
   * - ``rd_half``
     - out
     - 1
     - the half word: 0 for codewords ``4w`` and ``4w+1``, 1 for ``4w+2``
       and ``4w+3``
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
     - 32
     - codeword ``4w+2h+q`` at ``[16q+15:16q]``, ``h`` being ``rd_half``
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
   * - ``pulse_phase``
     - in
     - 16
     - the tracker's ``phase_head``
   * - ``phase_advance``
     - out
     - 1
     - turns the tracker's pulse store, 16 times a cancel
   * - ``amplitude``
     - in
     - 8
     -
   * - ``table_index``
     - out
     - 8
     - index into the tracker's trigonometric table
   * - ``table_cosine``
     - in
     - 8
     - the tracker's ``shared_cosine``
   * - ``sine_product``
     - in
     - 18
     - the tracker's ``shared_product``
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

The canceller forms one sample's correction a cycle, so a word's four take 4
cycles (release 1.4: two samples a cycle through two tables and four
multipliers, 2 cycles a word). It reads ``P_k`` at the head of the tracker's
pulse store as pulse ``k``'s first word starts, and turns the store a pulse
at a time; the 16th turn brings pulse 0 back to the head. It keeps one
multiplier, for ``A COS``, and takes ``A SIN`` from the tracker's multiplier
and both table values from the tracker's table, which are idle once the
tracker is done. A word's result waits in a two-word write queue. A write
waits while a read is asked, so that it takes the gap before the next read,
and with two words between read and write no read is asked. The write side
counts pulse and word again for its address and mask, since words are
written in the order they are read.

*Sample buffer* ``tdec_sbuf`` writes each ingest write (``in_valid``,
``in_addr[9:0]``, ``in_data[63:0]``, ``in_mask[3:0]``) in the cycle that the
frame presents it, from the frame's registers, ahead of every other request.
An ingest write is therefore not refused. Release 1.4 held it a cycle in a
one-word holding register first. A canceller write waits for a cycle without
an ingest write, on any macro, so that the four macros share one write-data
and mask select. The other requests share each macro in this order:
canceller write, matched-filter read, canceller read. One read is taken a
cycle over all four macros, the matched filter's first, so that the matched
filter and the canceller share one read pipeline. The grants are decoded per
macro from the address bits of the requests. Read data is registered beside
each macro and once more after the macro select, which gives the long wires
to the matched filter and the canceller a cycle each. A word is therefore
presented three cycles after its request is taken. The filter asks for its
next word one cycle earlier in the word to keep the pass rate. In MBIST the
macros are driven by the ``bist_*`` signals, as in the lane.

*Codebook* ``tdec_cbook``. A configuration write (``cfg_we``,
``cfg_index[9:0]``, ``cfg_data[15:0]``) takes the port in the cycle it
arrives. A configuration read (``cfg_re``, ``cfg_index``) returns
``cfg_rdata`` with ``cfg_rvalid`` two cycles after the request and is served
before scorer reads. The scorer port is as above: it asks for one half of a
word, slots 0 and 1 or slots 2 and 3. The 32 bits are registered again
beside the scorer, whose first stage is a long adder, and so arrive a cycle
after the word of a configuration read.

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
     - from ``mbist_request`` once no decode runs and no window completes or waits
   * - ``busy``
     -
   * - ``done``
     - sticky until the next start
   * - ``bist_*``
     - the common outputs to all macros
   * - ``fail``
     - gathered from the flags of the macros

*Stream-side contracts.* The units ``tdec_ingest`` (sample side, FIFO, core-side
beat output), ``tdec_frame`` (framing, store writes, continuation), ``tdec_cfg``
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
     - one sample a write, never refused: the sample in all four slots of
       ``in_data``, its own slot set in ``in_mask``
   * - ``window_ready``, ``window_base[11:0]``
     - frame -> seq
     - level, a complete window waits
   * - ``window_complete``
     - frame -> seq
     - level: a window's last sample is taken in this cycle, or a complete
       window waits; no memory test is chosen while it is 1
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
     - pending phasor write
   * - ``phasor_commit``
     - cfg -> lanes
     - one-cycle pulse two cycles after a ``WRITE`` packet's last data beat:
       pending settings and phasors into the shadows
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
     - mbist -> cbook, sbuf, lanes, seq
     -
   * - ``mbist_hold``
     - seq -> frame (frame's ``mbist_busy`` input)
     - level, from the cycle after the test is chosen until ``busy`` falls;
       frame drops and counts every beat
   * - ``seq_idle``
     - seq -> mbist
     - no decode runs

``frame`` writes each sample into its slot of a store word as it comes, from
one 16-bit register, under a one-slot mask. A window's start and base are
kept in units of 64 samples. A discarded window's samples are written too, its
last partial word of 1 to 3 samples included. Release 1.4 packed four samples
into a 64-bit word and wrote it when its fourth sample came or at the 61st
sample after a good window, so it did not write such a last partial word.

``frame`` does not take the beat that follows a window's last sample until
``seq`` has answered ``window_ready`` with ``window_take``. ``cfg`` writes a
``WRITE`` packet's beats into pending registers, and the lanes their phasor
beats, and ``phasor_commit`` copies them into the shadows two cycles after the
packet's last data beat. At ``settings_load`` the shadows therefore hold the
settings of every packet that ended before the window's last sample, and
none of a packet that straddles it. ``report``
takes a packet from ``seq`` whole: once its first word is taken, ``packet_ready``
stays 1 until the last, and framing and read-back words wait. The report FIFO
drops words only at the limit of its output side. A word offered when the
FIFO is full is dropped and counted, and ``packet_ready`` is then still 1.
