"""Tests of the project's own layout checks on small good and bad databases."""

import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKS = ROOT / "scripts" / "checks"
CASES = ROOT / "tests" / "cases" / "checks"

OUTLINE_RULES = [
    "--utilisation-pct", "56",
    "--orient", "u_lane_n.*=R0", "--orient", "u_lane_s.*=FS",
    "--west", "s_axis_*,tck,tms,tdi,tdo,tdo_en,trst_n,clk,rst_n",
    "--east", "m_axis_*",
    "--halo-um", "20",
]


@pytest.fixture(scope="session")
def databases(tmp_path_factory):
    """Writes the case databases, and one that repair_timing -hold has worked on."""
    folder = tmp_path_factory.mktemp("check_databases")
    made = subprocess.run(["openroad", "-python", "-no_splash", "-no_init",
                           str(CASES / "make_databases.py"), str(folder)],
                          capture_output=True, text=True, timeout=300)
    assert made.returncode == 0, made.stdout + made.stderr
    repaired = subprocess.run(["openroad", "-no_splash", "-exit", str(CASES / "hold_repair.tcl")],
                              capture_output=True, text=True, timeout=300,
                              env={**os.environ, "HOLD_REPAIR_ODB": str(folder / "hold_repair.odb")})
    assert repaired.returncode == 0, repaired.stdout + repaired.stderr
    return folder


def check(script, *args):
    """Runs one check; gives its exit code and its verdict line."""
    result = subprocess.run([sys.executable, str(CHECKS / script), *map(str, args)],
                            capture_output=True, text=True, timeout=300, cwd=ROOT)
    lines = result.stdout.strip().splitlines()
    assert lines, result.stderr
    return result.returncode, lines[-1]


def cell_area(line):
    return float(re.search(r" of ([\d.]+) um2", line).group(1))


def assert_verdict(outcome, name, passed, text):
    code, line = outcome
    assert line.startswith(f"{'PASS' if passed else 'FAIL'} {name}: "), line
    assert (code == 0) == passed, (code, line)
    assert text in line, line


@pytest.mark.parametrize("case, passed, text", [
    ("areas_good", True, "hold buffers 6.06% of standard-cell area"),
    ("decap_low", True, "27 cells"),
    ("hold_high", False, "hold buffers 11.04%"),
])
def test_hold_share(databases, case, passed, text):
    """Decoy flops named hold_word_reg and the decap stay out of the figure."""
    assert_verdict(check("check_hold_share.py", databases / f"{case}.odb"), "check_hold_share", passed, text)


@pytest.mark.parametrize("script", ["check_hold_share.py", "check_decap_share.py"])
def test_share_adds_tile_cells(databases, script):
    """At a level with a hardened tile, each tile instance's cells join the level's own."""
    top = databases / "top_mirrored.odb"
    tile = databases / "tile_partial.odb"
    alone = check(script, top, "--memories", "*")[1]
    inside = check(script, tile)[1]
    together = check(script, top, "--tile", f"case_tile={tile}")[1]
    assert "1 tiles included" in together, together
    assert cell_area(together) == pytest.approx(cell_area(alone) + cell_area(inside), abs=0.2)


@pytest.mark.parametrize("script", ["check_hold_share.py", "check_decap_share.py"])
def test_share_needs_tile_database(databases, script):
    outcome = check(script, databases / "top_mirrored.odb")
    assert_verdict(outcome, script.removesuffix(".py"), False, "u_lane0 (case_tile) has no --tile database")


def test_hold_share_counts_repair_buffers(databases):
    code, line = check("check_hold_share.py", databases / "hold_repair.odb")
    assert line.startswith("FAIL check_hold_share: "), line
    assert code != 0
    buffers = int(line.split("): ")[1].split(" cells")[0])
    assert buffers > 0, line


@pytest.mark.parametrize("case, passed, text", [
    ("areas_good", True, "decap 5.06% of standard-cell area"),
    ("hold_high", True, "decap 10.74%"),
    ("decap_low", False, "decap 2.97%"),
])
def test_decap_share(databases, case, passed, text):
    """Fill cells count neither as decap nor as standard cells."""
    assert_verdict(check("check_decap_share.py", databases / f"{case}.odb"), "check_decap_share", passed, text)


@pytest.mark.parametrize("case, tile, passed, text", [
    ("lane_good", None, True, "3 groups"),
    ("lane_far", None, False, "52 cells beyond 150 um"),
    ("lane_no_mux", None, False, "group g3 has no mux"),
    ("lane_loose", None, False, "spare_g1_nand inputs B not tied"),
    ("top_mirrored", "tile_partial", True, "9 groups, 1 tiles included"),
    ("top_unmirrored", "tile_partial", False, "88 cells beyond 150 um"),
    ("top_mirrored", None, False, "u_lane0 (case_tile) has no --tile database"),
    ("top_mirrored", "areas_good", False, "tile database of case_tile is 600.00 x 400.00 um"),
])
def test_spare_distance(databases, case, tile, passed, text):
    """The tile's uncovered band is near the top's groups only when the tile is mirrored as placed."""
    args = [databases / f"{case}.odb"]
    if tile:
        args += ["--tile", f"case_tile={databases / tile}.odb"]
    assert_verdict(check("check_spare_distance.py", *args), "check_spare_distance", passed, text)


@pytest.mark.parametrize("case, exclude, text, absent", [
    ("lane_good", "2", "groups 2 left out; 24 cells beyond 150 um", None),
    ("lane_loose", "1", "groups 1 left out; 53 cells beyond 150 um", "not tied"),
    ("lane_good", "7", "--exclude names groups that", None),
    ("lane_good", "one", "--exclude takes group numbers", None),
])
def test_spare_distance_exclude(databases, case, exclude, text, absent):
    """Groups that an ECO used count as no group, and their untied inputs are no fault; an
    unknown group fails."""
    code, line = check("check_spare_distance.py", databases / f"{case}.odb", "--exclude", exclude)
    assert_verdict((code, line), "check_spare_distance", False, text)
    if absent:
        assert absent not in line, line


@pytest.mark.parametrize("case, extra, passed, text", [
    ("outline_good", [], True, "aspect 1.5000:1"),
    ("outline_good", ["--config", CASES / "flow_metal5.mk"], True, "MAX_ROUTING_LAYER Metal5"),
    ("outline_good", ["--config", CASES / "flow_topmetal1.mk"], False, "MAX_ROUTING_LAYER TopMetal1"),
    ("outline_good", ["--config", CASES / "absent.mk"], False, "can't read"),
    ("outline_good", ["--north", "scan_*"], False, "pin rule north scan_* matches no port"),
    ("outline_good", ["--orient", "u_core.*=R0"], False, "orientation rule u_core.* matches no macro"),
    ("outline_aspect", [], False, "aspect 1.4286:1"),
    ("outline_sparse", [], False, "utilisation 52.55%"),
    ("outline_orient", [], False, "u_lane_s.u_bank R0"),
    ("outline_pins", [], False, "tdo east for west"),
    ("outline_layer", [], False, "signal routing up to TopMetal1"),
    ("outline_pin_layer", [], False, "m_axis_tvalid TopMetal1"),
    ("outline_halo", [], False, "u_core.g_near_bank"),
])
def test_utilisation_outline(databases, case, extra, passed, text):
    outcome = check("check_utilisation_outline.py", databases / f"{case}.odb", *OUTLINE_RULES, *extra)
    assert_verdict(outcome, "check_utilisation_outline", passed, text)


def test_outline_needs_a_rule_for_every_macro(databases):
    outcome = check("check_utilisation_outline.py", databases / "outline_good.odb",
                    "--utilisation-pct", "56", "--orient", "u_lane_n.*=R0")
    assert_verdict(outcome, "check_utilisation_outline", False, "1 macros without an orientation rule")


@pytest.mark.parametrize("lane, passed, text", [
    ("ir_lane.json", True, "IR drop 1.500%"),
    ("ir_lane_high.json", False, "IR drop 1.700%"),
    ("ir_lane_not_run.json", False, "has no figure ir_drop_pct"),
    ("absent.json", False, "can't read"),
    ("hold_repair.v", False, "is no JSON"),
])
def test_ir_sum(lane, passed, text):
    outcome = check("check_ir_sum.py", "--top", CASES / "ir_top.json", "--lane", CASES / lane)
    assert_verdict(outcome, "check_ir_sum", passed, text)


@pytest.mark.parametrize("top, text", [
    ("ir_top_no_tiles.json", "draws no current for tdec_lane"),
    ("ir_top_tile_power.json", "counts each tdec_lane with 3 mW, its own report gives 6.000 mW"),
    ("ir_top_one_rail.json", "supply nets not at both levels: VSS"),
])
def test_ir_sum_needs_the_tiles_current(top, text):
    outcome = check("check_ir_sum.py", "--top", CASES / top, "--lane", CASES / "ir_lane.json")
    assert_verdict(outcome, "check_ir_sum", False, text)


@pytest.mark.parametrize("script", ["check_hold_share.py", "check_decap_share.py",
                                    "check_spare_distance.py", "check_utilisation_outline.py"])
@pytest.mark.parametrize("database, text", [
    ("absent.odb", "no database"),
    ("hold_repair.v", "database file is not an OpenDB Database"),
])
def test_unreadable_database_fails(script, database, text):
    name = script.removesuffix(".py")
    outcome = check(script, CASES / database, "--utilisation-pct", "56") if "outline" in script \
        else check(script, CASES / database)
    assert_verdict(outcome, name, False, text)


def small_gds(path, metal_shift=0, base_shift=0):
    """A top cell with an Activ, a GatPoly and a Metal1 shape (kit layer numbers)."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000 + base_shift, 1000))
    top.shapes(layout.layer(5, 0)).insert(db.Box(400, -200, 600, 1200))
    top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000 + metal_shift, 200))
    top.shapes(layout.layer(1, 22)).insert(db.Box(3000, 3000, 4000, 4000))
    layout.write(str(path))
    return path


@pytest.mark.parametrize("metal_shift, base_shift, passed, text", [
    (0, 0, True, "0 metal and via layers differ"),
    (500, 0, True, "1 metal and via layers differ"),
    (500, 100, False, "1 base layers: 1/0 (1)"),
])
def test_gds_base_layers(tmp_path, metal_shift, base_shift, passed, text):
    """A metal-only change passes; a change of Activ fails."""
    start = small_gds(tmp_path / "start.gds")
    changed = small_gds(tmp_path / "changed.gds", metal_shift, base_shift)
    outcome = check("gds_base_layers.py", start, changed, "--out", tmp_path / "xor", "--threads", "1")
    assert_verdict(outcome, "gds_base_layers", passed, text)


def test_gds_base_layers_missing(tmp_path):
    start = small_gds(tmp_path / "start.gds")
    outcome = check("gds_base_layers.py", start, tmp_path / "none.gds", "--out", tmp_path / "xor")
    assert_verdict(outcome, "gds_base_layers", False, "no file")
