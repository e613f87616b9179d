"""The floorplan check's read-back of the router's gcell grid (review FR-9).

Each case is a small database of two block SRAMs on the kit's views, placed by
the generator's pin-edge rule (one MX, one R0), with a gcell grid given as a
DEF GCELLGRID, which lands in the database's dbGCellGrid as global routing's
grid does. The right grid passes; a grid moved by half a gcell, a grid of 15
Metal3 pitches (6.3 um), no grid and a grid of another die fail.
"""

import importlib.util
import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
GENERATOR = ROOT / "flow" / "floorplan.py"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
DIE = (1000.0, 600.0)


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check = load(CHECK, "check_floorplan")
generator = load(GENERATOR, "floorplan_generator")


def sram_size():
    lef = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / generator.SRAM_LEF / f"{SRAM}.lef"
    return generator.lef_sizes(lef)[SRAM]


def build(folder, name, grid_y, die=DIE):
    """A database of two SRAMs at the generator's pin-edge places; grid_y is
    (origin um, count, step um) of the gcell rows, or None for no grid."""
    width, height = sram_size()
    # MX: pins on the top edge; R0: pins on the bottom edge
    north = generator.pin_edge_y(100.0, height, "MX")
    south = generator.pin_edge_y(350.0, height, "R0")
    dbu = 1000
    grid = ""
    if grid_y is not None:
        origin, count, step = grid_y
        grid = (f"GCELLGRID X 0 DO {int(die[0] // 7.2)} STEP 7200 ;\n"
                f"GCELLGRID Y {round(origin * dbu)} DO {count} STEP {round(step * dbu)} ;\n")
    def_text = (
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN grid_case ;\n"
        f"UNITS DISTANCE MICRONS {dbu} ;\n"
        f"DIEAREA ( 0 0 ) ( {round(die[0] * dbu)} {round(die[1] * dbu)} ) ;\n"
        f"{grid}"
        "COMPONENTS 2 ;\n"
        f"- sram_north {SRAM} + FIXED ( 100000 {round(north * dbu)} ) FS ;\n"
        f"- sram_south {SRAM} + FIXED ( 100000 {round(south * dbu)} ) N ;\n"
        "END COMPONENTS\nEND DESIGN\n")
    (folder / f"{name}.def").write_text(def_text)
    tech = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / generator.TECH_LEF
    sram = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / generator.SRAM_LEF / f"{SRAM}.lef"
    script = folder / f"{name}.tcl"
    odb = folder / f"{name}.odb"
    script.write_text(f"read_lef {tech}\nread_lef {sram}\nread_def {folder / f'{name}.def'}\nwrite_db {odb}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0 and odb.exists(), result.stdout + result.stderr
    return odb


def verdict(odb):
    design = check.parse(check.dump(odb, "scan_en"))
    return check.sram_pin_gcells(design["macros"], design["die"], design["gcells"], odb.name)


def rows(die_y, step, origin=0.0):
    return int((die_y - origin) // step)


def test_router_grid_passes(tmp_path):
    """15 Metal2 pitches (7.2 um) from the origin: both pin edges 0.84 um into their gcells."""
    ok, detail = verdict(build(tmp_path, "right", (0.0, rows(DIE[1], 7.2), 7.2)))
    assert ok, detail
    assert "2 SRAMs, each pin edge 0.84 to 0.84 um into its pins' gcell" in detail, detail


def test_grid_moved_fails(tmp_path):
    """The bad case of FR-9: the rows moved by half a gcell (3.6 um) put both pin edges 4.44 um in."""
    ok, detail = verdict(build(tmp_path, "moved", (3.6, rows(DIE[1], 7.2, 3.6), 7.2)))
    assert not ok
    assert "sram_north: north pin edge at y = " in detail and "covers 4.44 um of its pins' gcell" in detail, detail
    assert "sram_south: south pin edge at y = " in detail, detail


def test_metal3_pitch_grid_fails(tmp_path):
    """A router tile of 15 Metal3 pitches (6.3 um) leaves the pin edges anywhere in their gcells."""
    ok, detail = verdict(build(tmp_path, "metal3", (0.0, rows(DIE[1], 6.3), 6.3)))
    assert not ok
    assert "rows 6.3 um from y = 0 um" in detail and "covers" in detail, detail


def test_no_grid_fails(tmp_path):
    """A database before global routing stores no grid: the item fails with that message."""
    ok, detail = verdict(build(tmp_path, "placed", None))
    assert not ok
    assert "stores no global-routing gcell grid" in detail, detail


def run_check(odb, plan, config, *extra):
    return subprocess.run([sys.executable, str(CHECK), "tdec_top", str(odb), str(plan), str(config), *extra],
                          capture_output=True, text=True, timeout=120)


def minimal_plan(tmp_path):
    plan = tmp_path / "floorplan.json"
    plan.write_text(json.dumps({"die": [0, 0, *DIE], "core": [0, 0, *DIE], "figures": {"utilisation": 0.5},
                                "macros": [], "pins": []}))
    config = tmp_path / "config.mk"
    config.write_text("")
    return plan, config


def test_command_line(tmp_path):
    """The item's line from the check as the flow calls it: the right grid, the
    moved one, a grid from another database (--grid), and none. The other items
    fail on this small case and are not looked at."""
    plan, config = minimal_plan(tmp_path)
    right = build(tmp_path, "right", (0.0, rows(DIE[1], 7.2), 7.2))
    moved = build(tmp_path, "moved", (3.6, rows(DIE[1], 7.2, 3.6), 7.2))
    placed = build(tmp_path, "placed", None)
    other = build(tmp_path, "other", (0.0, rows(700.0, 7.2), 7.2), die=(DIE[0], 700.0))
    item = "SRAM pins on the router's gcells: "
    lines = {}
    for name, odb, extra in (("right", right, ()), ("moved", moved, ()), ("placed", placed, ()),
                             ("placed+right", placed, ("--grid", str(right))),
                             ("right+other", right, ("--grid", str(other)))):
        out = run_check(odb, plan, config, *extra).stdout
        found = [line for line in out.splitlines() if item in line]
        assert len(found) == 1, out
        lines[name] = found[0]
    assert lines["right"].startswith("PASS  "), lines["right"]
    assert lines["moved"].startswith("FAIL  ") and "covers 4.44 um" in lines["moved"], lines["moved"]
    assert lines["placed"].startswith("FAIL  ") and "stores no global-routing gcell grid" in lines["placed"]
    assert lines["placed+right"].startswith("PASS  "), lines["placed+right"]
    assert lines["right+other"].startswith("FAIL  ") and "its gcell grid is another layout's" in lines["right+other"]


@pytest.mark.parametrize("edge, pin_y, cover", [("north", 944.04, 0.84), ("south", 1007.16, 0.84),
                                                ("north", 943.2, 0.0), ("south", 1008.0, 7.2)])
def test_cover(edge, pin_y, cover):
    """A pin edge on a gcell line covers nothing (north) or the whole gcell (south)."""
    lines = [i * 7.2 for i in range(227)]
    assert check.pin_gcell_cover(pin_y, edge, lines) == pytest.approx(cover)
