#!/usr/bin/env python3
"""Writes the stimulus and expected-report files in tests/cases from fixed seeds."""

import argparse
import math
import pathlib
import sys
import time
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tdec_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
CODEBOOK_SEED = 20240
LANES = model.LANES
DEFAULT_DPHI = 512
TAIL_CLOCKS = 1700


# Codebook

def make_codebook(seed=CODEBOOK_SEED):
    """1,024 codewords, one from each of 1,024 distinct classes.

    A codeword c, its complement and c with the odd or even bits inverted look
    alike to the scorer, so no two codewords share such a class.
    """
    rng = np.random.default_rng(seed)
    classes = rng.choice(1 << 14, model.CODEBOOK_SIZE, replace=False)
    masks = np.array([0x0000, 0xFFFF, 0xAAAA, 0x5555])
    members = masks[rng.integers(0, 4, model.CODEBOOK_SIZE)]
    return [int(word) for word in (classes << 2) ^ members]


CODEBOOK = make_codebook()


# Signal

@dataclass
class Tag:
    bin: int
    amplitude: float
    lane: int
    offset: float
    index: int
    dphi: int = DEFAULT_DPHI
    start: int = 0
    stop: int = None
    phase: float = 0.0
    lanes: int = LANES
    codebook: list = None

    @property
    def frequency(self):
        """Tag frequency in units of fs: lane centre plus the offset in lane spacings."""
        spacing = self.dphi / 65536
        return model.lane_offset(self.lane, self.lanes) * spacing / 2 + self.offset * spacing

    @property
    def codeword(self):
        return (CODEBOOK if self.codebook is None else self.codebook)[self.index]


def synthesize(count, tags, sigma, rng):
    """8-bit complex samples: tags and complex Gaussian noise, rounded and clipped."""
    signal = np.zeros(count, dtype=complex)
    pulse_samples = np.arange(model.PULSE_LENGTH)
    chips = model.TEMPLATE
    for tag in tags:
        for pulse in range(model.PULSES):
            polarity = 1 if (tag.codeword >> pulse) & 1 else -1
            first = tag.start + model.PULSE_SPACING * pulse
            absolute = first + pulse_samples
            inside = absolute < (count if tag.stop is None else min(count, tag.stop))
            carrier = np.exp(1j * (tag.phase + 2 * np.pi * tag.frequency * absolute[inside]))
            signal[absolute[inside]] += tag.amplitude * polarity * chips[inside] * carrier
    signal += sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    real = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return real, imag


def exact_phasors(dphi, lanes=LANES):
    """Phasors for lane spacing dphi, by the reset-value formula."""
    phasors = np.zeros((lanes, 4, 2), dtype=np.int64)
    for lane in range(lanes):
        for segment, centre in enumerate(model.SEGMENT_CENTRES):
            angle = -2 * math.pi * model.lane_offset(lane, lanes) * centre * dphi / (512 * 256)
            phasors[lane, segment, 0] = model.round_half_away(15 * math.cos(angle))
            phasors[lane, segment, 1] = model.round_half_away(15 * math.sin(angle))
    return phasors


# Configuration beats

def config_packet(op, address, data=()):
    header = model.ENTRY_VALID | model.ENTRY_USER | (op << 12) | (address & 0xFFF)
    beats = [header] + [model.ENTRY_VALID | model.ENTRY_USER | (value & 0xFFFF) for value in data]
    beats[-1] |= model.ENTRY_LAST
    return beats


def write(address, values):
    return config_packet(model.OP_WRITE, address, values)


def read(address):
    return config_packet(model.OP_READ, address)


def codebook_write(index, values):
    return config_packet(model.OP_CB_WRITE, index, values)


def codebook_read(index):
    return config_packet(model.OP_CB_READ, index)


def flush():
    return config_packet(model.OP_FLUSH, 0)


def threshold(value):
    return write(model.THRESH_LO, [value & 0xFFFF, value >> 16])


def phasor_writes(phasors):
    values = [int(phasors[lane, segment, part]) & 0x1F
              for lane in range(phasors.shape[0]) for segment in range(4) for part in range(2)]
    return write(model.PHASOR_BASE, values)


# Case building

@dataclass
class Window:
    start: int
    length: int
    last: bool
    tags: list
    number: int
    inserts: dict
    marks: dict
    expect: set


class Case:
    """A stimulus: configuration beats, idle clocks and windows of samples."""

    def __init__(self, name, seed, sigma, lanes=LANES):
        self.name = name
        self.lanes = lanes
        self.rng = np.random.default_rng(seed)
        self.sigma = sigma
        self.segments = []
        self.samples = 0
        self.tags = []
        self.windows = []
        self.next_number = 0
        self.silent = []

    def beats(self, beats):
        self.segments.append(("beats", list(beats)))

    def idle(self, count):
        self.segments.append(("beats", [0] * count))

    def reset_mark(self):
        self.next_number = 0
        for window in self.windows:
            window.expect = None

    def window(self, tags=(), length=model.WINDOW, last=True, inserts=None, marks=None,
               decoded=True, truncate=False):
        """Samples from the stream; tags start at their bin within this window.

        A truncated window's tags end with it, as when the host restarts its stream.
        """
        start = self.samples
        for tag in tags:
            tag.start = start + tag.bin
            if truncate:
                tag.stop = start + length
            tag.phase = float(self.rng.uniform(0, 2 * np.pi))
            self.tags.append(tag)
        number = None
        if decoded:
            number = self.next_number
            self.next_number += 1
        expect = {tag.index for tag in tags} if decoded else None
        window = Window(start, length, last, list(tags), number, dict(inserts or {}),
                        dict(marks or {}), expect)
        self.windows.append(window)
        self.segments.append(("window", window))
        self.samples += length
        return window

    def load(self, threshold_value, codebook=CODEBOOK):
        """Full codebook and the threshold, as every case begins."""
        self.beats(codebook_write(0, codebook))
        self.beats(threshold(threshold_value))

    def silence(self):
        """A decoded window of zero samples, kept out of the noise draw."""
        number = self.next_number
        self.next_number += 1
        window = Window(None, model.WINDOW, True, [], number, {}, {}, None)
        self.windows.append(window)
        self.segments.append(("silence", window))
        self.silent.append(window)
        return window

    def entries(self):
        real, imag = synthesize(self.samples, self.tags, self.sigma, self.rng)
        entries = []
        for kind, item in self.segments:
            if kind == "beats":
                entries += item
                continue
            if kind == "silence":
                entries += [model.ENTRY_VALID] * (item.length - 1)
                entries.append(model.ENTRY_VALID | model.ENTRY_LAST)
                continue
            window = item
            for offset in range(window.length):
                entries += window.inserts.get(offset, [])
                position = window.start + offset
                entry = (model.ENTRY_VALID | ((int(real[position]) & 0xFF) << 8)
                         | (int(imag[position]) & 0xFF))
                if window.last and offset == window.length - 1:
                    entry |= model.ENTRY_LAST
                entries.append(entry | window.marks.get(offset, 0))
        return entries + [0] * TAIL_CLOCKS


# Cases

def case_clean():
    case = Case("clean", 101, 3.0)
    case.load(0x4000)
    case.window([Tag(37, 40, 3, 0.1, 211)])
    case.window()
    return case


def case_offsets():
    case = Case("offsets", 102, 3.0)
    case.load(0x4000)
    case.window([Tag(10, 40, 3, 0.0, 5), Tag(80, 30, 0, -0.5, 77)])
    case.window([Tag(100, 40, 4, 0.25, 130), Tag(20, 30, 7, 0.5, 901)])
    # the strongest tag at the last bin: its final bank write closes pass 1
    case.window([Tag(64, 40, 2, 0.5, 612), Tag(127, 45, 6, 0.0, 700)])
    # The strongest tag fills the window's first store word (samples 0 to 3),
    # which pass 2 reads first; the other, two bins on in a far lane, is pass 2's
    # detection, and its metric takes in samples 2 and 3. Pass 2 must start only
    # once the canceller has rewritten that word.
    first = Tag(0, 45, 1, 0.0, 410)
    case.window([first, Tag(2, 35, 6, 0.0, 411)])
    assert first.bin < 4, "offsets: the first tag must fill store word 0"
    case.window()
    return case


EXCLUSION_THRESHOLD = 320


def case_overlap():
    case = Case("overlap", 103, 3.0)
    case.load(0x4000)
    case.window([Tag(50, 40, 4, 0.1, 333), Tag(62, 34, 4, -0.3, 444)])
    case.window()
    # a low threshold that the cancelled tag's residual still passes: only its own
    # lane's exclusion keeps it out of pass 2; the bin has bit 5 clear
    case.beats(threshold(EXCLUSION_THRESHOLD))
    case.window([Tag(20, 40, 4, 0.1, 555)])
    return case


def case_nearfar():
    case = Case("nearfar", 104, 1.0)
    case.load(3000)
    case.beats(write(model.METRIC_SHIFT, [7]))
    near = 64.0
    far = near / 10 ** (25 / 20)
    case.window([Tag(20, near, 3, 0.15, 520), Tag(50, far, 3, -0.1, 17)])
    case.window()
    return case


def case_noise():
    case = Case("noise", 105, 8.0)
    case.load(0x4000)
    case.window()
    case.window()
    # silence at threshold 0: every lane peak is 0, so pass 1 takes lane 0, bin 0
    # and pass 2 the lowest bin that its exclusion leaves in, bin 2
    case.idle(10)
    case.beats(threshold(0))
    case.silence()
    return case


def case_framing():
    case = Case("framing", 106, 3.0)
    case.load(0x4000)
    # a short window at once: the tag window is not continued
    case.window([Tag(100, 40, 5, -0.2, 700)])
    case.window(length=5, decoded=False)
    # a short window after 61 samples: the tag window is continued and keeps its spill
    case.window([Tag(5, 40, 2, 0.3, 808), Tag(100, 30, 4, 0.1, 809)])
    case.window(length=100, decoded=False)
    # a tag window ended by a flush, then a new stream at once
    case.window([Tag(100, 40, 6, 0.0, 1000)])
    case.beats(flush())
    case.window([Tag(10, 40, 1, 0.2, 3)])
    # a gap, so that the window above is not continued, then a long window
    case.idle(10)
    case.window(length=model.WINDOW + 40, decoded=False)
    return case


SETTINGS_DPHI = 256
SETTINGS_SHIFT = 7


def settings_writes():
    return (write(model.DPHI, [SETTINGS_DPHI]) + write(model.METRIC_SHIFT, [SETTINGS_SHIFT])
            + phasor_writes(exact_phasors(SETTINGS_DPHI)))


LANE5_ZERO = 2000


def case_settings(early=False, zero_early=False):
    """New lane grid written while the previous window decodes, or before it ends.

    zero_early moves lane 5's zero phasors into the second window, before its end.
    """
    case = Case("settings", 107, 3.0)
    case.load(0x4000)
    case.window([Tag(30, 40, 3, 0.2, 91)], inserts={2000: settings_writes()} if early else {})
    late = {} if early else {200: settings_writes()}
    late[1700] = read(model.DPHI) + read(model.METRIC_SHIFT) + read(model.PHASOR_BASE + 8 * 5 + 3)
    if zero_early:
        late[LANE5_ZERO] = write(model.PHASOR_BASE + 8 * 5, [0] * 8)
    case.window([Tag(70, 40, 5, 0.25, 450, dphi=SETTINGS_DPHI)], inserts=late)
    # Zero phasors for lane 5, the second tag's lane, written while that tag's
    # window decodes: they wait for the next window, so its packet keeps the
    # lane's loaded phasors.
    case.window(inserts={} if early or zero_early else {200: write(model.PHASOR_BASE + 8 * 5, [0] * 8)})
    return case


IN_SEARCH_COUNT = 125


def distant(word, planted):
    """The word correlates weakly with every planted codeword, either way."""
    return all(5 <= bin(word ^ code ^ mask).count("1") <= 11
               for code in planted for mask in (0x0000, 0xAAAA))


def in_search_writes(planted):
    """Codebook writes every 8 sample clocks, to codewords out of contention."""
    rng = np.random.default_rng(31)
    indices = [index for index, word in enumerate(CODEBOOK) if distant(word, planted)]
    words = []
    while len(words) < IN_SEARCH_COUNT:
        word = int(rng.integers(0, 1 << 16))
        if distant(word, planted):
            words.append(word)
    writes = {450 + 8 * k: codebook_write(index, [word])
              for k, (index, word) in enumerate(zip(indices, words))}
    return writes, indices[:IN_SEARCH_COUNT]


def case_codebook():
    """Register and codebook read-back, and codebook writes during a search."""
    case = Case("codebook", 108, 3.0)
    case.load(0x4000)
    case.beats(write(model.TRACK_GAIN, [3]))
    case.beats(write(model.ID, [0x1234]))
    case.beats(write(0x0FF, [0x5555]))
    case.beats(config_packet(7, 0x001, [0x0001, 0x0002]))
    for address in (model.THRESH_LO, model.THRESH_HI, model.METRIC_SHIFT, model.DPHI,
                    model.TRACK_GAIN, model.ID, model.SAMPLES_DROPPED, model.REPORTS_DROPPED,
                    model.PHASOR_BASE + 8 * 1 + 2, model.PHASOR_BASE + 8 * 6 + 5,
                    model.PHASOR_BASE + 8 * LANES, 0x0FF):
        case.beats(read(address))
    case.beats(config_packet(model.OP_READ, model.DPHI, [0xFFFF]))
    for index in (0, 1023, 612, 211):
        case.beats(codebook_read(index))
    tags = [Tag(45, 40, 5, -0.15, 612), Tag(100, 30, 2, 0.2, 211)]
    case.window(tags)
    # writes during both searches; the model checks that they leave the results alone
    writes, written = in_search_writes([tag.codeword for tag in tags])
    # a packet split by samples, after the decode
    split = codebook_write(1020, [0xBEEF, 0xCAFE])
    writes[1650] = split[:1]
    writes[1652] = split[1:2]
    writes[1655] = split[2:]
    reads = [codebook_read(index) for index in written[:2] + written[-1:] + [1020, 1021]]
    writes[1700] = sum(reads, [])
    case.window(inserts=writes)
    return case


def case_backpressure():
    case = Case("backpressure", 109, 3.0)
    case.load(0x4000)
    case.window([Tag(15, 40, 1, 0.1, 250)])
    case.window([Tag(90, 40, 6, -0.2, 251), Tag(25, 30, 3, 0.3, 252)])
    case.window([Tag(55, 40, 4, 0.0, 253)])
    # read-backs outside any decode overflow the held-off FIFO
    case.idle(TAIL_CLOCKS)
    for _ in range(10):
        case.beats(read(model.ID))
    case.idle(200)
    case.beats(read(model.REPORTS_DROPPED))
    return case


def peak_tags(indices, strong_lanes, bins):
    tags = []
    for lane in range(LANES):
        amplitude = 45 if lane == strong_lanes[0] else 35 if lane == strong_lanes[1] else 10
        tags.append(Tag(bins[lane], amplitude, lane, 0.1 * ((lane % 3) - 1), indices[lane]))
    return tags


def case_peak():
    """Overlapping tags in every lane, two strong ones: both passes detect."""
    case = Case("peak", 110, 3.0)
    case.load(60000)
    case.window(peak_tags(range(300, 308), (2, 5), [40, 52, 30, 61, 47, 36, 58, 44]))
    case.window(peak_tags(range(400, 408), (6, 1), [70, 88, 95, 64, 79, 101, 83, 92]))
    for window in case.windows:
        window.expect = {tag.index for tag in window.tags if tag.amplitude > 20}
    return case


def case_mbist():
    case = Case("mbist", 111, 3.0)
    case.load(0x4000)
    case.window([Tag(33, 40, 2, 0.2, 17)])
    case.idle(1000)
    # memory test during this window: it is dropped up to its last sample
    case.window([Tag(20, 40, 4, 0.0, 18)], marks={800: model.ENTRY_MBIST}, decoded=False)
    case.beats(codebook_write(0, CODEBOOK))
    case.window([Tag(77, 40, 6, -0.25, 19)])
    return case


def case_reset():
    case = Case("reset", 112, 3.0)
    case.load(30000)
    case.window([Tag(12, 40, 1, 0.0, 60)])
    # reset for 8 clocks in mid-traffic, while a long window's excess is dropped; the
    # samples go on for 2 clocks after it
    resets = {model.WINDOW + 12 + k: model.ENTRY_RESET for k in range(8)}
    case.window([Tag(40, 40, 3, 0.0, 61)], length=model.WINDOW + 22, last=False, marks=resets,
                decoded=False, truncate=True)
    case.reset_mark()
    case.idle(6)
    case.beats(threshold(0x5000))
    case.window([Tag(99, 40, 5, 0.2, 62)])
    return case


def case_restart():
    # what follows a reset in tests/unit/reset: the first beat reads a setting back,
    # and the decode uses the reset settings and phasors
    case = Case("restart", 113, 3.0)
    case.beats(read(model.THRESH_LO))
    case.beats(codebook_write(0, CODEBOOK))
    case.window([Tag(50, 40, 3, 0.0, 63)])
    return case


# The cycle budget's worst case: the peak workload with the first tag at bin
# 127, so that the canceller touches 17 store words a pulse, and the second at
# a bin of 1 mod 4, whose replays take the longest track. Each window is
# continued, and a codebook write comes on every sample clock from the spill
# decision until after the decode ends, also at a clock ratio of 5.25. Each
# write puts back the stored codeword, so the searches give one result
# whenever it lands.
BUDGET_WRITES = 2300


def rewrite_codebook(count):
    return codebook_write(0, [CODEBOOK[index % model.CODEBOOK_SIZE] for index in range(count)])


def case_budget():
    case = Case("budget", 114, 3.0)
    case.load(60000)
    first = peak_tags(range(500, 508), (2, 1), [44, 33, 127, 61, 47, 39, 58, 40])
    case.window(first)
    second = peak_tags(range(600, 608), (6, 1), [20, 33, 12, 57, 9, 26, 99, 45])
    case.window(second, inserts={model.SPILL: rewrite_codebook(BUDGET_WRITES)})
    case.window(inserts={model.SPILL: rewrite_codebook(BUDGET_WRITES)})
    for window in case.windows:
        window.expect = {tag.index for tag in window.tags if tag.amplitude > 20}
    return case


# Continuation into a discarded window (design review RB2-1). Each window with
# its tag at bin 127 reads its last spill sample, x[2108], at position 2047 of
# both passes, and its canceller changes that sample. The short window behind
# it has no tlast on the 60 samples that follow the window's last, so the
# window is continued, and x[2108] is the short window's sample 60. A window of
# 62 or 63 samples gives the same spill.
SPILL_TAG_BIN = model.WINDOW - model.PULSE_SPACING * (model.PULSES - 1) - 1


def case_spill_short():
    case = Case("spill_short", 115, 3.0)
    case.load(0x4000)
    # a window without tags, whose sample 60 lies where the first window's x[2108] does
    case.window()
    for number, length in enumerate((61, 62, 63)):
        case.window([Tag(SPILL_TAG_BIN, 45, 2 + 2 * number, 0.1, 710 + number)])
        case.window(length=length, decoded=False)
    return case


# A good window whose samples 61 to 63 come only after the decode before it:
# configuration beats, which do not break continuity, follow its sample 60, the
# last spill sample of the window before. Each beat writes back a stored
# codeword, so the searches give one result whenever it lands.
SPILL_LATE_WRITES = 2300


def case_spill_late():
    case = Case("spill_late", 116, 3.0)
    case.load(0x4000)
    case.window()
    case.window([Tag(SPILL_TAG_BIN, 45, 5, -0.1, 720)])
    case.window([Tag(40, 40, 1, 0.2, 721)],
                inserts={model.SPILL: rewrite_codebook(SPILL_LATE_WRITES)})
    return case


# WRITE packets that straddle a window's last sample (interface specification,
# Where requests meet): the header and the first data beats come before the
# window's last sample, the rest after it. The packet applies to the next
# window only, all of it. A packet that ends on the beat before the last
# sample applies to that window.
STRADDLE_THRESHOLD = 0xFFFF
STRADDLE_THRESHOLD_HI = 0x00FF
# read-backs after the decode before them at the lowest clock ratio too: a
# decode of 10,625 cycles at 10.055 ns, from the 61st sample on, ends about 1,880
# sample clocks after the window's last sample
READBACK_OFFSET = 2000


def straddle(window_inserts, packet, before):
    """Header and the first before data beats ahead of the window's last sample."""
    window_inserts[model.WINDOW - 1] = packet[:1 + before]
    return packet[1 + before:]


def case_straddle_settings():
    """THRESH_LO and THRESH_HI in one packet across the last sample of a tag window.

    Window 0 decodes at the reset threshold 0x004000 and finds its tag, whose
    peak lies between 0x4000 and 0xFFFF; window 1 decodes at 0xFFFFFF and finds
    nothing; window 2 at 0x004000 again, from a packet that ends on the beat
    before its last sample.
    """
    case = Case("straddle_settings", 117, 3.0)
    case.beats(codebook_write(0, CODEBOOK))
    inserts = {}
    rest = straddle(inserts, threshold(STRADDLE_THRESHOLD_HI << 16 | STRADDLE_THRESHOLD), 1)
    case.window([Tag(60, 14, 3, 0.1, 230)], inserts=inserts)
    case.beats(rest)
    later = {READBACK_OFFSET: read(model.THRESH_LO) + read(model.THRESH_HI),
             model.WINDOW - 1: threshold(0x4000)}
    case.window([Tag(60, 14, 3, 0.1, 231)], inserts={READBACK_OFFSET: later.pop(READBACK_OFFSET)})
    case.windows[-1].expect = set()
    case.window([Tag(60, 14, 3, 0.1, 232)], inserts=later)
    return case


def case_straddle_phasor(before=3, late_before=7):
    """Lane 5's eight phasors in one packet across the last sample of a tag window.

    Window 0 decodes with the grid phasors, with before of the zero phasors'
    eight beats ahead of its last sample; window 1 with lane 5 at zero. The
    grid phasors written back across window 2's last sample, late_before beats
    ahead of it, apply from window 3.
    """
    case = Case("straddle_phasor", 118, 3.0)
    case.load(0x4000)
    lane5 = model.PHASOR_BASE + 8 * 5
    grid = reset_phasor_values(5)
    inserts = {}
    rest = straddle(inserts, write(lane5, [0] * 8), before)
    case.window([Tag(70, 40, 5, 0.0, 470)], inserts=inserts)
    case.beats(rest)
    case.window([Tag(70, 40, 5, 0.0, 471)])
    case.windows[-1].expect = None
    inserts = {}
    rest = straddle(inserts, write(lane5, grid), late_before)
    case.window([Tag(70, 40, 5, 0.0, 472)], inserts=inserts)
    case.windows[-1].expect = None
    case.beats(rest)
    case.window([Tag(70, 40, 5, 0.0, 473)])
    return case


# Phasor packets that end while no decode runs, so that every lane's clock is
# gated: the end of the packet must still reach the lanes' shadow registers.
# The gap lasts past window 0's decode at the lowest clock ratio too (about
# 1,880 sample clocks after its last sample at 10.055 ns, as above).
IDLE_GAP = 2000


def case_idle_phasor(first=True, second=True):
    """Zero phasors for lane 5 before window 0's samples, and for lane 2 in the
    gap after window 0's decode.

    Window 0 holds a tag in lane 5 and window 1 one in lane 2; each reports its
    tag in another lane. first or second False puts idle beats in place of
    that packet: the words of a design whose lanes miss the packet's end.
    """
    case = Case("idle_phasor", 119, 3.0)
    case.load(0x4000)
    lane5 = write(model.PHASOR_BASE + 8 * 5, [0] * 8)
    case.beats(lane5 if first else [0] * len(lane5))
    case.idle(10)
    case.window([Tag(70, 40, 5, 0.0, 480)])
    case.idle(IDLE_GAP)
    lane2 = write(model.PHASOR_BASE + 8 * 2, [0] * 8)
    case.beats(lane2 if second else [0] * len(lane2))
    case.idle(10)
    case.window([Tag(70, 40, 2, 0.0, 481)])
    return case


def check_idle_commit(words):
    """Each window's packet changes when the phasor packet before it is left out."""
    for number, leave_out in ((0, dict(first=False)), (1, dict(second=False))):
        other, _ = model.run_entries(case_idle_phasor(**leave_out).entries(), LANES)
        assert window_words(other, number) != window_words(words, number), \
            "idle_phasor: window %d does not depend on the phasor packet before it" % number


def reset_phasor_values(lane):
    phasors = model.reset_phasors(LANES)
    return [int(phasors[lane, segment, part]) & 0x1F for segment in range(4) for part in range(2)]


CASES = {
    "clean": case_clean,
    "offsets": case_offsets,
    "overlap": case_overlap,
    "nearfar": case_nearfar,
    "noise": case_noise,
    "framing": case_framing,
    "settings": case_settings,
    "codebook": case_codebook,
    "backpressure": case_backpressure,
    "peak": case_peak,
    "mbist": case_mbist,
    "reset": case_reset,
    "restart": case_restart,
    "budget": case_budget,
    "spill_short": case_spill_short,
    "spill_late": case_spill_late,
    "straddle_settings": case_straddle_settings,
    "straddle_phasor": case_straddle_phasor,
    "idle_phasor": case_idle_phasor,
    "alias_10": lambda: case_alias(10),
    "alias_9": lambda: case_alias(9),
    "alias_9_weak": lambda: case_alias_weak(),
    "alias_10_505": lambda: case_alias_dphi(10, 505),
    "alias_10_509": lambda: case_alias_dphi(10, 509),
    "alias_10_520": lambda: case_alias_dphi(10, 520),
    "alias_8_600": lambda: case_alias_dphi(8, 600),
    "alias_8_605": lambda: case_alias_dphi(8, 605),
    "alias_overlap_a": lambda: case_alias_overlap("alias_overlap_a", 9101),
    "alias_overlap_b": lambda: case_alias_overlap("alias_overlap_b", 9102),
    "alias_overlap_c": lambda: case_alias_overlap("alias_overlap_c", 9103),
    "alias_overlap_d": lambda: case_alias_overlap("alias_overlap_d", 9104),
    "alias_overlap_moved": lambda: case_alias_overlap_moved(),
    "twin": lambda: case_twin(),
}
for _letter, _seed in zip("abcdefgh", range(9401, 9409)):
    CASES["alias_image_" + _letter] = (
        lambda name="alias_image_" + _letter, seed=_seed: case_alias_image(name, seed))
CASES["alias_image_8_600"] = lambda: case_alias_image("alias_image_8_600", 9409, 8, 600,
                                                      IMAGE_PLAN_8_600)


def case_alias(lanes):
    """At LANES 9 and 10, lanes 8 apart are fs/16 apart and see the same tag.

    One window for each lane and offset: a tag of amplitude 70 at the lane's
    centre and 0.12 of a half spacing (0.06 of a spacing) to either side, and a
    second tag of amplitude 24 at the centre of the lane four on, 40 bins away.
    The first window is the one of the statement: amplitude 70 at lane 1's
    centre less 0.06 of a spacing, and the second tag at lane 4's centre.
    Reset settings; the bench builds the block with TDEC_LANES set to lanes.
    """
    case = Case("alias_%d" % lanes, 9000 + lanes, 2.0, lanes)
    case.load(0x4000)
    index = 0
    plan = [(1, -0.06, 4)]
    for lane in range(lanes):
        for offset in (-0.06, 0.0, 0.06):
            plan.append((lane, offset, (lane + 4) % lanes))
    for number, (lane, offset, second) in enumerate(plan):
        first_bin = (17 * number + 5) % 80
        case.window([Tag(first_bin, 70, lane, offset, 3 * index + 1, lanes=lanes),
                     Tag(first_bin + 40, 24, second, 0.0, 3 * index + 2, lanes=lanes)])
        index += 1
    return case


def case_alias_weak():
    """At LANES 9, lanes 0 and 8 are fs/16 apart: weak tags there, amplitude 15
    in noise of 3 rms a part, threshold 0x1000. The noise draw makes pass 1 of
    window 3 (lane 8, 0.06 of a spacing up) peak in lane 0.
    """
    case = Case("alias_9_weak", 527, 3.0, 9)
    case.load(0x1000)
    for lane in (0, 8):
        for offset in (-0.06, 0.06):
            case.window([Tag(20, 15, lane, offset, 108 + lane + int(offset > 0), lanes=9)])
    return case


def case_alias_dphi(lanes, dphi):
    """Lanes fs/16 apart at a lane spacing other than 512, with matching phasors.

    One window for each lane and offset: a tag of amplitude 70 at the lane's
    centre and 0.25 of a half spacing (0.125 of a spacing) to either side, and
    a second tag of amplitude 24 in a lane of offset -5 to 5, 62 to 66 bins on,
    so that the two tags' pulses do not overlap. Noise of 2 rms a part; the
    bench builds the block with TDEC_LANES set to lanes.
    """
    case = Case("alias_%d_%d" % (lanes, dphi), 9200 + dphi + lanes, 2.0, lanes)
    case.load(0x4000)
    case.beats(write(model.DPHI, [dphi]) + phasor_writes(exact_phasors(dphi, lanes)))
    inner = [lane for lane in range(lanes) if abs(model.lane_offset(lane, lanes)) <= 5]
    index = 0
    for lane in range(lanes):
        for offset in (-0.125, 0.0, 0.125):
            first_bin = int(case.rng.integers(0, 61))
            second = inner[int(case.rng.integers(0, len(inner)))]
            gap = 62 + int(case.rng.integers(0, 5))
            case.window([Tag(first_bin, 70, lane, offset, 2 * index + 1, dphi=dphi, lanes=lanes),
                         Tag(first_bin + gap, 24, second, 0.0, 2 * index + 2, dphi=dphi,
                             lanes=lanes)])
            index += 1
    return case


def case_alias_overlap(name, seed, count=80):
    """At LANES 10 and reset settings, a strong tag in the outer lanes, whose
    alias lanes exist, overlapped by a weaker tag.

    Each window: a tag of amplitude 70 at the centre of lane 0 or lane 9 (in
    turn) at bin d, and a second tag of amplitude 24 to 30 whose pulses start
    12 to 51 samples after the first tag's, in a lane of offset -5 to 5 at
    least two lanes away. Noise of 2 rms a part. The four cases together
    hold 320 windows (the locked bench takes 262,144 stimulus entries).
    """
    case = Case(name, seed, 2.0, 10)
    case.load(0x4000)
    for number in range(count):
        lane = (0, 9)[number % 2]
        first_bin = int(case.rng.integers(0, 77))
        others = [other for other in range(10)
                  if abs(model.lane_offset(other, 10)) <= 5 and abs(other - lane) >= 2]
        second = others[int(case.rng.integers(0, len(others)))]
        delay = 12 + int(case.rng.integers(0, 40))
        amplitude = float(case.rng.uniform(24, 30))
        case.window([Tag(first_bin, 70, lane, 0.0, 2 * number + 1, lanes=10),
                     Tag(first_bin + delay, amplitude, second, 0.0, 2 * number + 2, lanes=10)])
    return case
# Twins (specification, Score): c ^ 0xAAAA and c ^ 0x5555 give c's value with
# the other half turn. Each window's two tags have codewords whose twin is in
# the codebook, below or above them: (mask, twin index less tag index).
TWIN_PLAN = [
    # strong tag: lane, offset, index, mask, twin step; weak tag: index, mask, twin step
    (1, -0.06, 301, 0xAAAA, -200, 651, 0x5555, 100),
    (2, 0.0, 303, 0x5555, -1, 653, 0xAAAA, 1),
    (3, 0.06, 305, 0xAAAA, 200, 655, 0x5555, -100),
    (4, -0.06, 307, 0x5555, 1, 657, 0xAAAA, -1),
    (5, 0.0, 309, 0xAAAA, -309, 659, 0x5555, 300),
    (6, 0.06, 311, 0x5555, 712, 661, 0xAAAA, -150),
    (7, 0.0, 316, 0xAAAA, 1, 664, 0x5555, 1),
    (0, 0.06, 320, 0x5555, -1, 668, 0xAAAA, -2),
    (0, -0.06, 323, 0xAAAA, -2, 670, 0x5555, 3),
    (3, 0.0, 326, 0x5555, 3, 672, 0xAAAA, -3),
    (6, -0.06, 330, 0xAAAA, 250, 675, 0x5555, -250),
    (2, 0.06, 332, 0x5555, -250, 677, 0xAAAA, 250),
]


def twin_codebook():
    """The codebook with each planted codeword's twin written over another class's word."""
    book = list(CODEBOOK)
    tags = set()
    for _, _, strong, strong_mask, strong_step, weak, weak_mask, weak_step in TWIN_PLAN:
        for index, mask, step in ((strong, strong_mask, strong_step), (weak, weak_mask, weak_step)):
            tags.add(index)
            book[index + step] = CODEBOOK[index] ^ mask
    twins = [index + step for _, _, s, _, ss, w, _, ws in TWIN_PLAN for index, step in ((s, ss), (w, ws))]
    assert len(set(twins)) == len(twins) and not tags & set(twins), "twin: indices collide"
    for index in tags:
        word = book[index]
        alike = [other for other, code in enumerate(book) if other != index
                 and code in (word, word ^ 0xFFFF, word ^ 0xAAAA, word ^ 0x5555)]
        assert len(alike) == 1, "twin: index %d has %s alike" % (index, alike)
    return book


TWIN_CODEBOOK = twin_codebook()


def case_twin():
    """Tags whose codeword's twin, c ^ 0xAAAA or c ^ 0x5555, is in the codebook.

    One window each row of TWIN_PLAN: a tag of amplitude 70 at 0.12 of a half
    spacing or less from its lane's centre, so that the tracker's preferred
    half turn is 0, and a tag of amplitude 30 at the centre of the lane four
    on, 40 bins away, in noise of 2 rms a part. The twins lie below and above
    their tags' indices, in the same read (slots 0 and 1, or 2 and 3) and in
    the next or the previous one, with the edge indices 0 and 1023 among them.
    Reset settings.
    """
    case = Case("twin", 9100, 2.0)
    case.load(0x4000, TWIN_CODEBOOK)
    for number, (lane, offset, strong, _, _, weak, _, _) in enumerate(TWIN_PLAN):
        first_bin = (17 * number + 5) % 80
        case.window([Tag(first_bin, 70, lane, offset, strong, codebook=TWIN_CODEBOOK),
                     Tag(first_bin + 40, 30, (lane + 4) % LANES, 0.0, weak, codebook=TWIN_CODEBOOK)])
    return case


def check_twins(case, model_state):
    """Each window gives its strong tag, then its weak one, each by its own index
    with half turn 0, the tracker's preferred one, and the tag's residual step."""
    decoded = {window.number: detections for window, detections in model_state.decodes}
    wrong = []
    for window in case.windows:
        detections = decoded.get(window.number) or []
        for detection in detections:
            assert detection.track.half_turn == 0, "%s: window %d: preferred half turn 1" % (
                case.name, window.number)
        planted = [(tag.index, 0) for tag in window.tags]
        found = [(detection.score.index, detection.score.half_turn) for detection in detections]
        # the report's residual step against the tag's, an eighth of a turn a pulse at most
        steps = [(detection.track.theta_f + detection.score.half_turn * model.HALF_TURN) % model.TURN
                 for detection in detections]
        tag_steps = [round(tag.offset * tag.dphi * model.PULSE_SPACING) % model.TURN for tag in window.tags]
        if found != planted or len(steps) != len(tag_steps) or any(
                abs(model.wrap(step - tag_step)) > model.TURN // 8 for step, tag_step in zip(steps, tag_steps)):
            wrong.append("window %d: found %s with steps %s, planted %s with steps %s" % (
                window.number, found, steps, planted, tag_steps))
    assert not wrong, "%s: %d of %d windows wrong: %s" % (
        case.name, len(wrong), len(case.windows), "; ".join(wrong))


# Draws of case_alias_overlap's distribution (seeds 9105 to 9164, 4,800 windows)
# in which the alias rule before the guard moved the strong tag, by the model
# of that rule: (lane, bin, second lane, delay, amplitude, first index).
OVERLAP_MOVED = (
    (9, 33, 4, 36, 29.280, 31),
    (9, 63, 5, 42, 27.343, 31),
    (9, 70, 4, 34, 27.797, 31),
    (9, 40, 6, 36, 29.471, 63),
    (0, 45, 6, 36, 27.015, 45),
    (9, 60, 7, 18, 28.061, 107),
    (0, 34, 4, 32, 28.692, 45),
    (0, 42, 2, 18, 27.716, 129),
    (0, 23, 7, 36, 25.133, 45),
    (0, 66, 7, 34, 24.937, 129),
    (0, 67, 6, 22, 25.573, 45),
    (0, 52, 5, 30, 29.321, 105),
    (9, 68, 7, 13, 29.305, 31),
    (0, 72, 5, 34, 24.516, 45),
    (9, 67, 4, 33, 27.615, 107),
    (9, 71, 4, 32, 27.751, 31),
    (0, 51, 7, 36, 28.686, 45),
    (0, 5, 7, 17, 26.056, 129),
    (0, 51, 4, 35, 24.016, 45),
    (0, 35, 6, 34, 28.940, 13),
    (9, 44, 7, 15, 25.028, 31),
    (0, 44, 6, 32, 24.919, 45),
    (9, 2, 7, 36, 29.099, 63),
    (9, 6, 3, 18, 26.228, 31),
    (9, 43, 5, 16, 26.112, 31),
    (9, 55, 3, 36, 28.000, 63),
)


def case_alias_overlap_moved():
    """The 26 windows of OVERLAP_MOVED, each with its two tags' codewords
    (indices i and i + 1), whose polarities agree in enough pulses for the
    weaker tag to turn the strong tag's 15-sample step. A new noise draw of
    2 rms a part; LANES 10, reset settings.
    """
    case = Case("alias_overlap_moved", 9199, 2.0, 10)
    case.load(0x4000)
    for lane, first_bin, second, delay, amplitude, index in OVERLAP_MOVED:
        case.window([Tag(first_bin, 70, lane, 0.0, index, lanes=10),
                     Tag(first_bin + delay, amplitude, second, 0.0, index + 1, lanes=10)])
    return case


# Tags next to an image lane with a weaker tag overlapping them (specification,
# Track, Alias): LANES 10 at reset settings, tag A of 70 at the centres of lanes 0,
# 1, 8 and 9 and 0.06 of a spacing (0.12 of a half spacing) to either side of lanes
# 1 and 8; LANES 8 at DPHI 600, lane 0 plus and lane 7 less 0.125 of a spacing.
IMAGE_PLAN_10 = ((0, 0.0), (1, 0.0), (8, 0.0), (9, 0.0),
                 (1, -0.06), (1, 0.06), (8, -0.06), (8, 0.06))
IMAGE_PLAN_8_600 = ((0, 0.125), (7, -0.125))


def same_class(first, second):
    """A codeword, its complement and its twins look alike to the scorer."""
    return any(first ^ mask == second for mask in (0x0000, 0xFFFF, 0xAAAA, 0x5555))


def case_alias_image(name, seed, lanes=10, dphi=DEFAULT_DPHI, plan=IMAGE_PLAN_10, count=120):
    """Tag A of amplitude 70 in turn at each (lane, offset) of plan, at bin 0 to 76,
    and tag B of amplitude 24 to 35 with a codeword of another class, in a lane of
    offset -5 to 5 at least two lanes from A's, starting 12 to 51 samples after A,
    so that each of its pulses overlaps one of A's. Noise of 2 rms a part; windows
    continued by the next. Phasors for dphi by the reset-value formula; the bench
    builds the block with TDEC_LANES set to lanes.
    """
    case = Case(name, seed, 2.0, lanes)
    case.load(0x4000)
    if dphi != DEFAULT_DPHI:
        case.beats(write(model.DPHI, [dphi]) + phasor_writes(exact_phasors(dphi, lanes)))
    for number in range(count):
        lane, offset = plan[number % len(plan)]
        first_bin = int(case.rng.integers(0, 77))
        index = int(case.rng.integers(0, model.CODEBOOK_SIZE))
        second_index = int(case.rng.integers(0, model.CODEBOOK_SIZE))
        while same_class(CODEBOOK[index], CODEBOOK[second_index]):
            second_index = int(case.rng.integers(0, model.CODEBOOK_SIZE))
        others = [other for other in range(lanes)
                  if abs(model.lane_offset(other, lanes)) <= 5 and abs(other - lane) >= 2]
        second = others[int(case.rng.integers(0, len(others)))]
        delay = 12 + int(case.rng.integers(0, 40))
        amplitude = float(case.rng.uniform(24, 35))
        case.window([Tag(first_bin, 70, lane, offset, index, dphi=dphi, lanes=lanes),
                     Tag(first_bin + delay, amplitude, second, 0.0, second_index, dphi=dphi,
                         lanes=lanes)])
    return case


def check_lanes(case, model_state):
    """Each window's first detection is its strong tag in its own lane, the second the weak one."""
    decoded = {window.number: detections for window, detections in model_state.decodes}
    for window in case.windows:
        detections = decoded.get(window.number)
        planted = [(tag.lane, tag.index) for tag in window.tags]
        found = [(detection.lane, detection.score.index) for detection in detections]
        assert found == planted, "%s: window %d: found %s, planted %s" % (
            case.name, window.number, found, planted)


# Checks

def window_words(words, number):
    """Words of the packet of window number, in order."""
    return [word for word, _ in words
            if (word >> 60) in (model.TYPE_DETECTION_A, model.TYPE_DETECTION_B,
                                model.TYPE_WINDOW_END) and ((word >> 52) & 0xFF) == number]


def check_decodes(case, model_state):
    """Every planted tag of a decoded window is found once, and nothing else."""
    decoded = {window.number: detections for window, detections in model_state.decodes}
    found = []
    for window in case.windows:
        if window.expect is None:
            continue
        detections = decoded.get(window.number)
        assert detections is not None, "%s: window %d not decoded" % (case.name, window.number)
        indices = [detection.score.index for detection in detections]
        assert len(set(indices)) == len(indices), "%s: window %d: an ID twice: %s" % (
            case.name, window.number, indices)
        assert set(indices) == window.expect, "%s: window %d: decoded %s, planted %s" % (
            case.name, window.number, sorted(indices), sorted(window.expect))
        for detection in detections:
            found.append((window.number, detection.lane, detection.bin, detection.score.index))
    return found


SILENT_DECODES = [(0, 0), (0, 2)]


def check_silence(case, model_state):
    """A silent window at threshold 0 decodes lane 0, bin 0, then the lowest bin left in."""
    decoded = {window.number: detections for window, detections in model_state.decodes}
    for window in case.silent:
        places = [(detection.lane, detection.bin) for detection in decoded.get(window.number, [])]
        assert places == SILENT_DECODES, "%s: window %d: silence decoded at %s" % (
            case.name, window.number, places)


def check_settings_held(words):
    """The first window's packet changes when the new settings come before its end,
    and the second's when lane 5's zero phasors do."""
    early_words, _ = model.run_entries(case_settings(early=True).entries(), LANES)
    assert window_words(early_words, 0) != window_words(words, 0), \
        "settings: the first window does not depend on the held settings"
    zero_words, _ = model.run_entries(case_settings(zero_early=True).entries(), LANES)
    assert window_words(zero_words, 1) != window_words(words, 1), \
        "settings: the second window does not depend on lane 5's held phasors"


class MovedWrites(model.TdecModel):
    """The model with chosen samples' store writes moved to a later sample, or dropped.

    moves maps a sample's number in the stream to the number of the sample whose
    beat writes it, or to None.
    """

    def __init__(self, moves):
        super().__init__(LANES)
        self.moves = dict(moves)
        self.number = 0
        self.held = {}

    def sample(self, data, last):
        number = self.number
        self.number += 1
        if number not in self.moves:
            super().sample(data, last)
        else:
            address = (self.base + self.count) % model.STORE
            write = self.store.write
            self.store.write = lambda *_: None
            try:
                super().sample(data, last)
            finally:
                self.store.write = write
            if self.moves[number] is not None:
                self.held[self.moves[number]] = (address, data)
        if number in self.held:
            self.store.write(*self.held.pop(number))


def moved_words(entries, moves):
    state = MovedWrites(moves)
    for entry in entries:
        state.step(entry)
    return state.finish()


def check_spill_read(case, entries, words):
    """Each tag window's packet depends on when its last spill sample, x[2108], is
    stored: the case fails a design that drops that write or makes it late."""
    windows = case.windows
    for position, window in enumerate(windows[:-1]):
        if not window.tags or window.tags[0].bin != SPILL_TAG_BIN:
            continue
        after = windows[position + 1]
        spill = after.start + model.SPILL - 1
        late = spill + 3 if after.length >= model.SPILL + 3 else None
        moved = moved_words(entries, {spill: late})
        assert window_words(moved, window.number) != window_words(words, window.number), \
            "%s: window %d does not depend on its sample x[2108]" % (case.name, window.number)


class EarlyWrites(model.TdecModel):
    """The model with each WRITE data beat applied as it comes, as release 1.4 does."""

    def config_beat(self, data, last):
        super().config_beat(data, last)
        for address, value in self.packet_writes:
            self.write_register(address, value)
        self.packet_writes = []


def check_straddle(case, entries, words):
    """Each window behind a straddling packet decodes otherwise when the packet's
    early beats act at once: the case fails a design that lets them."""
    state = EarlyWrites(LANES)
    for entry in entries:
        state.step(entry)
    early = state.finish()
    numbers = [window.number for window in case.windows if window.number is not None]
    changed = [number for number in numbers if window_words(early, number) != window_words(words, number)]
    assert changed, "%s: no window depends on when the packet's writes act" % case.name
    return changed


def generate(name):
    """Stimulus and expected words of one case, checked against what was planted."""
    case = CASES[name]()
    entries = case.entries()
    words, model_state = model.run_entries(entries, case.lanes)
    if name == "twin":
        check_twins(case, model_state)
    found = check_decodes(case, model_state)
    check_silence(case, model_state)
    if name.startswith("alias_"):
        check_lanes(case, model_state)
    if name == "settings":
        check_settings_held(words)
    if name.startswith("spill_"):
        check_spill_read(case, entries, words)
    if name.startswith("straddle_"):
        check_straddle(case, entries, words)
    if name == "idle_phasor":
        check_idle_commit(words)
    return entries, words, found


# Figures

def clean_tag_window(lane=3, offset=0.1, amplitude=40, bin_=37, index=211, seed=7):
    """A noiseless tag in one window with its spill, as 8-bit samples."""
    rng = np.random.default_rng(seed)
    tag = Tag(bin_, amplitude, lane, offset, index)
    tag.phase = float(rng.uniform(0, 2 * np.pi))
    tag.start = bin_
    return synthesize(model.WINDOW + model.SPILL, [tag], 0.0, rng)


def cancellation_depths(lanes=range(LANES), offsets=(0.0, 0.25, 0.5)):
    settings = model.default_settings(LANES)
    depths = {}
    for lane in lanes:
        for offset in offsets:
            real, imag = clean_tag_window(lane, offset)
            depth, _ = model.cancellation_depth_db(real, imag, settings, np.array(CODEBOOK))
            depths[(lane, offset)] = depth
    return depths


def rotation_pulses(offsets=np.linspace(-0.5, 0.5, 9)):
    """Noiseless pulses at several offsets in each lane, for the rotation loss."""
    pulses = []
    samples = np.arange(model.PULSE_LENGTH)
    for lane in range(LANES):
        for offset in offsets:
            tag = Tag(0, 1.0, lane, float(offset), 0)
            carrier = np.exp(2j * np.pi * tag.frequency * samples + 0.3j)
            pulses.append((lane, model.TEMPLATE * carrier))
    return pulses


def write_files(directory, name, entries, words):
    directory = pathlib.Path(directory)
    (directory / (name + ".stim.hex")).write_text(model.format_stimulus(entries))
    (directory / (name + ".expect.hex")).write_text(model.format_expect(words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(CASES_DIR), help="output directory")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    began = time.time()
    pathlib.Path(arguments.out).mkdir(parents=True, exist_ok=True)
    print("%-13s %8s %6s  %s" % ("case", "clocks", "words", "decoded (window, lane, bin, ID)"))
    for name in arguments.cases:
        entries, words, found = generate(name)
        write_files(arguments.out, name, entries, words)
        print("%-13s %8d %6d  %s" % (name, len(entries), len(words),
                                     " ".join("%d/%d/%d/%d" % item for item in found) or "-"))
    real, imag = clean_tag_window()
    clean_depth, _ = model.cancellation_depth_db(real, imag, model.default_settings(LANES),
                                                 np.array(CODEBOOK))
    print("cancellation depth, clean tag in lane 3, 0.1 lane spacing off centre: %.1f dB"
          % clean_depth)
    depths = cancellation_depths()
    print("cancellation depth by lane and offset (dB):")
    for lane in range(LANES):
        print("  lane %d: %s" % (lane, "  ".join("%+.2f: %5.1f" % (offset, depths[(lane, offset)])
                                                for offset in (0.0, 0.25, 0.5))))
    print("rotation loss of the reset phasors: %.3f dB" % model.rotation_loss_db(rotation_pulses()))
    print("run time: %.1f s" % (time.time() - began))


if __name__ == "__main__":
    main()
