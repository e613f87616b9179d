#!/usr/bin/env python3
"""Writes stimulus and expected results for the tracker, scorer and canceller benches."""

import argparse
import math
import pathlib
import random

import ref

MAX_LANES = 10


def random_offset(rng):
    """A lane offset 2h - (LANES - 1) for LANES from 6 to 10."""
    lanes = rng.randint(6, MAX_LANES)
    return 2 * rng.randrange(lanes) - (lanes - 1)
SEGMENTS = [(0, 16), (16, 32), (32, 48), (48, 62)]
CENTRES = [7.5, 23.5, 39.5, 54.5]


def template(k):
    return ref.chip(k // 2)


def phasors(offset, dphi=512):
    """Lane phasors as the reset grid gives them (rounded halves away from zero)."""
    result = []
    for centre in CENTRES:
        a = -2 * math.pi * offset * centre / 256
        result.append((ref.round_away(15 * math.cos(a)), ref.round_away(15 * math.sin(a))))
    return result


def clip8(value):
    return max(-128, min(127, value))


def tag_window(rng, d, offset, dphi, amplitude, noise, codeword):
    """Samples 0..2108 of a window holding one tag at bin d, pulses at d + 128k."""
    residual = rng.uniform(-0.5, 0.5) * dphi / 65536
    turns = offset * dphi / 131072 + residual
    start = rng.random()
    samples = []
    for n in range(2048 + 61):
        re = rng.gauss(0, noise)
        im = rng.gauss(0, noise)
        pulse, t = divmod(n - d, 128)
        if 0 <= pulse < 16 and t < 62 and n >= d:
            polarity = 1 if (codeword >> pulse) & 1 else -1
            angle = 2 * math.pi * (turns * n + start)
            re += amplitude * polarity * template(t) * math.cos(angle)
            im += amplitude * polarity * template(t) * math.sin(angle)
        samples.append((clip8(round(re)), clip8(round(im))))
    return samples


def segment_sums(samples, position):
    sums = []
    for first, last in SEGMENTS:
        re = 0
        im = 0
        for k in range(first, last):
            x_re, x_im = samples[position + k]
            re += template(k) * max(-127, min(127, x_re))
            im += template(k) * max(-127, min(127, x_im))
        sums.append((re, im))
    return sums


def lane_output(sums, weights):
    re = 0
    im = 0
    for (s_re, s_im), (w_re, w_im) in zip(sums, weights):
        re += w_re * s_re - w_im * s_im
        im += w_re * s_im + w_im * s_re
    return re, im


def pack(fields):
    """fields: (value, width) from bit 0 upward."""
    word = 0
    shift = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word


def write_hex(path, words):
    path.write_text("".join(f"{w:x}\n" for w in words))


# tracker

def track_case(rng, kind):
    offset = random_offset(rng)
    dphi = 512 if rng.random() < 0.7 else rng.randrange(256, 1024)
    gain = 2 if rng.random() < 0.5 else rng.randrange(8)
    d = rng.randrange(128)
    if kind == "tag":
        codeword = rng.randrange(65536)
        amplitude = rng.choice([3, 8, 20, 40, 90])
        noise = rng.choice([0.0, 2.0, 8.0, 20.0])
        samples = tag_window(rng, d, offset, dphi, amplitude, noise, codeword)
        sums = [segment_sums(samples, d + 128 * k) for k in range(16)]
        weights = phasors(offset)
        y = [lane_output(s, weights) for s in sums]
    else:
        limit = rng.choice([2032, 300, 40])
        sums = [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(4)] for _ in range(16)]
        span = rng.choice([1 << 18, 1 << 12, 1 << 6])
        y = [(rng.randrange(-span, span), rng.randrange(-span, span)) for _ in range(16)]
    if kind == "boundary":
        dphi, y, sums = half_turn_boundary(rng, y, offset, gain)
    result = ref.track(y, sums, offset, dphi, gain)
    # the chain takes up to about LANES + 6 cycles
    chain_latency = rng.randint(1, MAX_LANES + 6)
    words = [pack([(d, 7), (offset, 5), (dphi, 16), (gain, 3), (chain_latency, 8)])]
    for pulse in sums:
        words.append(pack([(v, 13) for pair in pulse for v in pair]))
    for re, im in y:
        words.append(pack([(re, 19), (im, 19)]))
    words.append(pack([(s, 8) for s in result["soft"]]))
    words.append(pack([(p, 16) for p in result["phase"]]))
    words.append(pack([(result["half_turn"], 1), (result["theta_f"], 16), (result["amplitude"], 8),
                       (result["delta_c"], 19)]))
    return words, result


def half_turn_boundary(rng, y, offset, gain):
    """DPHI and segment sums that put wrap(delta_c - theta_f) exactly at +16384 or -16384.

    With o DPHI a multiple of 512 the lane step L doubles to a whole turn, so theta_f
    depends on y alone; the sums are then drawn until 8 theta_c - theta_f = 16384 mod 32768.
    A CORDIC angle is always odd (the steps sum to 18,181), so theta_f must be 8 mod 16.
    """
    dphi = 512 * rng.randrange(128)
    while True:
        theta_f = ref.track(y, [[(0, 0)] * 4] * 16, offset, dphi, gain)["theta_f"]
        if theta_f % 16 == 8:
            break
        y = [(rng.randrange(-1 << 18, 1 << 18), rng.randrange(-1 << 18, 1 << 18)) for _ in range(16)]
    while True:
        sums = [[(rng.randint(-2032, 2032), rng.randint(-2032, 2032)) for _ in range(4)] for _ in range(16)]
        if (8 * ref.coarse_angle(sums) - theta_f) % 32768 == 16384:
            return dphi, y, sums


# scorer

def score_case(rng, kind):
    codebook = [rng.randrange(65536) for _ in range(1024)]
    half_turn = rng.randrange(2)
    if kind == "zero":
        soft = [0] * 16
    elif kind == "small":
        soft = [rng.randint(-1, 1) for _ in range(16)]
    elif kind == "extreme":
        soft = [rng.choice([-128, 127, -127]) for _ in range(16)]
    elif kind == "even_zero":
        soft = [0 if k % 2 == 0 else rng.randint(-128, 127) for k in range(16)]
    elif kind == "odd_zero":
        soft = [0 if k % 2 else rng.randint(-128, 127) for k in range(16)]
    elif kind == "tag":
        code = rng.randrange(65536)
        alternate = rng.randrange(2)
        soft = []
        for k in range(16):
            bit = 1 if (code >> k) & 1 else -1
            flip = -1 if (alternate and k % 2) else 1
            soft.append(max(-126, min(126, bit * flip * rng.randint(20, 126) + rng.randint(-30, 30))))
        place = rng.sample(range(1024), 4)
        codebook[place[0]] = code
        codebook[place[1]] = code ^ 0xFFFF
        codebook[place[2]] = code ^ (1 << rng.randrange(16))
        codebook[place[3]] = code
    elif kind == "twin":
        # c and its twin c ^ 0xAAAA or c ^ 0x5555 have equal values with the
        # other half turn; the soft values favour c at the preferred half turn
        code = rng.randrange(65536)
        soft = []
        for k in range(16):
            bit = 1 if (code >> k) & 1 else -1
            flip = -1 if (half_turn and k % 2) else 1
            soft.append(max(-126, min(126, bit * flip * rng.randint(20, 126) + rng.randint(-30, 30))))
        place = rng.sample(range(1024), 2)
        codebook[place[0]] = code
        codebook[place[1]] = code ^ rng.choice([0xAAAA, 0x5555])
    else:
        soft = [rng.randint(-128, 127) for _ in range(16)]
        for _ in range(20):
            codebook[rng.randrange(1024)] = codebook[rng.randrange(1024)]
    result = ref.score(soft, half_turn, codebook)
    words = [pack([(s, 8) for s in soft] + [(half_turn, 1)])]
    for w in range(256):
        words.append(pack([(codebook[4 * w + q], 16) for q in range(4)]))
    words.append(pack([
        (result["best_index"], 10), (result["best_code"], 16), (result["best_value"], 12),
        (result["best_sign"], 1), (result["best_half_turn"], 1), (result["second_value"], 12),
        (result["second_index"], 10),
    ]))
    return words, result


# canceller

def store_words(store):
    words = []
    for w in range(1024):
        # sample 4w+q is {I, Q} at bits 16q+15..16q
        words.append(pack([(part, 8) for q in range(4) for part in (store[4 * w + q][1], store[4 * w + q][0])]))
    return words


def cancel_case(rng, kind):
    base = 4 * rng.randrange(1024)
    continued = rng.randrange(2)
    offset = random_offset(rng)
    dphi = 512 if rng.random() < 0.6 else rng.randrange(65536)
    store = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4096)]
    if kind == "tag":
        d = rng.randrange(128)
        codeword = rng.randrange(65536)
        dphi = 512
        samples = tag_window(rng, d, offset, dphi, rng.choice([20, 60, 120]), rng.choice([0.0, 3.0]), codeword)
        for n, sample in enumerate(samples):
            store[(base + n) % 4096] = sample
        sums = [segment_sums(samples, d + 128 * k) for k in range(16)]
        weights = phasors(offset)
        y = [lane_output(s, weights) for s in sums]
        tracked = ref.track(y, sums, offset, dphi, 2)
        book = [rng.randrange(65536) for _ in range(1024)]
        book[rng.randrange(1024)] = codeword
        scored = ref.score(tracked["soft"], tracked["half_turn"], book)
        theta_f = tracked["theta_f"]
        delta_c = tracked["delta_c"]
        half_turn = scored["best_half_turn"]
        sign = scored["best_sign"]
        code = scored["best_code"]
        phase = tracked["phase"]
        amplitude = tracked["amplitude"]
    else:
        d = rng.randrange(128) if kind == "random" else rng.choice([0, 1, 2, 3, 63, 64, 67, 124, 125, 126, 127])
        theta_f = rng.randrange(65536)
        delta_c = rng.randrange(-(1 << 15), 1 << 15) * 8
        half_turn = rng.randrange(2)
        sign = rng.randrange(2)
        code = rng.randrange(65536)
        phase = [rng.randrange(65536) for _ in range(16)]
        amplitude = rng.choice([0, 1, 127, 128, 255, rng.randrange(256)])
    before = store_words(store)
    ref.cancel(store, base, d, continued, offset, dphi, theta_f, delta_c, half_turn, sign, code, phase, amplitude)
    after = store_words(store)
    words = [pack([(base, 12), (d, 7), (continued, 1), (offset, 5), (dphi, 16), (theta_f, 16),
                   (half_turn, 1), (sign, 1), (code, 16), (amplitude, 8), (delta_c, 19)])]
    words.append(pack([(p, 16) for p in phase]))
    return words + before + after


# tracker and canceller together

def magnitude_input(target):
    """The smallest x whose CORDIC magnitude gives r = rho >> 6 = target for the vector (x, 0)."""
    for x in range(int(target * 64 / 1.6468) - 64, 1 << 18):
        if ref.cordic(x, 0)[1] >> 6 == target:
            return x
    raise ValueError("no x for r = %d" % target)


def joint_case(rng, offset, size, amplitude):
    """A tracker case whose pulses all have r_k = size and a codeword's polarities, then a
    cancel of it with the tracker's results and the tracker's own multiplier."""
    d = 127 if amplitude >= 128 else rng.randrange(128)
    dphi = 512
    gain = 2
    codeword = rng.randrange(65536)
    x = magnitude_input(size) if size < 6745 else (1 << 18) - 1
    y = [(x if (codeword >> k) & 1 else -x, 0) for k in range(16)]
    sums = [[(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(4)] for _ in range(16)]
    result = ref.track(y, sums, offset, dphi, gain)
    assert result["amplitude"] == amplitude, (result["amplitude"], amplitude)
    chain_latency = rng.randint(1, MAX_LANES + 6)
    words = [pack([(d, 7), (offset, 5), (dphi, 16), (gain, 3), (chain_latency, 8)])]
    for pulse in sums:
        words.append(pack([(v, 13) for pair in pulse for v in pair]))
    for re, im in y:
        words.append(pack([(re, 19), (im, 19)]))
    words.append(pack([(s, 8) for s in result["soft"]]))
    words.append(pack([(p, 16) for p in result["phase"]]))
    words.append(pack([(result["half_turn"], 1), (result["theta_f"], 16), (result["amplitude"], 8),
                       (result["delta_c"], 19)]))
    base = 4 * rng.randrange(1024)
    continued = 1
    half_turn = rng.randrange(2)
    sign = rng.randrange(2)
    code = rng.randrange(65536)
    store = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4096)]
    before = store_words(store)
    ref.cancel(store, base, d, continued, offset, dphi, result["theta_f"], result["delta_c"], half_turn, sign,
               code, result["phase"], result["amplitude"])
    words.append(pack([(base, 12), (continued, 1), (half_turn, 1), (sign, 1), (code, 16)]))
    return words + before + store_words(store)


# r_k = 2,015 in every pulse at |o| = 1: (16 x 2,015 x 172) >> 16 = 84, where the
# stored form of r_k (scale 4, mantissa 125, 2,000) would give 83; then amplitudes
# of 128 and more, which the canceller takes through the tracker's multiplier
JOINT_CASES = ((1, 2015, 84), (-1, 2015, 84), (1, 3049, 128), (-3, 4763, 210), (1, 6745, 255))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--track", type=int, default=400)
    parser.add_argument("--score", type=int, default=56)
    parser.add_argument("--cancel", type=int, default=40)
    parser.add_argument("--joint", action="store_true",
                        help="write only joint.hex, the tracker and canceller cases of JOINT_CASES")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    if args.joint:
        words = []
        for offset, size, amplitude in JOINT_CASES:
            words += joint_case(rng, offset, size, amplitude)
        write_hex(args.out / "joint.hex", words)
        (args.out / "joint_count.txt").write_text(f"{len(JOINT_CASES)}\n")
        return

    words = []
    for i in range(args.track):
        case, _ = track_case(rng, ["tag", "random", "boundary"][i % 3])
        words += case
    write_hex(args.out / "track.hex", words)

    # --score 0 and --cancel 0 write no file for that bench
    kinds = ["tag", "random", "zero", "small", "extreme", "even_zero", "odd_zero", "twin"]
    words = []
    for i in range(args.score):
        case, _ = score_case(rng, kinds[i % len(kinds)])
        words += case
    if args.score:
        write_hex(args.out / "score.hex", words)

    kinds = ["tag", "random", "edge"]
    words = []
    for i in range(args.cancel):
        words += cancel_case(rng, kinds[i % len(kinds)])
    if args.cancel:
        write_hex(args.out / "cancel.hex", words)

    (args.out / "counts.txt").write_text(f"{args.track} {args.score} {args.cancel}\n")


if __name__ == "__main__":
    main()
