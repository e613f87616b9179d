#!/usr/bin/env python3
"""Tags next to an image lane with a weaker tag overlapping them, decoded by the
reference model one window at a time (specification, Track, Alias).

Each window: tag A of amplitude 70, 16 pulses from bin d (0 to 76, or 0 to 61
when apart), at a lane's
centre or off it by a fraction of a spacing; tag B of amplitude 24 to 35 with a
codeword of another class, in a lane of offset -5 to 5 at least two lanes from
A's, starting 12 to 51 samples after A (so that each of its pulses overlaps one
of A's), or 62 to 66 samples after it (apart); complex Gaussian noise of 2 rms a
part. The window's samples 0..2108 are in the store (spill continued).

A window is right when tag A is reported in its own lane with its codeword and
its codeword is reported once (it was cancelled), and tag B is reported in its
lane with its codeword. Strict windows also need A in pass 1 and B in pass 2.

Run as a script it prints the wrong windows and the count; --model takes
another copy of the model (for example the one before a change).
"""

import argparse
import importlib.util
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import tdec_model  # noqa: E402
import gen_cases  # noqa: E402


def word_class(word):
    """A codeword, its complement and its twins look alike to the scorer."""
    return min(word ^ mask for mask in (0x0000, 0xFFFF, 0xAAAA, 0x5555))


@dataclass
class Draw:
    lane: int
    offset: float
    bin: int
    index: int
    second_lane: int
    delay: int
    amplitude: float
    second_index: int


def draw(rng, lanes, lane, offset, overlap=True, codebook=gen_cases.CODEBOOK):
    """Tag A's and tag B's parameters for one window."""
    # tag B starts within the window's first 128 samples, so its 16 pulses lie in it
    first_bin = int(rng.integers(0, 77 if overlap else 62))
    index = int(rng.integers(0, len(codebook)))
    second_index = int(rng.integers(0, len(codebook)))
    while word_class(codebook[second_index]) == word_class(codebook[index]):
        second_index = int(rng.integers(0, len(codebook)))
    others = [other for other in range(lanes)
              if abs(tdec_model.lane_offset(other, lanes)) <= 5 and abs(other - lane) >= 2]
    second_lane = others[int(rng.integers(0, len(others)))]
    delay = 12 + int(rng.integers(0, 40)) if overlap else 62 + int(rng.integers(0, 5))
    amplitude = float(rng.uniform(24, 35))
    return Draw(lane, offset, first_bin, index, second_lane, delay, amplitude, second_index)


def tags(window, lanes, dphi, codebook=gen_cases.CODEBOOK):
    """gen_cases tags of a draw, offsets in lane spacings."""
    return [gen_cases.Tag(window.bin, 70, window.lane, window.offset, window.index, dphi=dphi,
                          lanes=lanes, codebook=codebook),
            gen_cases.Tag(window.bin + window.delay, window.amplitude, window.second_lane, 0.0,
                          window.second_index, dphi=dphi, lanes=lanes, codebook=codebook)]


def decode_window(model, rng, window, lanes, dphi, settings, codebook=gen_cases.CODEBOOK):
    """Detections (lane, index) of one window, decoded by model."""
    planted = tags(window, lanes, dphi, codebook)
    for tag in planted:
        tag.start = tag.bin
        tag.phase = float(rng.uniform(0, 2 * np.pi))
    length = model.WINDOW + model.SPILL
    real, imag = gen_cases.synthesize(length, planted, 2.0, rng)
    store = model.SampleStore()
    for address in range(length):
        store.write(address, ((int(real[address]) & 0xFF) << 8) | (int(imag[address]) & 0xFF))
    valid = np.ones(len(codebook), dtype=bool)
    detections = model.decode(store, 0, True, settings, codebook, valid)
    return [(detection.lane, detection.score.index) for detection in detections]


def verdict(found, window, strict):
    """(A right, B right) of a window's detections."""
    first = (window.lane, window.index)
    second = (window.second_lane, window.second_index)
    if strict:
        return (found[:1] == [first]), (found[1:2] == [second])
    indices = [index for _, index in found]
    return (first in found and indices.count(window.index) == 1), (second in found)


def settings_for(model, lanes, dphi):
    settings = model.default_settings(lanes=lanes, dphi=dphi)
    if dphi != 512:
        settings.phasors = gen_cases.exact_phasors(dphi, lanes)
    return settings


def run(model, lanes, dphi, plan, count, seed, overlap=True, strict=True):
    """Decode count windows; plan is a list of (lane, offset in spacings), taken in turn.
    Returns (windows, wrong A, wrong B, lines for the wrong windows)."""
    rng = np.random.default_rng(seed)
    settings = settings_for(model, lanes, dphi)
    wrong_first = 0
    wrong_second = 0
    lines = []
    for number in range(count):
        lane, offset = plan[number % len(plan)]
        window = draw(rng, lanes, lane, offset, overlap)
        found = decode_window(model, rng, window, lanes, dphi, settings)
        first_right, second_right = verdict(found, window, strict)
        wrong_first += not first_right
        wrong_second += not second_right
        if not (first_right and second_right):
            lines.append("window %d: A lane %d %+.3f bin %d index %d, B lane %d +%d samples "
                         "amplitude %.1f index %d: found %s" % (
                             number, lane, offset, window.bin, window.index, window.second_lane,
                             window.delay, window.amplitude, window.second_index, found))
    return count, wrong_first, wrong_second, lines


# The plans of the test: LANES 10 at reset settings, tags at the centres of lanes 0,
# 1, 8 and 9 and 0.12 of a half spacing (0.06 of a spacing) to either side of lanes 1
# and 8; LANES 8 at DPHI 600, lane 0 plus and lane 7 less 0.25 of a half spacing.
PLAN_10 = [(0, 0.0), (1, 0.0), (8, 0.0), (9, 0.0),
           (1, -0.06), (1, 0.06), (8, -0.06), (8, 0.06)]
PLAN_8_600 = [(0, 0.125), (7, -0.125)]


def load_model(path):
    spec = importlib.util.spec_from_file_location("tdec_model_other", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", help="another copy of tdec_model.py")
    parser.add_argument("--lanes", type=int, default=10)
    parser.add_argument("--dphi", type=int, default=512)
    parser.add_argument("--plan", choices=("10", "8_600", "all"), default="10",
                        help="10: PLAN_10; 8_600: PLAN_8_600; all: every lane at -0.06, 0, +0.06")
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--apart", action="store_true", help="tag B does not overlap tag A")
    parser.add_argument("--loose", action="store_true", help="either pass, either order")
    arguments = parser.parse_args()
    model = load_model(arguments.model) if arguments.model else tdec_model
    if arguments.plan == "10":
        plan = PLAN_10
    elif arguments.plan == "8_600":
        plan = PLAN_8_600
    else:
        plan = [(lane, offset) for offset in (-0.06, 0.0, 0.06) for lane in range(arguments.lanes)]
    count, wrong_first, wrong_second, lines = run(
        model, arguments.lanes, arguments.dphi, plan, arguments.count, arguments.seed,
        overlap=not arguments.apart, strict=not arguments.loose)
    for line in lines:
        print(line)
    print("LANES %d DPHI %d plan %s seed %d%s%s: %d windows, tag A wrong in %d, tag B wrong in %d"
          % (arguments.lanes, arguments.dphi, arguments.plan, arguments.seed,
             ", apart" if arguments.apart else "", ", loose" if arguments.loose else "",
             count, wrong_first, wrong_second))


if __name__ == "__main__":
    main()
