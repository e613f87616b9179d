"""Tags next to an image lane with a weaker tag overlapping them, in the reference
model (specification, Track, Alias). tests/alias_image.py gives the windows and
the verdict; cases alias_image_* run the same distribution on the locked bench."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import alias_image  # noqa: E402
import tdec_model as model  # noqa: E402


def test_image_lanes_at_reset_settings():
    """LANES 10, reset settings: 4,000 windows of tag A at the centres of lanes 0, 1,
    8 and 9 and 0.06 of a spacing to either side of lanes 1 and 8, tag B of 24 to 35
    overlapping each pulse; both tags in their own lanes, A's codeword once, every
    window. Peak 1 can take tag B first: an edge lane's gain is 171/296 of the centre's."""
    count, wrong_first, wrong_second, lines = alias_image.run(
        model, 10, 512, alias_image.PLAN_10, 4000, seed=9501, strict=False)
    assert (wrong_first, wrong_second) == (0, 0), "\n".join(lines[:20])


def test_image_lanes_at_dphi_600():
    """LANES 8, DPHI 600: 800 windows of tag A at lane 0 plus and lane 7 less 0.125 of
    a spacing, tag B overlapping; every window right."""
    count, wrong_first, wrong_second, lines = alias_image.run(
        model, 8, 600, alias_image.PLAN_8_600, 800, seed=9502, strict=False)
    assert (wrong_first, wrong_second) == (0, 0), "\n".join(lines[:20])


def test_image_lanes_apart():
    """LANES 10, reset settings, tag B 62 to 66 samples after A (no overlap): 1,000
    windows, every one right."""
    count, wrong_first, wrong_second, lines = alias_image.run(
        model, 10, 512, alias_image.PLAN_10, 1000, seed=9503, overlap=False, strict=False)
    assert (wrong_first, wrong_second) == (0, 0), "\n".join(lines[:20])


# Lane counts and spacings: each lane at -0.06, 0 and +0.06 of a spacing, tag B
# overlapping. Tag A must be reported in its own lane, once; tag B is not
# checked, since away from DPHI 512 K leaves the cancellation shallow (design
# review RB6-3) and the second decode can miss.
SPACINGS = [(10, 432), (10, 512), (10, 546), (10, 600), (10, 650), (9, 512), (9, 600),
            (9, 700), (8, 512), (8, 547), (8, 600), (8, 700), (8, 800), (7, 600), (7, 745),
            (7, 900), (6, 745), (6, 800), (6, 1000), (6, 1080)]


@pytest.mark.parametrize("lanes,dphi", SPACINGS)
def test_image_lanes_at_spacings(lanes, dphi):
    plan = [(lane, offset) for offset in (-0.06, 0.0, 0.06) for lane in range(lanes)]
    count, wrong_first, _, lines = alias_image.run(
        model, lanes, dphi, plan, 150, seed=9600 + 10 * lanes + dphi, strict=False)
    assert wrong_first == 0, "\n".join(lines[:20])


def test_check_fails_without_the_step(monkeypatch):
    """The verdict fails when the tracker never moves a tag: peak 1's image picks stay."""
    monkeypatch.setattr(model, "alias_move", lambda *arguments: (0, 0, arguments[-1]))
    count, wrong_first, wrong_second, _ = alias_image.run(
        model, 10, 512, alias_image.PLAN_10, 200, seed=9501, strict=False)
    assert wrong_first > 0


def test_multiple_wraps():
    """n is taken from wrap(z + 2048), so a z of 30,720 or more gives n = -8, not 8
    (design review RB7-8). LANES 10, DPHI 6,400, r = 0: lane 0 (centre -28,800)
    with w8 = 3,200 has z = 32,000, n = -8 and g = -768, and no lane lies below
    it, so the tag stays (n = 8 would move it 5 lanes up); lane 9 with w8 = -3,200
    has z = -32,000, n = -8, and moves 5 lanes down."""
    for lane, half_step, expected in ((0, 8 * 3200, (0, 0)), (9, -8 * 3200, (-5, -8))):
        offset = model.lane_offset(lane, 10)
        long_step = (8 * offset * 6400) % model.TURN
        moved, turns, _ = model.alias_move(offset, 10, 6400, long_step, half_step % model.TURN, 0)
        assert (moved, turns) == expected, (lane, moved, turns)
