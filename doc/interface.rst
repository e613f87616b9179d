Chugach-TDEC interface
======================

Chugach-TDEC takes samples and in-band configuration packets on one 16-bit
AXI4-Stream and sends report and read-back words on a 64-bit AXI4-Stream. A
TAP gives access to scan and the memory test. The settings are 16-bit
registers written and read through configuration packets. The decode itself
is specified in the specification (Chugach-TDEC specification).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 137 MHz (7.299 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - reset, active low, asynchronous assert and synchronous release in each domain
   * - ``s_axis_aclk``
     - in
     - 1
     -
     - west
     - sample clock, up to 17.0 MHz (58.82 ns)
   * - ``s_axis_tdata``
     - in
     - 16
     - ``s_axis_aclk``
     - west
     - sample ``{I, Q}``, or a configuration word when ``s_axis_tuser`` is 1
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``s_axis_aclk``
     - west
     - beat present (there is no TREADY)
   * - ``s_axis_tuser``
     - in
     - 1
     - ``s_axis_aclk``
     - west
     - 1 for a configuration word
   * - ``s_axis_tlast``
     - in
     - 1
     - ``s_axis_aclk``
     - west
     - last sample of a window, or last word of a configuration packet
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - east
     - report word
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - report word present
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last word of a report packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - sink accepts the word
   * - ``tck``
     - in
     - 1
     -
     - west
     - TAP clock, 20 MHz (50 ns)
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - west
     - IEEE 1149.1
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck`` (falling)
     - west
     - IEEE 1149.1, ``tdo_en`` is 1 in Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     -
     - west
     - TAP reset, active low, asynchronous

Supplies ``VDD`` and ``VSS`` enter as five TopMetal1 pins each on the north edge.

Sample stream and windows
-------------------------

Every beat with ``s_axis_tvalid`` = 1 is taken. A beat with ``s_axis_tuser`` = 0 is
a sample, and one with ``s_axis_tuser`` = 1 is a configuration word. Configuration
words may appear anywhere, also inside a window, and do not count as samples.

A window is 2,048 consecutive samples, the last with ``s_axis_tlast`` = 1.
Idle sample clocks and configuration beats inside a window pause it.
Samples are written into a circular store of 4,096 samples. Each window starts at
a base address, a multiple of 4. After a good window the next base is
``base + 2048``.

Two framing errors can occur:

* A sample with ``s_axis_tlast`` = 1 before the 2,048th ends a short window.
* A 2,048th sample without ``s_axis_tlast`` starts a long window. Samples are
  then dropped up to and including the next sample with ``s_axis_tlast`` = 1.

In both cases the window is discarded, and a framing-error word is reported
with the number of samples received (saturating at 4,095). The next window
then starts at the base of the discarded window, or 64 samples past it when
the previous window is continued (see below). This keeps the spill of the
previous window until its decode ends.

**Spill and continuation.** A decode reads positions up to 61 samples past its
window's end. These spill samples are the next window's first 61 samples, and
are used only if the window is *continued*. Window W is continued when the 61
sample beats after its last sample arrive on consecutive sample clocks, that is
with no sample clock on which ``s_axis_tvalid`` is 0, no flush among them, and no
``s_axis_tlast`` on the first 60 of them. Configuration beats among them do not
break continuity. The decision is made once, at the 61st sample or at the first
event that breaks continuity, and before any spill sample is read. For a window
that is not continued, spill reads return zero and the canceller leaves the
spill samples alone. A decode that reaches its spill before the decision waits
for it. A host that ends a stream holds ``s_axis_tvalid`` low for a sample clock or
sends a flush. Each beat, and the idle clock that ends a stream, reaches the
core on the next ``s_axis_aclk`` edge, so the sample clock must give one more
edge before it stops.

The ingest logic marks the first idle sample clock after a window's end, while
fewer than 61 samples have followed, by a gap entry in the FIFO. This is how the
core sees an idle clock.

**Flush.** A flush command ends the stream and writes nothing into the store.
A flush acts at its header. Its effect on a window that awaits its
continuation decision and on a partial window is given under Where requests
meet.

Configuration packets
---------------------

A packet is a run of configuration beats, the last with ``s_axis_tlast`` = 1. The
first beat is the header ``{op[3:0], addr[11:0]}``.

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Data beats
     - Action
   * - 1
     - ``WRITE``
     - 1 or more
     - writes register ``addr``, then ``addr + 1`` and so on, wrapping from
       0xFFF to 0x000, one 16-bit beat each
   * - 2
     - ``READ``
     - 0
     - reports register ``addr`` as a read-back word
   * - 3
     - ``CB_WRITE``
     - 1 or more
     - writes codeword ``addr[9:0]``, then the next indices, wrapping from
       1023 to 0
   * - 4
     - ``CB_READ``
     - 0
     - reports codeword ``addr[9:0]`` as a read-back word
   * - 5
     - ``FLUSH``
     - 0
     - flush (see above)

A packet of another op is ignored up to its last beat. Data beats after the
header of a ``READ``, ``CB_READ`` or ``FLUSH`` are ignored. A write to an
unmapped or read-only address does nothing. A read of an unmapped address
returns 0. A sample between the beats of a packet ends nothing, because
configuration beats and samples are decoded independently.

Registers
---------

All registers are 16 bits. Settings marked *held* are written into pending
registers; a ``WRITE`` packet's last beat copies its writes into shadow
registers, all together, and the shadows are copied into use, all together,
when a decode starts its first pass (design review SR-4). A decode uses one
set of settings from its first pass to its last report word. Reads return the
value that the last ended packet wrote. Phasors are write only, because their
pending and shadow copies sit in the lane tiles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Held
     - Function
   * - 0x000
     - ``THRESH_LO``
     - 0x4000
     - yes
     - detection threshold, bits 15:0
   * - 0x001
     - ``THRESH_HI``
     - 0x0000
     - yes
     - detection threshold, bits 23:16 in bits 7:0
   * - 0x002
     - ``METRIC_SHIFT``
     - 8
     - yes
     - shift of the lane sum before it is rounded to 10 bits (bits 3:0)
   * - 0x003
     - ``DPHI``
     - 512
     - yes
     - lane spacing as phase per sample (512 = fs/128)
   * - 0x004
     - ``TRACK_GAIN``
     - 2
     - yes
     - phase-loop gain as a right shift (bits 2:0)
   * - 0x005
     - ``ID``
     - ``0x7D00 + LANES``
     - read only
     - bits 15:8 0x7D, bits 3:0 ``LANES``
   * - 0x006
     - ``SAMPLES_DROPPED``
     - 0
     - read only
     - samples dropped by MBIST, saturating
   * - 0x007
     - ``REPORTS_DROPPED``
     - 0
     - read only
     - report words dropped at a full FIFO, saturating
   * - 0x100 + 8h + 2j + q
     - ``PHASOR``
     - grid
     - yes
     - lane ``h``, segment ``j``, part ``q`` (0 real, 1 imaginary), bits 4:0
       signed, write only, reads 0

Bits that the table does not list are not stored and read as 0.

Phasor reset values are ``round(15 cos a)`` and ``round(15 sin a)`` with
``a = -2 pi o c_j / 256``, where ``o = 2h - (LANES - 1)`` is the lane's offset in
half spacings and ``c_j`` = 7.5, 23.5, 39.5, 54.5 is the centre of segment ``j``
in samples. ``round`` is to nearest, halves away from zero. These are the
phasors of lane frequency ``o * fs / 256`` at ``DPHI`` = 512. A host that changes
``DPHI`` writes matching phasors. Addresses of lanes at and above ``LANES``
are unmapped.

Report words
------------

A report packet is one or more words, the last with ``m_axis_tlast`` = 1. Each
decoded window gives one packet: a detection pair for each pass that detected,
then the window-end word. A framing error and each read-back are packets of one
word. Packets never interleave. A window's packet is written into the 8-word
report FIFO in consecutive cycles after its second pass. Bits 63:60 give the
word type.

.. list-table::
   :header-rows: 1

   * - Type
     - Word
     - Bits
     - Field
   * - 1
     - detection A
     - 59:52
     - window number
   * -
     -
     - 51
     - pass (0 first, 1 residual)
   * -
     -
     - 50:47
     - lane
   * -
     -
     - 46:40
     - bin
   * -
     -
     - 39:30
     - codeword index
   * -
     -
     - 29
     - sign
   * -
     -
     - 28
     - half turn ``m``
   * -
     -
     - 27:16
     - best correlation
   * -
     -
     - 15:4
     - second-best correlation
   * -
     -
     - 3:0
     - zero
   * - 2
     - detection B
     - 59:52
     - window number
   * -
     -
     - 51
     - pass
   * -
     -
     - 50:48
     - zero
   * -
     -
     - 47:24
     - peak metric
   * -
     -
     - 23:16
     - amplitude
   * -
     -
     - 15:0
     - residual phase step per pulse, ``theta_f + m * 32768``
   * - 3
     - window end
     - 59:52
     - window number
   * -
     -
     - 51
     - continued
   * -
     -
     - 50:49
     - detections (0 to 2)
   * -
     -
     - 48:32
     - zero
   * -
     -
     - 31:16
     - ``REPORTS_DROPPED``
   * -
     -
     - 15:0
     - ``SAMPLES_DROPPED``
   * - 4
     - framing error
     - 59:12
     - zero
   * -
     -
     - 11:0
     - samples received
   * - 5
     - read-back
     - 59:48
     - zero
   * -
     -
     - 47:36
     - the header's 12-bit address, for a ``CB_READ`` too
   * -
     -
     - 35:32
     - op (2 or 4)
   * -
     -
     - 31:16
     - zero
   * -
     -
     - 15:0
     - data

The window number counts decoded windows from 0 after reset, modulo 256.
The second-best correlation's index is kept internally and not reported.

Resets
------

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` low
     - 4 cycles of the slower running clock of ``clk`` and ``s_axis_aclk``
       (236 ns at 17.0 MHz)
     - Clears both domains in any state of the TAP: FIFO pointers, framing,
       settings (to reset values), decode state, report FIFO and counters.
       It also clears the TAP's registers that drive the core (test mode,
       scan enable, the test clock enable and the memory-test request) and
       the ``tck``-side copies of ``busy``, ``done`` and the fail flags, so
       MBIST_STATUS reads 0 from the assertion on. ``m_axis_tvalid`` is 0 from the first ``clk`` edge of the reset
       until 3 ``clk`` cycles after release. Beats on the sample stream are
       ignored until 3 ``s_axis_aclk`` cycles after release. The first beat
       taken is the one on the 4th ``s_axis_aclk`` edge after release, or on
       the 5th when release falls within the recovery time of the first edge.
       Buffer and codebook contents are not cleared.
   * - ``trst_n`` low
     - 1 ``tck`` cycle
     - Resets the TAP to Test-Logic-Reset and the instruction to IDCODE. It does
       not stop an MBIST run that has started, and its status can be read
       again after the reset.

Because ``rst_n`` is one pin, the ``clk`` and ``s_axis_aclk`` domains are
reset together, and a reset of only one of them does not occur. ``trst_n``
resets the ``tck`` domain alone, and the core and a running decode go on.
``rst_n`` leaves the TAP's state and instruction as they are, and so ``tdo``
and ``tdo_en`` too, which only ``trst_n`` and Test-Logic-Reset reset, as IEEE
1149.1 asks. The chip must therefore assert ``trst_n`` at power-up, or run
``tck`` with ``tms`` high for five cycles, before ``tdo_en`` is known.

Release 1.4 (release 1.3's layout with ECO 1, a metal-only change) follows
this table. Release 1.3's netlist, built from the frozen RTL, differs from it
in four points, which ECO 1 corrects. With SCAN as the instruction, ``rst_n``
does not act until test mode ends. ``rst_n`` does not clear a memory-test
request that the TAP holds. An MBIST_STATUS capture within 2 ``tck`` edges of
release can show the status from before the reset. The beat on the 3rd
``s_axis_aclk`` edge after release is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A setting or phasor write while a decode runs
     - The write goes to the pending register, and the packet's last beat
       copies the packet's writes into the shadow registers together. The
       running decode keeps its settings, and the next decode uses the new
       value.
   * - A setting write and a window's last sample
     - A packet that ends before the last sample of the window applies to
       the decode of that window. One that ends after it applies to the next,
       also for the beats that came before the last sample.
   * - A codebook write while a search reads the codebook
     - The write is done in the cycle it arrives and the search repeats its lost
       read. The search may see the old or the new value of the written
       codeword. The other codewords are read as stored.
   * - A codebook read-back while a search reads the codebook
     - The read-back is served first and returns the stored codeword. The
       search repeats the read that it lost.
   * - A read-back or framing-error word and a window's packet
     - A packet that has started is finished first. Then a framing-error word,
       then a read-back word, then a new packet, in that order of priority.
       Words of one source keep their order.
   * - A report word and a full report FIFO
     - The word is dropped and ``REPORTS_DROPPED`` counts it. The window-end
       word carries the count as it stands when that word is written, so drops
       of the same packet's earlier words are in it.
   * - A memory-test request while a decode runs or a complete window waits
     - The request is held, and the test starts once no decode runs and no
       complete window waits. A window whose last sample is taken in the cycle
       in which the test would be chosen counts as waiting and is decoded
       first. A request while another is held or running is ignored; one
       after ``done`` starts a new test.
   * - Samples while the memory test runs
     - From the cycle after the sequencer chooses the test, three ``clk``
       cycles before ``busy`` rises, until ``busy`` falls, every beat is
       dropped and counted in ``SAMPLES_DROPPED``. A partial
       or long window is discarded without a framing-error word. A
       ``FLUSH`` header taken before that cycle still acts, and a partial
       window before it gets its framing-error word. A header that arrives
       as the test is chosen is therefore either taken, with the word, or
       dropped and counted, without it. After the
       test, samples are dropped (and counted) up to and including the next
       sample with ``s_axis_tlast`` = 1, and the next window starts after it.
       A flush also ends the drop after the test, and is not counted. The
       codebook must be loaded again after a memory test.
   * - A configuration packet and the memory test
     - Configuration beats during the test are dropped and counted with the
       samples. A packet whose beats straddle the test is not ended by it, and
       it goes on with the first configuration beat after the test. Dropped
       beats do not advance the packet's address. Its writes take effect at
       its last beat.
   * - A window's last sample while the previous window's decode runs
     - The beats behind it wait in the 8-entry sample FIFO until the decode
       ends and the new one starts. The FIFO has no full flag. At the clock
       ratio in the integration notes (Chugach-TDEC integration notes,
       Clocks) a decode ends before the next window is complete. At a lower
       ratio a ninth waiting beat overwrites an entry that has not been read,
       and the outcome is undefined.
   * - A flush and a window awaiting its continuation decision
     - The window is not continued, and its spill reads zero.
   * - A flush during a partial window
     - The partial window is discarded (a framing error), and a
       framing-error word gives its count. A flush also ends a long window,
       and its framing-error word gives the count so far.
   * - ``trst_n`` during a memory test
     - The test runs on, and its status can be read after the TAP reset. A
       request whose Update-DR falls in the ``tck`` cycle before ``trst_n``
       falls may be taken or dropped.
   * - ``rst_n`` during a decode
     - The decode is abandoned and no packet is written for it.
   * - ``rst_n`` during a configuration packet
     - The packet is dropped; none of its writes take effect.
   * - ``rst_n`` during a memory test
     - The test stops, and ``busy``, ``done`` and the fail flags clear. The
       sample buffer and codebook contents are undefined. A request still in
       its handshake is dropped, and no test starts after the reset until a
       new request. A request whose Update-DR falls in the ``tck`` cycle in
       which ``rst_n`` rises may be taken or dropped.
   * - A memory-test request while ``rst_n`` is low
     - The request is dropped, since the core behind it is in reset. The
       TAP completes the DR scan as usual and gives no sign. MBIST_STATUS
       then reads ``busy`` 0 and ``done`` 0, and the host must make a new
       request after release.
   * - ``trst_n``, or five ``tms``-high cycles, while SCAN is the instruction
     - Test mode ends on the falling edge of ``tck``, and both clock roots
       switch back to ``clk`` and ``s_axis_aclk``. Because the switch can cut
       a clock pulse short, ``rst_n`` must be applied before the block is used.
   * - ``rst_n`` while SCAN is the instruction
     - Test mode, scan enable and the test clock enable end at once, in any
       TAP state and whether ``tck`` runs or not, and both clock roots
       switch back to ``clk`` and ``s_axis_aclk`` while the resets are held. The sample buffer and
       codebook contents are undefined. The instruction stays SCAN, and its
       data register is the 1-bit bypass register until the next Update-IR or
       Test-Logic-Reset. ``rst_n`` must be high while SCAN is loaded.
   * - Samples and a decode on the sample buffer
     - No conflict is visible. The buffer writes each sample in the cycle
       that the framing presents it, ahead of the other requests, and no
       sample is lost.

Several outcomes above follow the decode's length: the order of a read-back
or framing-error word against a window's packet, the drops that a
window-end word's ``REPORTS_DROPPED`` counts, whether a codebook write falls
inside a search (and so may be seen by it), and the start of a held memory
test. Revision B's decode is longer than release 1.4's: 11,699 against
10,758 cycles on the peak workload of the sign-off bench (Chugach-TDEC
specification, Cycle budget). For the same stream, a read-back word can
therefore leave before a window's packet where release 1.4 sent it after the
packet, a drop count can cover a later time, a codebook write can fall
inside a search, and a held memory test starts later. Each of these follows
the rules above (design review RB-3). The lowest clock ratio at which a
decode ends before the next window is complete rises with the decode's
length (Chugach-TDEC integration notes, Clocks).
