#!/usr/bin/env python3
"""Bit-accurate reference model of Chugach-TDEC, from the specification."""

import argparse
import math
import sys
from dataclasses import dataclass

import numpy as np

# Fixed sizes
LANES = 8
WINDOW = 2048
SPILL = 61

# Amplitude scale by |lane offset|: 171 over the segments' coherent gain at DPHI = 512
AMPLITUDE_GAIN = (171, 172, 175, 181, 189, 200, 215, 235, 261, 296)
# Aliases. Segment sums 16 samples apart cannot tell frequencies fs/16 apart, so a
# lane whose centre lies n fs/16 from a tag's (n not 0) sees the tag too. The tracker
# finds the sample step from the 8-sample step between the halves of segments 0 to 2
# and moves the tag to the lane nearest its frequency when the step lies n fs/16 from
# the lane's.
ALIAS_STEP = 4096
# Largest miss of the sample step from its multiple of fs/16 that the step takes: a
# replay off the tag's first sample biases the 8-sample step (design review RB7-1).
ALIAS_GUARD = 768
HALF_SEGMENTS = 3
HALF_LENGTH = 8
STORE = 4096
PULSES = 16
PULSE_SPACING = 128
BINS = 128
PULSE_LENGTH = 62
CODEBOOK_SIZE = 1024
COUNT_LIMIT = 4095
BANK_LIMIT = (1 << 24) - 1

# Pulse code and matched-filter template
CODE = 0x167C6EA1
CHIPS = tuple(1 if (CODE >> i) & 1 else -1 for i in range(31))
TEMPLATE = np.array([CHIPS[k // 2] for k in range(PULSE_LENGTH)], dtype=np.int64)
SEGMENTS = ((0, 16), (16, 32), (32, 48), (48, 62))
SEGMENT_CENTRES = (7.5, 23.5, 39.5, 54.5)

# Angles
TURN = 65536
HALF_TURN = 32768
QUARTER_TURN = 16384
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_BITS = 28

# Registers
THRESH_LO = 0x000
THRESH_HI = 0x001
METRIC_SHIFT = 0x002
DPHI = 0x003
TRACK_GAIN = 0x004
ID = 0x005
SAMPLES_DROPPED = 0x006
REPORTS_DROPPED = 0x007
PHASOR_BASE = 0x100
SETTING_MASKS = {THRESH_LO: 0xFFFF, THRESH_HI: 0x00FF, METRIC_SHIFT: 0x000F,
                 DPHI: 0xFFFF, TRACK_GAIN: 0x0007}
SETTING_RESETS = {THRESH_LO: 0x4000, THRESH_HI: 0x0000, METRIC_SHIFT: 8,
                  DPHI: 512, TRACK_GAIN: 2}

# Configuration ops
OP_WRITE = 1
OP_READ = 2
OP_CB_WRITE = 3
OP_CB_READ = 4
OP_FLUSH = 5

# Report word types
TYPE_DETECTION_A = 1
TYPE_DETECTION_B = 2
TYPE_WINDOW_END = 3
TYPE_FRAMING = 4
TYPE_READBACK = 5

# Stimulus entry bits
ENTRY_RESET = 1 << 20
ENTRY_MBIST = 1 << 19
ENTRY_VALID = 1 << 18
ENTRY_USER = 1 << 17
ENTRY_LAST = 1 << 16

# Stream timing assumed by the ordering checks, in sample clocks at 17.0 MHz.
# A decode takes at least 4,240 core cycles (pass 1), over 500 sample clocks, and
# at most about 1,400; a word caused in between could come on either side of it.
RESET_RECOVERY = 4
EARLY_CLOCKS = 200
DECODE_CLOCKS = 1600
MBIST_QUIET_CLOCKS = 1700


class ModelError(Exception):
    """A stimulus that the model cannot give one exact answer for."""


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def wrap(angle):
    """An angle modulo 65,536 read as signed 16 bits."""
    angle %= TURN
    return angle - TURN if angle >= HALF_TURN else angle


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


COS = tuple(round_half_away(127 * math.cos(2 * math.pi * i / 256)) for i in range(256))
SIN = tuple(round_half_away(127 * math.sin(2 * math.pi * i / 256)) for i in range(256))


def table_index(angle):
    return (((angle % TURN) + 128) >> 8) % 256


def lane_offset(lane, lanes=LANES):
    return 2 * lane - (lanes - 1)


def reset_phasors(lanes=LANES):
    """Phasor reset values, shape (lanes, 4, 2): lane, segment, part."""
    phasors = np.zeros((lanes, 4, 2), dtype=np.int64)
    for lane in range(lanes):
        for segment, centre in enumerate(SEGMENT_CENTRES):
            angle = -2 * math.pi * lane_offset(lane, lanes) * centre / 256
            phasors[lane, segment, 0] = round_half_away(15 * math.cos(angle))
            phasors[lane, segment, 1] = round_half_away(15 * math.sin(angle))
    return phasors


def cordic(x, y):
    """Vectoring CORDIC: (angle, magnitude) of (x, y), angle in 1/65,536 turn."""
    x = signed(x, CORDIC_BITS)
    y = signed(y, CORDIC_BITS)
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = HALF_TURN
    z = 0
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = signed(x, CORDIC_BITS)
        y = signed(y, CORDIC_BITS)
    return (angle + z) % TURN, x


@dataclass
class Settings:
    threshold: int
    metric_shift: int
    dphi: int
    gain: int
    phasors: np.ndarray


@dataclass
class TrackResult:
    soft: list
    half_turn: int
    theta_f: int
    delta_c: int
    phase: list
    amplitude: int
    lane: int


@dataclass
class ScoreResult:
    index: int
    code: int
    value: int
    sign: int
    half_turn: int
    second_value: int
    second_index: int


@dataclass
class Detection:
    lane: int
    bin: int
    peak: int
    track: TrackResult
    score: ScoreResult


# Pass

def clip_to_line(samples):
    return np.clip(samples, -127, 127)


def segment_sums(real, imag):
    """S_j(n) for n = 0..2047, each part shaped (4, 2048)."""
    parts = []
    for part in (clip_to_line(real), clip_to_line(imag)):
        sums = np.zeros((4, WINDOW), dtype=np.int64)
        for segment, (first, end) in enumerate(SEGMENTS):
            for k in range(first, end):
                sums[segment] += TEMPLATE[k] * part[k:k + WINDOW]
        parts.append(sums)
    return parts[0], parts[1]


def half_sums(real, imag):
    """U_j(n), the sum over the first 8 samples of segment j = 0..2, for n = 0..2047,
    each part shaped (3, 2048)."""
    parts = []
    for part in (clip_to_line(real), clip_to_line(imag)):
        sums = np.zeros((HALF_SEGMENTS, WINDOW), dtype=np.int64)
        for segment in range(HALF_SEGMENTS):
            first = SEGMENTS[segment][0]
            for k in range(first, first + HALF_LENGTH):
                sums[segment] += TEMPLATE[k] * part[k:k + WINDOW]
        parts.append(sums)
    return parts[0], parts[1]


def lane_sum(sums_real, sums_imag, phasors):
    """y = sum of w_j S_j for one lane, each part shaped (2048,)."""
    weight_real = phasors[:, 0][:, None]
    weight_imag = phasors[:, 1][:, None]
    real = (weight_real * sums_real - weight_imag * sums_imag).sum(axis=0)
    imag = (weight_real * sums_imag + weight_imag * sums_real).sum(axis=0)
    return real, imag


def quantise(part, shift):
    if shift:
        part = (part + (1 << (shift - 1))) >> shift
    return np.clip(part, -511, 511)


def lane_metric(real, imag, shift):
    real = quantise(real, shift)
    imag = quantise(imag, shift)
    return real * real + imag * imag


def accumulate_bank(metric):
    """Bank words after pulse 15, one per bin."""
    pulses = metric.reshape(PULSES, BINS)
    bank = pulses[0].copy()
    for pulse in range(1, PULSES):
        bank = np.minimum(BANK_LIMIT, bank + pulses[pulse])
    return bank


def lane_peak(bank, excluded_bins):
    """(value, bin) of the largest bank word, the lowest bin among equals."""
    candidates = bank.copy()
    allowed = np.ones(BINS, dtype=bool)
    allowed[list(excluded_bins)] = False
    if not allowed.any():
        return 0, 0
    candidates[~allowed] = -1
    best_bin = int(np.argmax(candidates))
    return int(candidates[best_bin]), best_bin


def best_lane(peaks):
    """(lane, bin, value) of the largest lane peak, the lowest lane among equals."""
    best = 0
    for lane, (value, _) in enumerate(peaks):
        if value > peaks[best][0]:
            best = lane
    return best, peaks[best][1], peaks[best][0]


def alias_phase(turns):
    """Phase of y in a lane less its phase in the lane turns fs/16 above, for a tag at
    the upper lane's frequency: each segment's centre turns by turns c_j / 16 of a
    turn, and the four are summed with the segments' lengths as weights."""
    total = sum((stop - start) * np.exp(2j * np.pi * turns * centre / 16)
                for (start, stop), centre in zip(SEGMENTS, SEGMENT_CENTRES))
    return int(round(math.atan2(total.imag, total.real) * TURN / (2 * math.pi))) % TURN


ALIAS_PHASES = tuple(alias_phase(turns) for turns in range(-8, 8))


def image_at(distance, lanes, dphi):
    """Lanes distance apart are images of each other: their centres lie within half a
    spacing of a nonzero multiple of fs/16. The tracker finds this for distances 1 to
    LANES - 1."""
    if not 1 <= distance <= lanes - 1:
        return False
    step = distance * dphi
    near = ((step + ALIAS_STEP // 2) % ALIAS_STEP) - ALIAS_STEP // 2
    return step >= ALIAS_STEP // 2 and 2 * abs(near) <= dphi


def excluded_bins(lane, first_lane, first_bin, lanes=LANES, dphi=512):
    """Pass 2 leaves out bins next to pass 1's tag in lanes within one lane of it or of
    one of its images, by distance."""
    if first_lane is None:
        return ()
    distance = abs(lane - first_lane)
    if distance > 1 and not any(image_at(other, lanes, dphi)
                                for other in (distance - 1, distance, distance + 1)):
        return ()
    return tuple((first_bin + offset) % BINS for offset in (-1, 0, 1))


def alias_move(offset, lanes, dphi, long_step, half_step, delta_c):
    """Lanes to move by, the multiple n of fs/16 and the new coarse residual, or
    (0, 0, delta_c).

    The 8-sample step over 8 is the sample step, within +-fs/16. Less the lane's
    centre and less the 16-sample step's residual a sample, it is n fs/16 and a
    miss. With n not 0, the miss within the guard and that residual within a
    spacing, the lanes are searched
    from the lane toward the tag's frequency for the one nearest it; the tag moves
    there if that lane is another and the tag lies within half a spacing of its
    centre."""
    sample_step = wrap(half_step) >> 3
    residual = wrap(long_step - 8 * offset * dphi) >> 4
    distance = wrap(sample_step - ((offset * dphi) >> 1) - residual)
    turns = wrap(distance + ALIAS_STEP // 2) >> 12
    miss = wrap(distance - ALIAS_STEP * turns)
    if turns == 0 or abs(miss) > ALIAS_GUARD or abs(residual) > dphi:
        return 0, 0, delta_c
    target = delta_c + turns * (1 << 19)
    spacing = dphi * 128
    direction = 1 if target > 0 else -1
    moved = 0
    residual = target
    while abs(offset + 2 * (moved + direction)) <= lanes - 1:
        candidate = target - (moved + direction) * spacing
        if abs(candidate) >= abs(residual):
            break
        moved += direction
        residual = candidate
    if moved == 0 or 2 * abs(residual) > spacing or not -(1 << 18) <= residual < (1 << 18):
        return 0, 0, delta_c
    return moved, turns, residual


def run_pass(real, imag, settings, first=None):
    """One pass over the window: segment sums, lane sums and lane peaks."""
    sums_real, sums_imag = segment_sums(real, imag)
    half_real, half_imag = half_sums(real, imag)
    lanes = settings.phasors.shape[0]
    lane_outputs = []
    peaks = []
    for lane in range(lanes):
        y_real, y_imag = lane_sum(sums_real, sums_imag, settings.phasors[lane])
        bank = accumulate_bank(lane_metric(y_real, y_imag, settings.metric_shift))
        first_lane, first_bin = first if first else (None, None)
        peaks.append(lane_peak(bank, excluded_bins(lane, first_lane, first_bin, lanes,
                                                   settings.dphi)))
        lane_outputs.append((y_real, y_imag))
    return (sums_real, sums_imag, half_real, half_imag), lane_outputs, peaks


# Track

def coarse_product(sums_real, sums_imag, position, segments=range(3)):
    """Sum over j of S'_j+1 conj(S'_j) at one position, S' = S >>> 4."""
    real = 0
    imag = 0
    for segment in segments:
        a = int(sums_real[segment + 1, position]) >> 4
        b = int(sums_imag[segment + 1, position]) >> 4
        c = int(sums_real[segment, position]) >> 4
        d = int(sums_imag[segment, position]) >> 4
        real += a * c + b * d
        imag += b * c - a * d
    return real, imag


def half_product(sums_real, sums_imag, half_real, half_imag, position):
    """Sum over j = 0..2 of V'_j conj(U'_j) at one position: U the segment's first
    8 samples, V = S - U its last 8, U' = U >>> 3 and V' = V >>> 3."""
    real = 0
    imag = 0
    for segment in range(HALF_SEGMENTS):
        first_real = int(half_real[segment, position])
        first_imag = int(half_imag[segment, position])
        a = (int(sums_real[segment, position]) - first_real) >> 3
        b = (int(sums_imag[segment, position]) - first_imag) >> 3
        c = first_real >> 3
        d = first_imag >> 3
        real += a * c + b * d
        imag += b * c - a * d
    return real, imag


def track(sums, lane_output, lane, bin_, settings):
    """Carrier tracking over the 16 pulses of the tag at (lane, bin)."""
    sums_real, sums_imag, half_real, half_imag = sums
    y_real, y_imag = lane_output
    offset = lane_offset(lane, settings.phasors.shape[0])
    positions = [bin_ + PULSE_SPACING * k for k in range(PULSES)]

    # Per-pulse angle, magnitude and coarse products
    alphas = []
    magnitudes = []
    coarse_real = 0
    coarse_imag = 0
    short_real = 0
    short_imag = 0
    half_step_real = 0
    half_step_imag = 0
    for position in positions:
        alpha, rho = cordic(int(y_real[position]), int(y_imag[position]))
        alphas.append(alpha)
        magnitudes.append(rho >> 6)
        real, imag = coarse_product(sums_real, sums_imag, position)
        coarse_real += real
        coarse_imag += imag
        real, imag = coarse_product(sums_real, sums_imag, position, (2,))
        short_real += real
        short_imag += imag
        real, imag = half_product(sums_real, sums_imag, half_real, half_imag, position)
        half_step_real += real
        half_step_imag += imag

    # Coarse estimate, relative to the lane
    theta_c, _ = cordic(coarse_real, coarse_imag)
    lane_segment_step = (8 * offset * settings.dphi) % TURN
    lane_pulse_step = (64 * offset * settings.dphi) % TURN
    delta_c = 8 * wrap(theta_c - lane_segment_step)

    # Fine estimate
    fine_real = 0
    fine_imag = 0
    for k in range(PULSES - 1):
        index = table_index(2 * (alphas[k + 1] - alphas[k] - lane_pulse_step))
        fine_real += COS[index]
        fine_imag += SIN[index]
    fine_angle, _ = cordic(fine_real, fine_imag)
    theta_f = wrap(fine_angle) >> 1

    # Preferred half turn
    half_turn = 1 if abs(wrap(delta_c - theta_f)) > QUARTER_TURN else 0

    # Decision-directed loop
    phi = alphas[0] % TURN
    decisions = []
    errors = []
    for k in range(PULSES):
        beta = (alphas[k] - k * (theta_f + lane_pulse_step)) % TURN
        error = wrap(beta - phi)
        if -QUARTER_TURN <= error < QUARTER_TURN:
            decision = 1
        else:
            decision = -1
            error = wrap(error + HALF_TURN)
        decisions.append(decision)
        errors.append(error)
        phi = (phi + (error >> settings.gain)) % TURN

    # Soft polarities
    shift = max(0, max(magnitudes).bit_length() - 7)
    soft = []
    for k in range(PULSES):
        size = ((magnitudes[k] >> shift) * COS[table_index(errors[k])]) >> 7
        soft.append(decisions[k] * size)

    # Alias: the sample step is the 8-sample step between the halves of segments 0
    # to 2, over 8. Near a nonzero multiple of fs/16 from the lane's own, the tag
    # moves to the lane nearest its frequency: the lane, the coarse and fine
    # residuals, the amplitude's K and the phases.
    lanes = settings.phasors.shape[0]
    long_step, _ = cordic(coarse_real - short_real, coarse_imag - short_imag)
    half_step, _ = cordic(half_step_real, half_step_imag)
    moved, turns, residual = alias_move(offset, lanes, settings.dphi, long_step, half_step,
                                        delta_c)
    correction = 0
    if moved:
        correction = (ALIAS_PHASES[turns + 8] + ((61 * (delta_c - residual)) >> 8)) % TURN
        theta_f = wrap(theta_f + residual - delta_c)
        delta_c = residual
    lane += moved
    offset += 2 * moved

    # Per-pulse phase and amplitude
    phase = [(alphas[k] + (HALF_TURN if decisions[k] < 0 else 0) - correction) % TURN
             for k in range(PULSES)]
    amplitude = min(255, (sum(magnitudes) * AMPLITUDE_GAIN[abs(offset)]) >> 16)
    return TrackResult(soft, half_turn, theta_f, delta_c, phase, amplitude, lane)


# Score

def codeword_bits(codebook):
    """Codeword bits as +1 and -1, shaped (count, 16)."""
    words = np.asarray(codebook, dtype=np.int64)
    bits = (words[:, None] >> np.arange(PULSES)[None, :]) & 1
    return 2 * bits - 1


def score(soft, half_turn, codebook, valid):
    """Best and second-best codeword for the soft polarities."""
    if not np.all(valid):
        raise ModelError("search reads a codeword that is not loaded (%d missing)"
                         % int(np.count_nonzero(~np.asarray(valid))))
    bits = codeword_bits(codebook)
    soft = np.array(soft, dtype=np.int64)
    alternate = np.where(np.arange(PULSES) % 2, -1, 1)
    correlations = (bits @ soft, bits @ (soft * alternate))
    preferred = correlations[half_turn]
    other = correlations[1 - half_turn]
    keep = np.abs(preferred) >= np.abs(other)
    chosen = np.where(keep, preferred, other)
    half_turns = np.where(keep, half_turn, 1 - half_turn)
    values = np.abs(chosen)
    # largest value first; among equals, m_i = m_c first (a codeword before its
    # twin c ^ 0xAAAA or c ^ 0x5555), then the lowest index
    order = np.lexsort((np.arange(len(values)), half_turns != half_turn, -values))
    best, second = int(order[0]), int(order[1])
    return ScoreResult(best, int(codebook[best]), int(values[best]), int(chosen[best] < 0),
                       int(half_turns[best]), int(values[second]), second)


# Cancel

def cancel(store, base, continued, lane, bin_, track_result, score_result, settings):
    """Subtract the regenerated pass-1 tag from the store."""
    offset = lane_offset(lane, settings.phasors.shape[0])
    half_turn = score_result.half_turn
    delta_c = track_result.delta_c
    residual = delta_c + wrap(track_result.theta_f + half_turn * HALF_TURN - delta_c)
    lane_frequency = offset * settings.dphi * 128
    for k in range(PULSES):
        sigma = 1 if (score_result.code >> k) & 1 else -1
        if score_result.sign:
            sigma = -sigma
        if half_turn and k % 2:
            sigma = -sigma
        for t in range(PULSE_LENGTH):
            position = bin_ + PULSE_SPACING * k + t
            if position >= WINDOW and not continued:
                continue
            psi = (256 * track_result.phase[k] + lane_frequency * t
                   + 2 * residual * (t - 31)) % (1 << 24)
            index = ((psi + 32768) >> 16) % 256
            weight = track_result.amplitude * sigma * CHIPS[t // 2]
            real = (weight * COS[index] + 64) >> 7
            imag = (weight * SIN[index] + 64) >> 7
            store.subtract((base + position) % STORE, real, imag)


# Sample store

class SampleStore:
    """The circular 4,096-sample store; samples not written since power-up or MBIST are invalid."""

    def __init__(self):
        self.real = np.zeros(STORE, dtype=np.int64)
        self.imag = np.zeros(STORE, dtype=np.int64)
        self.valid = np.zeros(STORE, dtype=bool)

    def write(self, address, data):
        self.real[address] = signed(data >> 8, 8)
        self.imag[address] = signed(data, 8)
        self.valid[address] = True

    def subtract(self, address, real, imag):
        if not self.valid[address]:
            raise ModelError("canceller touches an unwritten sample at %d" % address)
        self.real[address] = min(127, max(-128, self.real[address] - real))
        self.imag[address] = min(127, max(-128, self.imag[address] - imag))

    def invalidate(self):
        self.valid[:] = False

    def window(self, base, continued):
        """Samples 0..2108 of the window at base; spill reads zero unless continued."""
        length = WINDOW + SPILL if continued else WINDOW
        addresses = (base + np.arange(length)) % STORE
        if not self.valid[addresses].all():
            raise ModelError("decode reads an unwritten sample")
        real = np.zeros(WINDOW + SPILL, dtype=np.int64)
        imag = np.zeros(WINDOW + SPILL, dtype=np.int64)
        real[:length] = self.real[addresses]
        imag[:length] = self.imag[addresses]
        return real, imag


# Decode

def detect(store, base, continued, settings, codebook, codebook_valid, first=None):
    """One pass, its peak and, above the threshold, track and score."""
    real, imag = store.window(base, continued)
    sums, lane_outputs, peaks = run_pass(real, imag, settings, first)
    lane, bin_, value = best_lane(peaks)
    if value < settings.threshold:
        return None, value
    track_result = track(sums, lane_outputs[lane], lane, bin_, settings)
    score_result = score(track_result.soft, track_result.half_turn, codebook, codebook_valid)
    return Detection(track_result.lane, bin_, value, track_result, score_result), value


def decode(store, base, continued, settings, codebook, codebook_valid):
    """Both passes over one window, with the cancel between them."""
    first, _ = detect(store, base, continued, settings, codebook, codebook_valid)
    if first is None:
        return []
    cancel(store, base, continued, first.lane, first.bin, first.track, first.score, settings)
    second, _ = detect(store, base, continued, settings, codebook, codebook_valid,
                       (first.lane, first.bin))
    return [first] if second is None else [first, second]


# Report words

def detection_words(number, pass_, detection):
    score_result = detection.score
    word_a = ((TYPE_DETECTION_A << 60) | (number << 52) | (pass_ << 51)
              | (detection.lane << 47) | (detection.bin << 40) | (score_result.index << 30)
              | (score_result.sign << 29) | (score_result.half_turn << 28)
              | (score_result.value << 16) | (score_result.second_value << 4))
    step = (detection.track.theta_f + score_result.half_turn * HALF_TURN) % TURN
    word_b = ((TYPE_DETECTION_B << 60) | (number << 52) | (pass_ << 51)
              | (detection.peak << 24) | (detection.track.amplitude << 16) | step)
    return [word_a, word_b]


def window_end_word(number, continued, detections):
    return ((TYPE_WINDOW_END << 60) | (number << 52) | (int(continued) << 51)
            | (detections << 49))


def framing_word(count):
    return (TYPE_FRAMING << 60) | min(count, COUNT_LIMIT)


def readback_word(address, op, data):
    return (TYPE_READBACK << 60) | (address << 36) | (op << 32) | (data & 0xFFFF)


def window_packet(number, continued, detections):
    words = []
    for pass_, detection in enumerate(detections):
        words += detection_words(number, pass_, detection)
    words.append(window_end_word(number, continued, len(detections)))
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def describe(word):
    """One report word in words, for logs."""
    kind = word >> 60
    number = (word >> 52) & 0xFF
    pass_ = (word >> 51) & 1
    if kind == TYPE_DETECTION_A:
        return ("detection A window %d pass %d lane %d bin %d index %d sign %d m %d best %d second %d"
                % (number, pass_, (word >> 47) & 0xF, (word >> 40) & 0x7F, (word >> 30) & 0x3FF,
                   (word >> 29) & 1, (word >> 28) & 1, (word >> 16) & 0xFFF, (word >> 4) & 0xFFF))
    if kind == TYPE_DETECTION_B:
        return ("detection B window %d pass %d peak %d amplitude %d step %d"
                % (number, pass_, (word >> 24) & 0xFFFFFF, (word >> 16) & 0xFF, word & 0xFFFF))
    if kind == TYPE_WINDOW_END:
        return ("window end %d continued %d detections %d reports dropped %d samples dropped %d"
                % (number, pass_, (word >> 49) & 3, (word >> 16) & 0xFFFF, word & 0xFFFF))
    if kind == TYPE_FRAMING:
        return "framing error, %d samples" % (word & 0xFFF)
    if kind == TYPE_READBACK:
        return ("read-back address 0x%03X op %d data 0x%04X"
                % ((word >> 36) & 0xFFF, (word >> 32) & 0xF, word & 0xFFFF))
    return "unknown word %016X" % word


# Stream and configuration

@dataclass
class PendingWindow:
    number: int
    base: int
    settings: Settings
    slot: int
    clock: int
    followers: int = 0
    continued: bool = None
    codebook: np.ndarray = None
    searches: tuple = ()


class TdecModel:
    """Stream-level model: one call of step() per sample clock."""

    def __init__(self, lanes=LANES, strict=True):
        self.lanes = lanes
        self.strict = strict
        self.codebook = np.zeros(CODEBOOK_SIZE, dtype=np.int64)
        self.codebook_valid = np.zeros(CODEBOOK_SIZE, dtype=bool)
        self.store = SampleStore()
        self.clock = 0
        self.decodes = []
        self.reset()

    def reset(self):
        """rst_n: everything but the codebook and the store contents."""
        self.registers = dict(SETTING_RESETS)
        self.phasors = reset_phasors(self.lanes)
        self.window_number = 0
        self.base = 0
        self.count = 0
        self.dropping_long = False
        self.dropping_mbist = False
        self.previous = None
        self.last_window = None
        self.pending = None
        self.packet = None
        self.packet_writes = []
        self.output = []
        self.decodes = []
        self.ignore = 0

    # Registers

    def read_register(self, address):
        if address in SETTING_MASKS:
            return self.registers[address]
        if address == ID:
            return 0x7D00 + self.lanes
        if address in (SAMPLES_DROPPED, REPORTS_DROPPED):
            return 0
        # phasors are write-only: their shadow copies sit in the lanes
        return 0

    def write_register(self, address, data):
        if address in SETTING_MASKS:
            self.registers[address] = data & SETTING_MASKS[address]
            return
        phasor = self.phasor_field(address)
        if phasor is not None:
            lane, segment, part = phasor
            self.phasors[lane, segment, part] = signed(data, 5)

    def phasor_field(self, address):
        index = address - PHASOR_BASE
        if 0 <= index < 8 * self.lanes:
            return index // 8, (index % 8) // 2, index % 2
        return None

    def held_settings(self):
        threshold = (self.registers[THRESH_HI] << 16) | self.registers[THRESH_LO]
        return Settings(threshold, self.registers[METRIC_SHIFT], self.registers[DPHI],
                        self.registers[TRACK_GAIN], self.phasors.copy())

    # Report words

    def emit(self, word):
        """A one-word packet caused by the current beat.

        Soon after a window's last sample it comes before that window's packet,
        later during the decode its place is not known.
        """
        packet = [(word, True)]
        window = self.last_window
        if window is not None and self.clock < window.clock + DECODE_CLOCKS:
            if self.clock <= window.clock + EARLY_CLOCKS:
                self.output.insert(window.slot, packet)
                window.slot += 1
                return
            if self.strict:
                raise ModelError("read-back or framing word at sample clock %d, %d clocks after"
                                 " a window's last sample" % (self.clock, self.clock - window.clock))
        self.output.append(packet)

    # Configuration packets

    def config_beat(self, data, last):
        """A WRITE packet's register and phasor writes take effect together at its last beat."""
        if self.packet is None:
            op, address = data >> 12, data & 0xFFF
            self.packet = [op, address, 0]
            if op == OP_READ:
                self.emit(readback_word(address, op, self.read_register(address)))
            elif op == OP_CB_READ:
                index = address & (CODEBOOK_SIZE - 1)
                if not self.codebook_valid[index]:
                    raise ModelError("read-back of codeword %d, which is not loaded" % index)
                self.emit(readback_word(address, op, int(self.codebook[index])))
            elif op == OP_FLUSH:
                self.flush()
        else:
            op, address, index = self.packet
            if op == OP_WRITE:
                self.packet_writes.append(((address + index) & 0xFFF, data))
            elif op == OP_CB_WRITE:
                entry = (address + index) & (CODEBOOK_SIZE - 1)
                self.check_codebook_write(entry, data)
                self.codebook[entry] = data
                self.codebook_valid[entry] = True
            self.packet[2] += 1
        if last:
            for address, value in self.packet_writes:
                self.write_register(address, value)
            self.packet_writes = []
            self.packet = None

    def check_codebook_write(self, index, data):
        """A search may read the old or the new codeword: both must give its result."""
        window = self.last_window
        if (not self.strict or window is None or window.continued is None
                or self.clock >= window.clock + DECODE_CLOCKS):
            return
        codebook = window.codebook.copy()
        codebook[index] = data
        valid = np.ones(CODEBOOK_SIZE, dtype=bool)
        for track_result, result in window.searches:
            changed = score(track_result.soft, track_result.half_turn, codebook, valid)
            reported = ("index", "code", "value", "sign", "half_turn", "second_value")
            if any(getattr(changed, name) != getattr(result, name) for name in reported):
                raise ModelError("codeword %d written at sample clock %d changes a search"
                                 % (index, self.clock))

    def flush(self):
        if self.pending is not None:
            self.decide(False)
        if self.count or self.dropping_long:
            self.emit(framing_word(self.count))
            self.discard()

    # Windows

    def discard(self):
        """Drop the partial window; keep a continued predecessor's spill."""
        keep_spill = self.previous is not None and self.previous.continued
        self.base = (self.base + (64 if keep_spill else 0)) % STORE
        self.count = 0
        self.dropping_long = False
        self.previous = None

    def sample(self, data, last):
        if not self.dropping_long:
            self.store.write((self.base + self.count) % STORE, data)
        if self.pending is not None:
            self.pending.followers += 1
            if last and self.pending.followers < SPILL:
                self.decide(False)
            elif self.pending.followers == SPILL:
                self.decide(True)
        self.frame(last)

    def frame(self, last):
        if self.dropping_long:
            self.count = min(COUNT_LIMIT, self.count + 1)
            if last:
                self.emit(framing_word(self.count))
                self.discard()
            return
        self.count += 1
        if last and self.count == WINDOW:
            self.end_window()
        elif last:
            self.emit(framing_word(self.count))
            self.discard()
        elif self.count == WINDOW:
            self.dropping_long = True

    def end_window(self):
        """A good window: settings are held and its packet takes its place in the output."""
        window = PendingWindow(self.window_number, self.base, self.held_settings(),
                               len(self.output), self.clock)
        self.output.append(None)
        self.window_number = (self.window_number + 1) % 256
        self.base = (self.base + WINDOW) % STORE
        self.count = 0
        self.previous = window
        self.last_window = window
        self.pending = window

    def decide(self, continued):
        """Continuation decision, then the decode of the pending window."""
        window = self.pending
        self.pending = None
        window.continued = continued
        detections = decode(self.store, window.base, continued, window.settings,
                            self.codebook, self.codebook_valid)
        self.decodes.append((window, detections))
        window.codebook = self.codebook.copy()
        window.searches = tuple((detection.track, detection.score) for detection in detections)
        self.output[window.slot] = window_packet(window.number, continued, detections)

    # MBIST

    def mbist(self):
        window = self.last_window
        if self.strict and window is not None and self.clock < window.clock + MBIST_QUIET_CLOCKS:
            raise ModelError("MBIST request at sample clock %d, during a decode" % self.clock)
        if self.pending is not None:
            raise ModelError("MBIST request while a continuation decision is open")
        if self.count or self.dropping_long:
            self.discard()
        self.codebook_valid[:] = False
        self.store.invalidate()
        self.dropping_mbist = True

    # Sample clocks

    def step(self, entry):
        if entry & ENTRY_RESET:
            self.reset()
            self.ignore = RESET_RECOVERY
        elif self.ignore:
            self.ignore -= 1
        else:
            self.beat(entry)
        self.clock += 1

    def beat(self, entry):
        if entry & ENTRY_MBIST:
            self.mbist()
        valid = bool(entry & ENTRY_VALID)
        user = bool(entry & ENTRY_USER)
        last = bool(entry & ENTRY_LAST)
        data = entry & 0xFFFF
        if self.dropping_mbist:
            if valid and not user and last:
                self.dropping_mbist = False
            return
        if not valid:
            if self.pending is not None:
                self.decide(False)
            return
        if user:
            self.config_beat(data, last)
        else:
            self.sample(data, last)

    def finish(self):
        """End of stimulus: the sample clock idles from here on."""
        if self.pending is not None:
            self.decide(False)
        return self.words()

    def words(self):
        """Expected report words (word, tlast) since the last reset."""
        words = []
        for packet in self.output:
            words += packet
        return words


# Files

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    values = [int(line, 16) for line in lines[1:]]
    if count != len(values):
        raise ValueError("%s: count %d, %d lines" % (path, count, len(values)))
    return values


def format_stimulus(entries):
    return "".join("%06X\n" % value for value in [len(entries)] + list(entries))


def format_expect(words):
    values = [(int(last) << 64) | word for word, last in words]
    return "".join("%017X\n" % value for value in [len(values)] + values)


def run_entries(entries, lanes=LANES, strict=True):
    model = TdecModel(lanes, strict)
    for entry in entries:
        model.step(entry)
    return model.finish(), model


# Figures

def rotation_loss_db(pulses, lanes=LANES, phasors=None):
    """Largest loss of the 5-bit phasors against exact ones, in dB.

    pulses is a list of (lane, samples): one noiseless complex pulse of 62 samples
    in the given lane. The loss is the ratio of the lane sum's power with exact
    and with 5-bit phasors, each at equal noise power (white samples).
    """
    if phasors is None:
        phasors = reset_phasors(lanes)
    lengths = np.array([end - first for first, end in SEGMENTS])
    worst = -np.inf
    for lane, samples in pulses:
        weighted = TEMPLATE * np.asarray(samples)
        sums = np.array([weighted[first:end].sum() for first, end in SEGMENTS])
        offset = lane_offset(lane, lanes)
        exact = np.exp(-2j * np.pi * offset * np.array(SEGMENT_CENTRES) / 256)
        quantised = phasors[lane, :, 0] + 1j * phasors[lane, :, 1]
        gains = []
        for weights in (exact, quantised):
            signal = abs((weights * sums).sum()) ** 2
            noise = (abs(weights) ** 2 * lengths).sum()
            gains.append(signal / noise)
        worst = max(worst, 10 * math.log10(gains[0] / gains[1]))
    return worst


def cancellation_depth_db(real, imag, settings, codebook, continued=True):
    """Tag power before over after cancel, on the pass-1 tag's 16 x 62 samples.

    real and imag hold window samples 0..2108 (spill included).
    """
    store = SampleStore()
    length = WINDOW + SPILL
    for address in range(length):
        store.write(address, ((int(real[address]) & 0xFF) << 8) | (int(imag[address]) & 0xFF))
    valid = np.ones(len(codebook), dtype=bool)
    first, _ = detect(store, 0, continued, settings, codebook, valid)
    if first is None:
        raise ModelError("no tag above the threshold")
    positions = np.array([first.bin + PULSE_SPACING * k + t
                          for k in range(PULSES) for t in range(PULSE_LENGTH)])
    positions = positions[positions < (length if continued else WINDOW)]
    before = (store.real[positions] ** 2 + store.imag[positions] ** 2).sum()
    cancel(store, 0, continued, first.lane, first.bin, first.track, first.score, settings)
    after = (store.real[positions] ** 2 + store.imag[positions] ** 2).sum()
    return 10 * math.log10(before / max(after, 1)), first


def default_settings(lanes=LANES, threshold=0x4000, metric_shift=8, dphi=512, gain=2):
    return Settings(threshold, metric_shift, dphi, gain, reset_phasors(lanes))


def compare_expect(words, path):
    """Differences between expected words and an expect file, as text lines."""
    expected = [(value & ((1 << 64) - 1), bool(value >> 64)) for value in read_hex(path)]
    differences = []
    if len(expected) != len(words):
        differences.append("%d words, file has %d" % (len(words), len(expected)))
    for index, (model_word, file_word) in enumerate(zip(words, expected)):
        if model_word != file_word:
            differences.append("word %d: model %s, file %s" % (
                index, describe(model_word[0]), describe(file_word[0])))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Expected report words for a stimulus file.")
    parser.add_argument("stimulus", help="NAME.stim.hex")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--lenient", action="store_true",
                        help="accept read-backs, framing words and MBIST during decodes")
    parser.add_argument("--check", metavar="EXPECT",
                        help="compare with NAME.expect.hex instead of printing")
    arguments = parser.parse_args()
    words, _ = run_entries(read_hex(arguments.stimulus), arguments.lanes, not arguments.lenient)
    if arguments.check is None:
        sys.stdout.write(format_expect(words))
        return 0
    differences = compare_expect(words, arguments.check)
    for line in differences:
        print(line)
    print("%s: %s" % (arguments.check, "MISMATCH" if differences else "match"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
