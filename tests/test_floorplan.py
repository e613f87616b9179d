"""Runs of the floorplan generator on run R8's synthesis statistics."""

import itertools
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "flow" / "floorplan.py"
FIXTURES = ROOT / "tests" / "fixtures" / "floorplan"
LANE_STAT = FIXTURES / "r8_tdec_lane_stat.json"
TOP_STAT = FIXTURES / "r8_tdec_top_stat.json"


def generate(level, *args):
    """Runs one level; gives the exit code and the output."""
    result = subprocess.run([sys.executable, str(GENERATOR), level, *map(str, args)],
                            capture_output=True, text=True, timeout=60, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def both_levels(folder, lanes, lane_stat=LANE_STAT, top_stat=TOP_STAT, die=None, codebook="top"):
    """The lane plan, then the top plan on it; gives both plans, or the first error."""
    outline = ["--die", *die] if die else []
    code, text = generate("lane", "--lanes", lanes, "--stat", lane_stat, "--top-stat", top_stat,
                          "--rtl", ROOT / "rtl" / "tdec_lane.sv", *outline, "--out", folder / "lane")
    if code:
        return None, text
    code, text = generate("top", "--lanes", lanes, "--codebook", codebook, "--stat", top_stat,
                          "--tile", folder / "lane" / "floorplan.json", "--rtl", ROOT / "rtl" / "tdec_top.sv",
                          *outline, "--out", folder / "top")
    if code:
        return None, text
    plans = [json.loads((folder / level / "floorplan.json").read_text()) for level in ("lane", "top")]
    return plans, text


def inside(box, outer):
    return outer[0] - 1e-6 <= box[0] and outer[1] - 1e-6 <= box[1] and box[2] <= outer[2] + 1e-6 \
        and box[3] <= outer[3] + 1e-6


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def assert_sound(lane, top, lanes):
    """Every tile and SRAM in the core and apart, each pin on its edge, the straps apart."""
    tile_w, tile_h = lane["die"][2], lane["die"][3]
    tiles = [m for m in top["macros"] if m["master"] == "tdec_lane"]
    assert len(tiles) == lanes
    assert sorted(m["index"] for m in tiles) == list(range(lanes))
    assert top["empty_slot"] == (lanes == 7)
    assert [m["row"] for m in tiles].count("north") == (min(lanes, 8) + 1) // 2
    assert {m["row"] for m in tiles} - {"north", "south"} == ({"west", "east"} if lanes == 10
                                                               else {"west"} if lanes == 9 else set())
    for macro in tiles:
        x0, y0, x1, y1 = macro["box"]
        assert (x1 - x0, y1 - y0) == pytest.approx((tile_w, tile_h))
    for macro in top["macros"]:
        assert inside(macro["box"], top["core"]), macro
    for first, second in itertools.combinations(top["macros"], 2):
        assert not overlap(first["box"], second["box"]), (first, second)
    die_w, die_h = top["die"][2], top["die"][3]
    for pin in top["pins"]:
        assert pin["x"] == {"west": 0.0, "east": die_w}[pin["edge"]], pin
        assert 0 < pin["y"] < die_h
    straps = sorted(top["straps"], key=lambda s: s["x"])
    for left, right in zip(straps, straps[1:]):
        gap = (right["x"] - right["width"] / 2) - (left["x"] + left["width"] / 2)
        assert gap >= 4.5 - 1e-6, (left, right)
    assert len(top["supply_pins"]) == 10
    for pin in lane["pins"]:
        assert 0 < pin["x"] < tile_w


@pytest.mark.parametrize("lanes", [6, 7, 8, 9, 10])
def test_lanes_accepted(tmp_path, lanes):
    """The statement of work accepts LANES 6 to 10: each gets its own lane plan and a block plan."""
    plans, text = both_levels(tmp_path, lanes)
    assert plans, text
    assert_sound(*plans, lanes)


@pytest.mark.parametrize("lanes", [5, 11])
def test_lanes_refused(tmp_path, lanes):
    plans, text = both_levels(tmp_path, lanes)
    assert plans is None
    assert f"LANES = {lanes} is outside the accepted range 6 to 10" in text


OUTLINE = ("2440.32", "1629.18")
INVERTER_UM2 = 1.44 * 3.78


def with_inverters(folder, count, stat=TOP_STAT):
    """A copy of the statistics with count sg13g2_inv_1 more (fewer when negative)."""
    data = json.loads(stat.read_text())
    module = data["modules"]["\\tdec_top" if stat == TOP_STAT else "\\tdec_lane"]
    module["num_cells_by_type"]["sg13g2_inv_1"] += count
    path = folder / f"stat_{count:+d}.json"
    path.write_text(json.dumps(data))
    return path


def tile_width(plans):
    return plans[0]["die"][2]


def test_outline_held(tmp_path):
    """At LANES = 8 the locked outline gives the plan that 56% gives R8's synthesis."""
    free, _ = both_levels(tmp_path / "free", 8)
    held, text = both_levels(tmp_path / "held", 8, die=OUTLINE)
    assert held, text
    assert held == free
    assert held[1]["die"] == [0.0, 0.0, 2440.32, 1629.18]
    assert held[1]["figures"]["utilisation"] == pytest.approx(0.558, abs=5e-5)


def test_outline_block_area_raised(tmp_path):
    """Review FR-2: 7,800 um2 more than the review's synthesis (628,967 um2, R8 has 628,851 um2)
    must stop at the locked outline, not grow it. Without the outline it grows by a row."""
    top_stat = with_inverters(tmp_path, 1455)       # 7,920 um2
    held, text = both_levels(tmp_path / "held", 8, top_stat=top_stat, die=OUTLINE)
    assert held is None
    assert "the block's utilisation is 56.001% in the 2421.12 x 1614.06 um core" in text, text
    free, text = both_levels(tmp_path / "free", 8, top_stat=top_stat)
    assert free, text
    assert free[1]["die"][2:] == [2446.08, 1632.96]


def test_outline_edge(tmp_path):
    """On R8's synthesis 7,800 um2 more stays under 56% at the locked outline (55.998%)."""
    held, text = both_levels(tmp_path, 8, top_stat=with_inverters(tmp_path, 1433), die=OUTLINE)
    assert held, text
    assert held[1]["die"] == [0.0, 0.0, 2440.32, 1629.18]
    assert tile_width(held) == 598.08
    assert held[1]["figures"]["utilisation"] == 0.56


@pytest.mark.parametrize("count, width, message", [
    (-801, 598.08, None),        # 0.2% of cells and SRAMs lower: 4,360 um2
    (1602, None, "the block's utilisation is 56.022%"),   # 0.4% higher: 8,720 um2
])
def test_outline_tile_width(tmp_path, count, width, message):
    """Review FR3-8: with the locked outline, the tile's width no longer follows the block's synthesis."""
    top_stat = with_inverters(tmp_path, count)
    held, text = both_levels(tmp_path / "held", 8, top_stat=top_stat, die=OUTLINE)
    if width:
        assert held, text
        assert tile_width(held) == width
        assert held[1]["die"] == [0.0, 0.0, 2440.32, 1629.18]
    else:
        assert held is None
        assert text.startswith(f"floorplan.py: {message}"), text
    free, _ = both_levels(tmp_path / "free", 8, top_stat=top_stat)
    assert tile_width(free) == (596.64 if count < 0 else 599.52)


def test_outline_too_small_for_lanes(tmp_path):
    """LANES = 10 does not fit the outline locked for 8."""
    plans, text = both_levels(tmp_path, 10, die=OUTLINE)
    assert plans is None
    assert "the block's utilisation is 62.745%" in text, text


def test_outline_needs_top_statistics(tmp_path):
    code, text = generate("lane", "--stat", LANE_STAT, "--rtl", ROOT / "rtl" / "tdec_lane.sv",
                          "--die", *OUTLINE, "--out", tmp_path)
    assert code and "--die needs --top-stat" in text
