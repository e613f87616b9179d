"""Runs of the floorplan generator on run R8's synthesis statistics."""

import importlib.util
import itertools
import json
import os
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


# Review FR3-12: each step that could give a wrong plan without a message stops.

def load_generator():
    spec = importlib.util.spec_from_file_location("floorplan", GENERATOR)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def edited_stat(folder, stat, edit):
    data = json.loads(stat.read_text())
    edit(data)
    path = folder / f"edited_{stat.name}"
    path.write_text(json.dumps(data))
    return path


def test_stat_module_by_name(tmp_path):
    """A module listed before the level's own is not taken for it."""
    def decoy_first(data):
        data["modules"] = {"\\tdec_mf": {"num_cells_by_type": {"sg13g2_inv_1": 10}}, **data["modules"]}
    plain, _ = both_levels(tmp_path / "plain", 8, die=OUTLINE)
    decoy, text = both_levels(tmp_path / "decoy", 8, top_stat=edited_stat(tmp_path, TOP_STAT, decoy_first),
                              die=OUTLINE)
    assert decoy == plain, text


def test_stat_without_level_module(tmp_path):
    plans, text = both_levels(tmp_path, 8, top_stat=LANE_STAT)
    assert plans is None
    assert "holds no module tdec_top" in text, text


def test_stat_unknown_cell(tmp_path):
    """A submodule left in the hierarchy would carry its cells out of the count."""
    def hierarchy(data):
        data["modules"]["\\tdec_top"]["num_cells_by_type"]["tdec_mf"] = 1
    plans, text = both_levels(tmp_path, 8, top_stat=edited_stat(tmp_path, TOP_STAT, hierarchy))
    assert plans is None
    assert "1 cells of tdec_mf, which is neither a kit cell nor one of" in text, text


def test_stat_flop_without_scan_twin(tmp_path):
    """The flow's scan step has no twin for sg13g2_dfrbp_2."""
    def plain_flops(data):
        data["modules"]["\\tdec_lane"]["num_cells_by_type"]["sg13g2_dfrbp_2"] = 3
    plans, text = both_levels(tmp_path, 8, lane_stat=edited_stat(tmp_path, LANE_STAT, plain_flops))
    assert plans is None
    assert "3 flops sg13g2_dfrbp_2 have no scan twin" in text, text


@pytest.mark.parametrize("old, new", [
    ("input  logic         exclude,", "input  logic         exclude, exclude_too,"),
    ("input  logic [6:0]   exclude_bin,", "input  wire  [6:0]   exclude_bin,"),
    ("input  logic [6:0]   exclude_bin,", "input  logic [BINS-1:0] exclude_bin,"),
])
def test_ports_unread(tmp_path, old, new):
    """Every port declaration of the header is read, or the generator stops."""
    rtl = (ROOT / "rtl" / "tdec_lane.sv").read_text()
    assert rtl.count(old) == 1
    edited = tmp_path / "tdec_lane.sv"
    edited.write_text(rtl.replace(old, new))
    code, text = generate("lane", "--stat", LANE_STAT, "--top-stat", TOP_STAT, "--rtl", edited,
                          "--die", *OUTLINE, "--out", tmp_path / "lane")
    assert code and "of tdec_lane is not read" in text, text


def test_ports_counted():
    generator = load_generator()
    assert len(generator.lane_ports(ROOT / "rtl" / "tdec_lane.sv")) == 279
    assert len(generator.top_ports(ROOT / "rtl" / "tdec_top.sv")) == 95


def test_free_strips_nested():
    """A span inside another leaves no strip over the outer one."""
    generator = load_generator()
    assert generator.free_strips(0.0, 1000.0, [(100.0, 500.0), (200.0, 300.0)]) == [(0.0, 100.0), (500.0, 1000.0)]
    assert generator.free_strips(0.0, 1000.0, [(100.0, 300.0)] * 4 + [(600.0, 700.0)]) == \
        [(0.0, 100.0), (300.0, 600.0), (700.0, 1000.0)]
    with pytest.raises(generator.FloorplanError, match="reach out of the band"):
        generator.free_strips(0.0, 1000.0, [(-5.0, 300.0)])


def test_gcell_from_kit(tmp_path):
    """The gcell rule stops when the kit's Metal2 pitch does not give GCELL."""
    flow = tmp_path / "flow"
    lef = flow / "platforms" / "ihp-sg13g2" / "lef"
    lef.mkdir(parents=True)
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    (lef / "sg13g2_stdcell.lef").symlink_to(kit / "sg13g2_stdcell.lef")
    (lef / "sg13g2_tech.lef").write_text("LAYER Metal2\n  TYPE ROUTING ;\n  PITCH 0.42 ;\nEND Metal2\n")
    lane, _ = both_levels(tmp_path / "plans", 8, die=OUTLINE)
    assert lane
    result = subprocess.run([sys.executable, str(GENERATOR), "top", "--lanes", "8", "--codebook", "top",
                             "--stat", str(TOP_STAT), "--tile", str(tmp_path / "plans" / "lane" / "floorplan.json"),
                             "--rtl", str(ROOT / "rtl" / "tdec_top.sv"), "--die", *OUTLINE,
                             "--out", str(tmp_path / "top")],
                            capture_output=True, text=True, timeout=60, cwd=ROOT,
                            env={**os.environ, "FLOW_HOME": str(flow)})
    assert result.returncode and "is not 15 Metal2 pitches of 0.42 um" in result.stderr, result.stderr


def test_band_density_figure(tmp_path):
    """Review FR3-3: the block's own logic over its free rows, printed with the ceiling's verdict."""
    plans, text = both_levels(tmp_path, 8, die=OUTLINE)
    assert plans, text
    assert ("tdec_top band: own logic in 1129723 um2 of free rows, 55.7% after scan, 69.6% with 1.25 "
            "for tree and repair, over the ceiling of 65%") in text, text


def test_band_density_rows():
    """Halos that overlap, and halos past the core's edge, are taken once."""
    generator = load_generator()
    plan = {"core": [0.0, 0.0, 1000.0, 1000.0], "hard_blockages": [[500.0, 500.0, 600.0, 600.0]],
            "figures": {"top_cell_area_um2": 100000.0},
            "macros": [{"box": [0.0, 0.0, 200.0, 100.0]}, {"box": [210.0, 0.0, 410.0, 100.0]},
                       {"box": [520.0, 520.0, 580.0, 580.0]}]}
    band = generator.band_density(plan)
    # both macros with their halos cover 430 x 120 um of the core; the third macro
    # with its halo covers the blockage, 100 x 100 um
    assert band["free_rows_um2"] == 1000000 - 430 * 120 - 100 * 100
    assert band["after_scan"] == pytest.approx(100000.0 / band["free_rows_um2"])
    assert band["planned"] == pytest.approx(1.25 * band["after_scan"])


@pytest.mark.parametrize("die", [("2450.40", "1629.18"), ("2440.32", "1621.62")])
def test_outline_core_ratio(tmp_path, die):
    """Review FR-11: the 1.5:1 rule is held on the core; a die a few sites wider, or a row lower, stops."""
    plans, text = both_levels(tmp_path, 8, die=die)
    assert plans is None
    assert "um core is not 1.5:1 to a site" in text, text


def um(value):
    return f"{value:,.2f}"


def test_notes_figures(tmp_path):
    """Review FR-8: the floorplan notes give the generator's figures at LANES = 8 (trial FP5)."""
    plans, text = both_levels(tmp_path, 8, die=OUTLINE)
    assert plans, text
    lane, top = plans
    notes = " ".join((ROOT / "doc" / "floorplan.rst").read_text().split())
    tile_w, tile_h = lane["die"][2], lane["die"][3]
    band = top["band"]
    sbuf = [m for m in top["macros"] if m["name"] == "*sbuf*"]
    cbook = next(m for m in top["macros"] if m["name"] == "*cbook*")
    north = next(m for m in top["macros"] if m.get("row") == "north")
    straps = top["straps"]
    core_w = top["core"][2] - top["core"][0]
    pinned_vdd = [s["x"] for s in straps if s["pin"] and s["net"] == "VDD"]
    die_w = top["die"][2]
    west_strip = [s for s in straps if s["x"] < sbuf[0]["box"][0] - 20]
    counts = {4: "four", 6: "six", 8: "eight"}
    figures = [
        f"tile: {um(tile_w)} x {um(tile_h)} um",
        f"Each tile row is {um(tile_h)} um tall",
        f"band runs from y = {um(band[1])} to {um(band[3])} um, {um(band[3] - band[1])} um tall",
        f"y = {um(north['box'][1])}, x = {um(north['box'][0])} in steps of {um(tile_w + 9.6)}",
        f"x = {um(sbuf[0]['box'][0])}, y = {um(sbuf[0]['box'][1])} (R0) and {um(sbuf[1]['box'][1])} (MX)",
        f"x = {um(cbook['box'][0])}, y = {um(cbook['box'][1])}",
        f"the {um(north['box'][1] - cbook['box'][3])} um between its top edge and the north tile row",
        f"up to y = {um(top['hard_blockages'][0][3])} um, a row edge",
        f"up to the tile halo at {um(north['box'][1] - 20)} um",
        f"{len(straps)} TopMetal1 straps in all",
        f"gets {counts.get(len(west_strip), len(west_strip))} straps",
        "VDD centred at x = " + ", ".join(um(x) for x in pinned_vdd[:-1]) + f" and {um(pinned_vdd[-1])} um",
        f"{um(core_w)} / 48 = {um(core_w / 48)} um",
        f"{um(die_w)} / 5 = {um(die_w / 5)} um",
        f"five pins each, {straps[[s['pin'] for s in straps].index(True)]['width']:g} x 10 um",
        f"({len(lane['pins'])} pins, x = {um(lane['pins'][0]['x'])} to {um(lane['pins'][-1]['x'])} um)",
        f"logic density {lane['figures']['logic_density']:.2%} by this rule",
        f"at {top['figures']['utilisation']:.2%} utilisation",
    ]
    missing = [figure for figure in figures if figure not in notes]
    assert not missing, missing


def test_integration_figures(tmp_path):
    """The integration notes' outline, rows, band, tile, pins and supply pins are
    the generator's at LANES = 8 (trial FP5)."""
    plans, text = both_levels(tmp_path, 8, die=OUTLINE)
    assert plans, text
    lane, top = plans
    notes = " ".join((ROOT / "doc" / "integration.rst").read_text().split())
    tiles = [m for m in top["macros"] if m["master"] == "tdec_lane"]

    def span(boxes):
        return f"{um(min(b[0] for b in boxes))}, {um(min(b[1] for b in boxes))} - " \
               f"{um(max(b[2] for b in boxes))}, {um(max(b[3] for b in boxes))}"

    north = [m["box"] for m in tiles if m["row"] == "north"]
    south = [m["box"] for m in tiles if m["row"] == "south"]
    pins = {p["name"]: p["y"] for p in top["pins"]}

    def ys(*names):
        return ", ".join(f"{pins[n]:.2f}" for n in names)

    def run(first, last):
        return f"{pins[first]:.2f} to {pins[last]:.2f}"

    supply = top["supply_pins"]
    figures = [
        "Trial FP5's plan at ``LANES`` = 8",
        f"die (LEF ``SIZE``) - 0, 0 - {um(top['die'][2])}, {um(top['die'][3])}",
        f"core rows - {span([top['core']])}",
        f"north tile row (lanes 0 to 3, R0) - {span(north)}",
        f"central band - {span([top['band']])}",
        f"south tile row (lanes 4 to 7, MX) - {span(south)}",
        f"A tile is {um(lane['die'][2])} x {um(lane['die'][3])} um",
        f"The die is {top['die'][2] / top['die'][3]:.3f}:1",
        f"Metal3 - {ys('rst_n', 'clk')} *",
        f"Metal3 - {ys('s_axis_aclk')} *",
        f"Metal3 - {run('s_axis_tdata[0]', 's_axis_tdata[15]')} *",
        f"Metal3 - {ys('s_axis_tvalid', 's_axis_tuser', 's_axis_tlast')} *",
        f"Metal3 - {run('tck', 'trst_n')} *",
        f"Metal3 - {run('m_axis_tdata[0]', 'm_axis_tdata[63]')} *",
        f"Metal3 - {ys('m_axis_tvalid', 'm_axis_tlast', 'm_axis_tready')} *",
        f"north (y = {um(supply[0]['box'][1])} to {um(supply[0]['box'][3])})",
        f"{len(top['straps'])} vertical TopMetal1 straps",
    ]
    for pair in range(len(supply) // 2):
        vdd, vss = supply[2 * pair]["box"], supply[2 * pair + 1]["box"]
        figures.append(f"* - {pair + 1} - {um(vdd[0])} to {um(vdd[2])} - {um(vss[0])} to {um(vss[2])}")
    missing = [figure for figure in figures if figure not in notes]
    assert not missing, missing
