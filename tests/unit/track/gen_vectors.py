#!/usr/bin/env python3
"""Writes stimulus and expected results for the tracker, scorer and canceller benches.

The tracker's results at its done come from ref.py; those after the alias step (the
lane move, the residuals, the amplitude and the phase correction) from the reference
model's track (model/tdec_model.py)."""

import argparse
import math
import pathlib
import random
import sys

import numpy as np

import ref

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import tdec_model as model  # noqa: E402

MAX_LANES = 10
# |U| and |S - U| of a segment's halves are at most 8 x 127
HALF_LIMIT = 1016


def random_offset(rng, lanes=None):
    """A lane offset 2h - (LANES - 1), for LANES given or from 6 to 10."""
    if lanes is None:
        lanes = rng.randint(6, MAX_LANES)
    return 2 * rng.randrange(lanes) - (lanes - 1)


SEGMENTS = [(0, 16), (16, 32), (32, 48), (48, 62)]
CENTRES = [7.5, 23.5, 39.5, 54.5]


def template(k):
    return ref.chip(k // 2)


def phasors(offset, dphi=512):
    """Lane phasors for the lane's centre o DPHI / 2 a sample (rounded halves away from
    zero); at DPHI 512 those of the reset grid."""
    result = []
    for centre in CENTRES:
        a = -2 * math.pi * offset * dphi * centre / 131072
        result.append((ref.round_away(15 * math.cos(a)), ref.round_away(15 * math.sin(a))))
    return result


def clip8(value):
    return max(-128, min(127, value))


def tag_window(rng, d, offset, dphi, amplitude, noise, codeword, spread=0.5):
    """Samples 0..2108 of a window holding one tag at bin d, pulses at d + 128k, within
    spread of a lane spacing from the centre of the lane at offset."""
    residual = rng.uniform(-spread, spread) * dphi / 65536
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


def half_sums(samples, position):
    """U_j over the first 8 samples of segments 0 to 2."""
    sums = []
    for first, _ in SEGMENTS[:3]:
        re = 0
        im = 0
        for k in range(first, first + 8):
            x_re, x_im = samples[position + k]
            re += template(k) * max(-127, min(127, x_re))
            im += template(k) * max(-127, min(127, x_im))
        sums.append((re, im))
    return sums


def random_halves(rng, sums, limit=HALF_LIMIT):
    """Half sums U_j for the segment sums S_j, j = 0..2, with |U| and |S - U| at most
    limit (and HALF_LIMIT)."""
    halves = []
    for s_re, s_im in sums[:3]:
        pair = []
        for part in (s_re, s_im):
            low = max(-limit, part - HALF_LIMIT, -HALF_LIMIT)
            high = min(limit, part + HALF_LIMIT, HALF_LIMIT)
            pair.append(rng.randint(low, high) if low <= high else max(-HALF_LIMIT, min(HALF_LIMIT, part)))
        halves.append(tuple(pair))
    return halves


def model_track(y, sums, halves, d, offset, lanes, dphi, gain):
    """The reference model's track of one case, from the values at the 16 positions."""
    sums_real = np.zeros((4, 2048), dtype=np.int64)
    sums_imag = np.zeros((4, 2048), dtype=np.int64)
    half_real = np.zeros((3, 2048), dtype=np.int64)
    half_imag = np.zeros((3, 2048), dtype=np.int64)
    y_real = np.zeros(2048, dtype=np.int64)
    y_imag = np.zeros(2048, dtype=np.int64)
    for k in range(16):
        position = d + 128 * k
        for j in range(4):
            sums_real[j, position], sums_imag[j, position] = sums[k][j]
        for j in range(3):
            half_real[j, position], half_imag[j, position] = halves[k][j]
        y_real[position], y_imag[position] = y[k]
    settings = model.Settings(threshold=0, metric_shift=0, dphi=dphi, gain=gain,
                              phasors=np.zeros((lanes, 4, 2), dtype=np.int64))
    lane = (offset + lanes - 1) // 2
    return model.track((sums_real, sums_imag, half_real, half_imag), (y_real, y_imag), lane, d,
                       settings), lane


def unguarded_move(y, sums, halves, d, offset, lanes, dphi, gain):
    """Lanes the model's track would move the tag by without the alias step's guard."""
    guard = model.ALIAS_GUARD
    model.ALIAS_GUARD = model.ALIAS_STEP
    try:
        final, lane = model_track(y, sums, halves, d, offset, lanes, dphi, gain)
    finally:
        model.ALIAS_GUARD = guard
    return final.lane - lane


def after_alias(result, y, sums, halves, d, offset, lanes, dphi, gain):
    """The model's results after the alias step: lanes moved by, theta_f, delta_c,
    amplitude, and the phase correction, the one that the model's phases less the
    phases at done show at every pulse."""
    final, lane = model_track(y, sums, halves, d, offset, lanes, dphi, gain)
    moved = final.lane - lane
    correction = (result["phase"][0] - final.phase[0]) % 65536
    assert all((p - q) % 65536 == correction for p, q in zip(result["phase"], final.phase))
    assert final.soft == result["soft"] and final.half_turn == result["half_turn"]
    if moved == 0:
        assert correction == 0 and final.theta_f % 65536 == result["theta_f"]
        assert final.delta_c == result["delta_c"] and final.amplitude == result["amplitude"]
    # guarded: a move that the guard alone stops
    guarded = moved == 0 and unguarded_move(y, sums, halves, d, offset, lanes, dphi, gain) != 0
    return {"moved": moved, "theta_f": final.theta_f % 65536, "delta_c": final.delta_c,
            "amplitude": final.amplitude, "correction": correction, "guarded": guarded}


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


def write_hex(path, words, note=""):
    path.write_text(note + "".join(f"{w:x}\n" for w in words))


# tracker

# spacings at which lanes lie near a nonzero multiple of fs/16 apart, by lane count
ALIAS_SPACINGS = {8: (600, 605, 683, 820, 1024, 1365), 10: (512, 505, 509, 520, 455, 600)}


def alias_lanes(rng, lanes, dphi):
    """A tag's lane and a lane that sees it as an image: lanes k apart, k DPHI near a
    nonzero multiple of fs/16; or, one time in four, the tag's own lane twice."""
    pairs = [(tag, tag + sign * k) for k in range(1, lanes) if model.image_at(k, lanes, dphi)
             for tag in range(lanes) for sign in (1, -1) if 0 <= tag + sign * k < lanes]
    if rng.random() < 0.25:
        # the tag in its own lane at such a spacing: it stays
        tag = rng.randrange(lanes)
        return tag, tag
    return rng.choice(pairs)


def track_case(rng, kind, lanes):
    offset = random_offset(rng, lanes)
    dphi = 512 if rng.random() < 0.7 else rng.randrange(256, 1024)
    gain = 2 if rng.random() < 0.5 else rng.randrange(8)
    d = rng.randrange(128)
    if kind in ("tag", "alias", "shifted"):
        codeword = rng.randrange(65536)
        # shifted: the tag starts 2 samples after the tracked bin, which biases the
        # 8-sample step by about fs/16, so that the guard refuses some moves
        start = d + (2 if kind == "shifted" else 0)
        if kind in ("alias", "shifted"):
            dphi = rng.choice(ALIAS_SPACINGS[lanes])
            tag_lane, lane = alias_lanes(rng, lanes, dphi)
            if kind == "shifted" and rng.random() < 0.5:
                lane = tag_lane
            offset = 2 * lane - (lanes - 1)
            tag_offset = 2 * tag_lane - (lanes - 1)
            amplitude = rng.choice([20, 40, 90])
            noise = rng.choice([0.0, 2.0, 8.0])
        else:
            tag_offset = offset
            amplitude = rng.choice([3, 8, 20, 40, 90])
            noise = rng.choice([0.0, 2.0, 8.0, 20.0])
        samples = tag_window(rng, start, tag_offset, dphi, amplitude, noise, codeword)
        sums = [segment_sums(samples, d + 128 * k) for k in range(16)]
        halves = [half_sums(samples, d + 128 * k) for k in range(16)]
        weights = phasors(offset, dphi)
        y = [lane_output(s, weights) for s in sums]
    else:
        limit = rng.choice([2032, 300, 40])
        sums = []
        halves = []
        for _ in range(16):
            first = [(rng.randint(-limit // 2, limit // 2), rng.randint(-limit // 2, limit // 2)) for _ in range(3)]
            last = [(rng.randint(-limit // 2, limit // 2), rng.randint(-limit // 2, limit // 2)) for _ in range(3)]
            sums.append([(u[0] + v[0], u[1] + v[1]) for u, v in zip(first, last)]
                        + [(rng.randint(-limit, limit), rng.randint(-limit, limit))])
            halves.append(first)
        span = rng.choice([1 << 18, 1 << 12, 1 << 6])
        y = [(rng.randrange(-span, span), rng.randrange(-span, span)) for _ in range(16)]
    if kind == "boundary":
        dphi, y, sums = half_turn_boundary(rng, y, offset, gain)
        halves = [random_halves(rng, pulse) for pulse in sums]
    result = ref.track(y, sums, offset, dphi, gain)
    final = after_alias(result, y, sums, halves, d, offset, lanes, dphi, gain)
    # the chain takes up to about LANES + 6 cycles
    chain_latency = rng.randint(1, MAX_LANES + 6)
    words = [pack([(d, 7), (offset, 5), (dphi, 16), (gain, 3), (chain_latency, 8), (lanes, 4)])]
    for pulse, half in zip(sums, halves):
        words.append(pack([(v, 13) for pair in pulse for v in pair] + [(v, 12) for pair in half for v in pair]))
    for re, im in y:
        words.append(pack([(re, 19), (im, 19)]))
    words.append(pack([(s, 8) for s in result["soft"]]))
    words.append(pack([(p, 16) for p in result["phase"]]))
    words.append(pack([(result["half_turn"], 1), (result["theta_f"], 16), (result["amplitude"], 8),
                       (result["delta_c"], 19), (final["theta_f"], 16), (final["amplitude"], 8),
                       (final["delta_c"], 19), (final["moved"], 5), (final["correction"], 16)]))
    return words, final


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
    # the canceller starts at the tracker's done, so the tag must stay in its lane
    while True:
        halves = [random_halves(rng, pulse, 300) for pulse in sums]
        if after_alias(result, y, sums, halves, d, offset, 8, dphi, gain)["moved"] == 0:
            break
    chain_latency = rng.randint(1, MAX_LANES + 6)
    words = [pack([(d, 7), (offset, 5), (dphi, 16), (gain, 3), (chain_latency, 8), (8, 4)])]
    for pulse, half in zip(sums, halves):
        words.append(pack([(v, 13) for pair in pulse for v in pair] + [(v, 12) for pair in half for v in pair]))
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
    parser.add_argument("--lanes", type=int, default=8,
                        help="LANES of the tracker cases; other than 8, they go to track_LANES.hex "
                             "and counts_LANES.txt")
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
    moves = 0
    guarded = 0
    kinds = ["tag", "random", "boundary", "alias", "tag", "alias", "boundary", "shifted"]
    for i in range(args.track):
        case, final = track_case(rng, kinds[i % len(kinds)], args.lanes)
        words += case
        moves += final["moved"] != 0
        guarded += final["guarded"]
    suffix = "" if args.lanes == 8 else f"_{args.lanes}"
    command = " ".join(["python3 tests/unit/track/gen_vectors.py"] + sys.argv[1:])
    summary = (f"{args.track} tracker cases at LANES {args.lanes}, {moves} with a lane move, "
               f"{guarded} kept in its lane by the alias step's guard alone")
    write_hex(args.out / f"track{suffix}.hex", words, f"// Generated by {command}: {summary}. Do not edit.\n")
    print(f"track{suffix}.hex: {summary}")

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

    (args.out / f"counts{suffix}.txt").write_text(f"{args.track} {args.score} {args.cancel}\n")


if __name__ == "__main__":
    main()
