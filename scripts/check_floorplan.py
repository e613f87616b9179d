#!/usr/bin/env python3
"""Holds a placed database and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL ODB FLOORPLAN_JSON CONFIG_MK [--grid GRID_ODB]
Checks utilisation, keep-outs around macros, pin sides and layers, supply pins
and their places at the chip's taps, macro places and orientations, the block
SRAMs' pin edges and read registers, routing layers, the flow's settings and
scan replacement. Prints a line for each check and closes
with 'N passed, N failed'.

The block SRAMs' pin edges are held to the global router's gcell grid as the
database stores it (dbGCellGrid): ODB's own, or GRID_ODB's, a database of the
same die after global routing. A database with no stored grid (one before
global routing) fails that item.
"""

import fnmatch
import json
import pathlib
import re
import subprocess
import sys
import tempfile

HALO = 20.0
TOLERANCE = 0.01
# place_macro may move a macro by up to a track to bring its pins onto the grid.
MACRO_SNAP = 0.5
LANE_DENSITY = 0.65
UTILISATION = 0.56
TOP_SIGNAL_LAYER = "Metal5"
# The block's SRAMs have all their signal pins on one long edge (the bottom
# edge in R0). In front of that edge lies at least PIN_REGION of open band
# before another macro: the face-to-face pin channels of the sample buffer are
# 60 um. Global routing's gcells are GCELL square from the origin; the SRAM
# covers at most PIN_GCELL_COVER of its pins' gcell, so that the gcell keeps
# its capacity, and its pins lie PIN_GCELL_INSET or more inside that gcell.
TOP_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PIN_REGION = 60.0
GCELL = 7.2
PIN_GCELL_COVER = 2.0
PIN_GCELL_INSET = 0.4
PIN_EDGE = {"R0": "south", "MX": "north"}
# The specification's read-data register sits within READ_REACH of its
# SRAM's A_DOUT pin (pin to the register's D pin, x plus y).
READ_REACH = 50.0
# The chip's taps: supply pin pair k (k = 0 to 4) centred at (2k + 1) / 10 of
# the die's width, VDD half of PIN_PAIR_SPACING west and VSS as far east
# (Chugach-TDEC integration notes, Supplies).
SUPPLY_PAIRS = 5
PIN_PAIR_SPACING = 64.0
# The same rule on the grid that global routing stored in the database (review
# FR-9): GCELL above is the generator's assumption, 15 Metal2 pitches from the
# origin; a router that takes another pitch or origin moves the gcell rows.
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SPARE = re.compile(r"spare_g\d+_flop")
FLOPS = re.compile(r"sg13g2_(s?)df\w+")

# The stored gcell grid: its lines in database units, or NONE.
GRID_TCL = r"""
proc dump_grid { out block } {
  puts $out "DBU [[ord::get_db_tech] getDbUnitsPerMicron]"
  set grid [$block getGCellGrid]
  if { $grid == "NULL" } {
    puts $out "GCELLS NONE"
  } else {
    puts $out "GCELLS X [$grid getGridX]"
    puts $out "GCELLS Y [$grid getGridY]"
  }
}
"""

GRID_DUMP = GRID_TCL + r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_OUT) w]
set die [$block getDieArea]
puts $out "DIE [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
dump_grid $out $block
close $out
"""

DUMP = GRID_TCL + r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_OUT) w]
proc um { value } { return [ord::dbu_to_microns $value] }
dump_grid $out $block
set sources {}
proc source_of { net } {
  global sources
  if { $net == "NULL" } { return "" }
  set name [$net getName]
  if { [dict exists $sources $name] } { return [dict get $sources $name] }
  set found ""
  set driver [$net getFirstOutput]
  if { [llength [$net getBTerms]] > 0 } {
    set found [[lindex [$net getBTerms] 0] getName]
  } elseif { $driver != "NULL" } {
    set inst [$driver getInst]
    if { [regexp {^sg13g2_(inv|buf)_\d+$} [[$inst getMaster] getName]] } {
      set found [source_of [[$inst findITerm A] getNet]]
    } else {
      set found [$inst getName]
    }
  }
  dict set sources $name $found
  return $found
}
proc rect { box } { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }
puts $out "ENABLE [source_of [$block findNet $::env(CHECK_ENABLE)]]"
puts $out "DIE [rect [$block getDieArea]]"
puts $out "CORE [rect [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr { [$master isBlock] ? "MACRO" : "CELL" }]
  set sce ""
  set term [$inst findITerm SCE]
  if { $term != "NULL" } {
    set sce [source_of [$term getNet]]
  }
  set clock ""
  set term [$inst findITerm CLK]
  if { $term != "NULL" } {
    set clock [source_of [$term getNet]]
  }
  puts $out "$kind [rect [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus] [$master getName] [$master getType] {$sce} {$clock} [$inst getName]"
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } { continue }
    lassign [$iterm getAvgXY] found px py
    set register ""
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getIoType] == "INPUT" && [[$load getMTerm] getName] == "D"
           && [regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]] } {
        lassign [$load getAvgXY] found x y
        set register "[um $x] [um $y] [[$load getInst] getName]"
      }
    }
    puts $out "DOUT [um $px] [um $py] [$inst getName]/[[$iterm getMTerm] getName] $register"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "PIN [rect $box] [[$box getTechLayer] getName] [$bterm getSigType] [$bterm getName]"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != "NULL" } {
        puts $out "SWIRE [[$box getTechLayer] getName] [$net getSigType]"
        if { [[$box getTechLayer] getName] == "TopMetal1" } {
          puts $out "STRAP [rect $box] [$net getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    puts $out "WIRE [$net getName]"
  }
}
close $out
"""


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def dump(odb, enable, script_text=DUMP):
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "dump.tcl"
        out = pathlib.Path(folder) / "dump.txt"
        script.write_text(script_text)
        env = {"CHECK_ODB": str(odb), "CHECK_OUT": str(out), "CHECK_ENABLE": enable}
        result = subprocess.run(["openroad", "-exit", "-no_init", str(script)], capture_output=True, text=True,
                                env={**__import__("os").environ, **env})
        if result.returncode != 0 or not out.exists():
            sys.exit(f"check_floorplan.py: openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return out.read_text().splitlines()


def parse(lines):
    design = {"cells": [], "macros": [], "pins": [], "swire_layers": set(), "signal_wires": 0, "straps": [],
              "gcells": None, "read_pins": []}
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind == "DBU":
            design["dbu"] = int(words[1])
        elif kind == "GCELLS":
            if words[1] != "NONE":
                design["gcells"] = design["gcells"] or {}
                design["gcells"][words[1]] = [int(v) / design["dbu"] for v in words[2:]]
        elif kind == "ENABLE":
            design["enable"] = " ".join(words[1:])
        elif kind in ("DIE", "CORE"):
            design[kind.lower()] = [float(v) for v in words[1:5]]
        elif kind in ("CELL", "MACRO"):
            box = [float(v) for v in words[1:5]]
            rest = line.split(None, 9)[5:]
            orient, status, master, mtype = rest[0], rest[1], rest[2], rest[3]
            tail = rest[4]
            sce, tail = re.match(r"\{([^}]*)\}\s+(.*)", tail).groups()
            clock, name = re.match(r"\{([^}]*)\}\s+(.*)", tail).groups()
            entry = {"box": box, "orient": orient, "status": status, "master": master, "type": mtype,
                     "sce": sce, "clock": clock, "name": name}
            design["cells" if kind == "CELL" else "macros"].append(entry)
        elif kind == "PIN":
            design["pins"].append({"box": [float(v) for v in words[1:5]], "layer": words[5], "sig": words[6],
                                   "name": " ".join(words[7:])})
        elif kind == "STRAP":
            design["straps"].append({"box": [float(v) for v in words[1:5]], "net": " ".join(words[5:])})
        elif kind == "DOUT":
            register = [float(v) for v in words[4:6]] if len(words) >= 7 else None
            design["read_pins"].append({"pin": [float(v) for v in words[1:3]], "name": words[3],
                                        "register": register})
        elif kind == "SWIRE":
            design["swire_layers"].add(words[1])
        elif kind == "WIRE":
            design["signal_wires"] += 1
    return design


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy) if dx == 0 or dy == 0 else (dx * dx + dy * dy) ** 0.5


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.01 else "inside"


def match_macros(plan_macros, macros):
    """Pairs each planned macro with the placed instance of the same master and index."""
    pairs = []
    for planned in plan_macros:
        candidates = sorted((m for m in macros if m["master"] == planned["master"]
                             and fnmatch.fnmatchcase(m["name"], planned["name"])),
                            key=lambda m: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", m["name"])])
        index = planned["index"]
        pairs.append((planned, candidates[index] if index < len(candidates) else None))
    return pairs


def sram_pin_edges(macros):
    """Room in front of each block SRAM's pin edge, and the edge's place in its gcell."""
    problems = []
    srams = [m for m in macros if m["master"] == TOP_SRAM]
    for sram in srams:
        x0, y0, x1, y1 = sram["box"]
        edge = PIN_EDGE.get(sram["orient"])
        if edge is None:
            problems.append(f"{sram['name']} stands {sram['orient']}, pins not facing north or south")
            continue
        room, facing = None, None
        for other in macros:
            if other is sram or other["box"][2] <= x0 or other["box"][0] >= x1:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            distance = oy0 - y1 if edge == "north" else y0 - oy1
            if distance < 0:
                continue
            if room is None or distance < room:
                room = distance
                faces = other["master"] == TOP_SRAM and PIN_EDGE.get(other["orient"]) == \
                    ("south" if edge == "north" else "north")
                facing = other["name"] if faces else None
        need = PIN_REGION
        if room is not None and room < need - TOLERANCE:
            what = f"{facing}'s pins" if facing else "a macro"
            problems.append(f"{sram['name']}: {room:.1f} um to {what}, {need:.0f} um needed")
        pin_y = y1 if edge == "north" else y0
        inside = pin_y % GCELL if edge == "north" else GCELL - pin_y % GCELL
        inside = inside % GCELL
        if not PIN_GCELL_INSET - TOLERANCE <= inside <= PIN_GCELL_COVER + TOLERANCE:
            problems.append(f"{sram['name']}: pin edge at y = {pin_y:.2f} um covers {inside:.2f} um of its pins' gcell")
    detail = "; ".join(problems[:4]) if problems else \
        f"{len(srams)} SRAMs, each pin edge {PIN_REGION:.0f} um or more from a macro, at most " \
        f"{PIN_GCELL_COVER} um of its pins' gcell covered on the generator's {GCELL} um grid"
    return not problems and bool(srams), detail


def pin_gcell_cover(pin_y, edge, rows):
    """How far the SRAM reaches into its pins' gcell: from the gcell row's lower
    line up to a north pin edge, or from a south pin edge up to the row's upper
    line. rows are the grid's horizontal lines with the die's bottom and top."""
    if edge == "north":
        below = [y for y in rows if y <= pin_y + 1e-6]
        return pin_y - below[-1] if below else None
    above = [y for y in rows if y > pin_y + 1e-6]
    return above[0] - pin_y if above else None


def steps(lines):
    """The distinct spacings of a list of grid lines, in um."""
    return sorted({round(b - a, 4) for a, b in zip(lines, lines[1:])})


def sram_pin_gcells(macros, die, gcells, source, grid_die=None):
    """Each block SRAM's pin edge against the gcell grid that global routing
    stored in the database source (of die grid_die, the checked die if None),
    by the rule of sram_pin_edges."""
    if grid_die is not None and any(abs(a - b) > TOLERANCE for a, b in zip(grid_die, die)):
        return False, f"{source} has the die {grid_die}, not {die}; its gcell grid is another layout's"
    if gcells is None or not gcells.get("Y"):
        return False, f"{source} stores no global-routing gcell grid (a database before global routing); " \
                      f"the pin edges cannot be held to the router's grid"
    srams = [m for m in macros if m["master"] == TOP_SRAM]
    if not srams:
        return False, f"no {TOP_SRAM} in the database"
    xs, ys = gcells.get("X", []), gcells["Y"]
    rows = sorted({die[1], die[3], *(y for y in ys if die[1] - 1e-6 <= y <= die[3] + 1e-6)})
    problems = []
    covers = []
    for sram in srams:
        edge = PIN_EDGE.get(sram["orient"])
        if edge is None:
            problems.append(f"{sram['name']} stands {sram['orient']}, pins not facing north or south")
            continue
        pin_y = sram["box"][3] if edge == "north" else sram["box"][1]
        cover = pin_gcell_cover(pin_y, edge, rows)
        if cover is None or not PIN_GCELL_INSET - TOLERANCE <= cover <= PIN_GCELL_COVER + TOLERANCE:
            problems.append(f"{sram['name']}: {edge} pin edge at y = {pin_y:.2f} um covers "
                            f"{cover if cover is None else f'{cover:.2f} um'} of its pins' gcell")
        else:
            covers.append(cover)
    grid = f"{source}'s grid: {len(xs)} x {len(ys)} gcells, rows {', '.join(f'{s:g}' for s in steps(ys))} um " \
           f"from y = {ys[0]:g} um"
    if problems:
        return False, f"{grid}; {len(problems)} of {len(srams)} SRAMs off the rule of {PIN_GCELL_INSET} to " \
                      f"{PIN_GCELL_COVER} um: {'; '.join(problems[:4])}"
    return True, f"{grid}; {len(srams)} SRAMs, each pin edge {min(covers):.2f} to {max(covers):.2f} um into its " \
                 f"pins' gcell (rule {PIN_GCELL_INSET} to {PIN_GCELL_COVER} um)"


def main():
    args = sys.argv[1:]
    grid_odb = None
    if "--grid" in args:
        at = args.index("--grid")
        if at + 1 >= len(args):
            sys.exit(__doc__)
        grid_odb = args[at + 1]
        del args[at:at + 2]
    if len(args) != 4:
        sys.exit(__doc__)
    level, odb, plan_path, config_path = args
    plan = json.loads(pathlib.Path(plan_path).read_text())
    config = read_config(config_path)
    design = parse(dump(odb, config.get("TDEC_SCAN_ENABLE", "scan_en")))
    checks = Checks()
    die, core = design["die"], design["core"]
    cells, macros = design["cells"], design["macros"]

    # outline
    checks.item("outline", all(abs(a - b) < TOLERANCE for a, b in zip(die, plan["die"])) and
                all(abs(a - b) < TOLERANCE for a, b in zip(core, plan["core"])),
                f"die {die}, core {core}, floorplan die {plan['die']}")

    # placement
    unplaced = [c["name"] for c in cells if c["status"] not in ("PLACED", "FIRM", "LOCKED")]
    outside = [c["name"] for c in cells if c["box"][0] < core[0] - TOLERANCE or c["box"][2] > core[2] + TOLERANCE
               or c["box"][1] < core[1] - TOLERANCE or c["box"][3] > core[3] + TOLERANCE]
    checks.item("placed", not unplaced and not outside,
                f"{len(cells)} cells, {len(unplaced)} unplaced, {len(outside)} outside the core")

    # utilisation
    std_area = sum(area(c["box"]) for c in cells if c["type"] == "CORE")
    macro_area = sum(area(m["box"]) for m in macros)
    core_area = area(core)
    if level == "tdec_lane":
        keepout = sum(area([max(m["box"][0] - HALO, core[0]), max(m["box"][1] - HALO, core[1]),
                            min(m["box"][2] + HALO, core[2]), min(m["box"][3] + HALO, core[3])]) for m in macros)
        # logic only: decap and spare groups are added after the tree and repair
        logic_area = sum(area(c["box"]) for c in cells if c["type"] == "CORE"
                         and not c["master"].startswith("sg13g2_decap") and not c["name"].startswith("spare_g"))
        density = logic_area / (core_area - keepout)
        checks.item("utilisation", density <= LANE_DENSITY,
                    f"logic density {density:.1%} of the tile's free area, limit {LANE_DENSITY:.0%} "
                    f"after tree and repair")
    else:
        figure = plan["figures"]["utilisation"]
        placed = (std_area + macro_area) / core_area
        checks.item("utilisation", figure <= UTILISATION + 0.005,
                    f"{figure:.1%} by the floorplan's rule (cells after scan, all lanes, SRAMs), limit "
                    f"{UTILISATION:.0%}; {placed:.1%} placed with tiles as macros")

    # keep-outs
    close = [c["name"] for c in cells if c["type"] == "CORE"
             and any(gap(c["box"], m["box"]) < HALO - TOLERANCE for m in macros)]
    overlaps = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:]
                if a["box"][0] < b["box"][2] and b["box"][0] < a["box"][2]
                and a["box"][1] < b["box"][3] and b["box"][1] < a["box"][3]]
    checks.item("keep-outs", not close and not overlaps,
                f"{len(close)} cells within {HALO} um of a macro{' (' + ', '.join(close[:3]) + ')' if close else ''}, "
                f"{len(overlaps)} overlapping macro pairs")

    # macros
    wrong = []
    for planned, placed in match_macros(plan["macros"], macros):
        if placed is None:
            wrong.append(f"no {planned['master']} number {planned['index']}")
        elif placed["orient"] != planned["orient"] or any(abs(a - b) > MACRO_SNAP for a, b in zip(placed["box"], planned["box"])):
            wrong.append(f"{placed['name']} {placed['orient']} at {placed['box'][:2]}, planned {planned['orient']} "
                         f"at {planned['box'][:2]}")
        elif placed["status"] not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{placed['name']} is {placed['status']}, not fixed")
    extra = len(macros) - len(plan["macros"])
    checks.item("macros", not wrong and extra == 0,
                f"{len(macros)} macros; {'; '.join(wrong[:4]) if wrong else 'places and orientations as planned'}"
                f"{f'; {extra} unplanned' if extra else ''}")

    # SRAM pin edges
    if level == "tdec_top":
        checks.item("SRAM pin edges", *sram_pin_edges(macros))
        if grid_odb is None:
            gcells, source, grid_die = design["gcells"], odb, None
        else:
            grid_db = parse(dump(grid_odb, "", GRID_DUMP))
            gcells, source, grid_die = grid_db["gcells"], grid_odb, grid_db["die"]
        checks.item("SRAM pins on the router's gcells", *sram_pin_gcells(macros, die, gcells, source, grid_die))
    # read registers
    if level == "tdec_top":
        far = []
        loose = [r["name"] for r in design["read_pins"] if r["register"] is None]
        distances = []
        for read in design["read_pins"]:
            if read["register"] is None:
                continue
            distance = abs(read["pin"][0] - read["register"][0]) + abs(read["pin"][1] - read["register"][1])
            distances.append(distance)
            if distance > READ_REACH + TOLERANCE:
                far.append(f"{read['name']} {distance:.1f} um")
        distances.sort()
        checks.item("read registers", bool(distances) and not far and not loose,
                    f"{len(distances)} SRAM A_DOUT pins, register D pin "
                    f"{f'median {distances[len(distances) // 2]:.1f} um, worst {distances[-1]:.1f} um' if distances else 'none'} "
                    f"away (x plus y), limit {READ_REACH:.0f} um"
                    f"{'; ' + str(len(far)) + ' farther: ' + ', '.join(far[:3]) if far else ''}"
                    f"{'; ' + str(len(loose)) + ' with no register: ' + ', '.join(loose[:3]) if loose else ''}")

    # pins
    signal_pins = [p for p in design["pins"] if p["sig"] not in ("POWER", "GROUND")]
    planned = {p["name"]: p for p in plan["pins"]}
    misplaced = []
    for pin in signal_pins:
        want = planned.get(pin["name"])
        side = edge_of(pin["box"], die)
        if want is None or side != want["edge"] or pin["layer"] != want["layer"]:
            misplaced.append(f"{pin['name']} on {side} {pin['layer']}")
    missing = set(planned) - {p["name"] for p in signal_pins}
    checks.item("pin sides", not misplaced and not missing,
                f"{len(signal_pins)} signal pins; {', '.join(misplaced[:4]) if misplaced else 'each on its planned edge and layer'}"
                f"{f'; missing {sorted(missing)[:4]}' if missing else ''}")

    supply = [p for p in design["pins"] if p["sig"] in ("POWER", "GROUND")]
    if level == "tdec_top":
        bad = [p for p in supply if p["layer"] != "TopMetal1" or edge_of(p["box"], die) != "north"]
        counts = {net: sum(1 for p in supply if p["name"] == net) for net in ("VDD", "VSS")}
        width = die[2] - die[0]
        places = sorted([("VDD", width * (2 * k + 1) / (2 * SUPPLY_PAIRS) - PIN_PAIR_SPACING / 2)
                         for k in range(SUPPLY_PAIRS)] +
                        [("VSS", width * (2 * k + 1) / (2 * SUPPLY_PAIRS) + PIN_PAIR_SPACING / 2)
                         for k in range(SUPPLY_PAIRS)], key=lambda place: place[1])
        off = [f"{net} at x = {x:.2f} um" for net, x in places
               if not any(p["name"] == net and abs((p["box"][0] + p["box"][2]) / 2 - x) < TOLERANCE for p in supply)]
        checks.item("supply pins", not bad and counts == {"VDD": 5, "VSS": 5} and not off,
                    f"{counts}, {len(bad)} off the north edge or TopMetal1; "
                    f"{'no pin centred at ' + ', '.join(off[:4]) if off else 'each centred at its tap, (2k + 1) / 10 of the width, VDD 32 um west and VSS 32 um east'}")
    else:
        bad = [p for p in supply if p["layer"] != "Metal5"]
        counts = {net: sum(1 for p in supply if p["name"] == net) for net in ("VDD", "VSS")}
        checks.item("supply pins", not bad and all(counts.values()),
                    f"{counts} Metal5 shapes, {len(bad)} on other layers")

    # supply straps: the grid generator drops a strap that it cannot join to
    # the rails (run R4: three of the four VSS straps over the west strip beside
    # the sample buffer, whose via stacks stood 2.5 um from the VDD straps'),
    # without a warning. Each planned TopMetal1 strap is drawn at its place and
    # width over the die's full height.
    if level == "tdec_top" and "straps" in plan:
        missing = []
        for strap in plan["straps"]:
            full = [s for s in design["straps"] if s["net"] == strap["net"]
                    and abs((s["box"][0] + s["box"][2]) / 2 - strap["x"]) < TOLERANCE
                    and abs(s["box"][2] - s["box"][0] - strap["width"]) < TOLERANCE
                    and s["box"][1] <= die[1] + TOLERANCE and s["box"][3] >= die[3] - TOLERANCE]
            if not full:
                missing.append(f"{strap['net']} at {strap['x']} um")
        checks.item("supply straps", not missing,
                    f"{len(plan['straps'])} planned TopMetal1 straps; "
                    f"{f'{len(missing)} not drawn over the full height: ' + ', '.join(missing[:6]) if missing else 'each drawn over the full height'}")

    # routing layers
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    high_pins = [p["name"] for p in signal_pins if LAYERS.index(p["layer"]) > top]
    grid_layers = sorted(design["swire_layers"], key=LAYERS.index)
    grid_ok = "TopMetal2" not in grid_layers and (level == "tdec_top") == ("TopMetal1" in grid_layers)
    settings_ok = config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER and config.get("MIN_ROUTING_LAYER") == "Metal2"
    checks.item("routing layers", not high_pins and grid_ok and settings_ok,
                f"signals Metal2 to {config.get('MAX_ROUTING_LAYER')}, {len(high_pins)} pins above {TOP_SIGNAL_LAYER}, "
                f"grid on {', '.join(grid_layers)}")

    # flow settings
    problems = []
    if config.get("CORNERS") != "slow fast":
        problems.append(f"CORNERS is '{config.get('CORNERS')}'")
    if int(config.get("CTS_CLUSTER_SIZE", "99")) > 8:
        problems.append("CTS_CLUSTER_SIZE above the fanout limit of 8")
    if config.get("GPL_TIMING_DRIVEN") != "0":
        problems.append("GPL_TIMING_DRIVEN is not 0")
    if config.get("SKIP_CTS_REPAIR_TIMING") != "1" or "POST_CTS_TCL" not in config:
        problems.append("timing repair does not follow the re-read constraints")
    if "decap" in config.get("FILL_CELLS", ""):
        problems.append("FILL_CELLS holds decap cells")
    checks.item("flow settings", not problems, "; ".join(problems) if problems else
                "two corners, tree fanout 8, repair after the tree, fill without decap")

    # scan
    keep = config.get("TDEC_SCAN_KEEP", "").replace("$$", "$").split()
    # Spare flops (spare_gNN_flop) serve later metal changes and are in no chain.
    flops = [c for c in cells if FLOPS.fullmatch(c["master"]) and not SPARE.fullmatch(c["name"])]
    spares = sum(1 for c in cells if FLOPS.fullmatch(c["master"]) and SPARE.fullmatch(c["name"]))
    scan = [c for c in flops if FLOPS.fullmatch(c["master"]).group(1)]
    plain = [c for c in flops if not FLOPS.fullmatch(c["master"]).group(1)
             and not any(fnmatch.fnmatchcase(c["name"], pattern) for pattern in keep)]
    enable = config.get("TDEC_SCAN_ENABLE", "scan_en")
    loose = [c["name"] for c in scan if not c["sce"]]
    # Plain flops outside the name patterns must sit on the TAP clock.
    tap_clocks = config.get("TDEC_SCAN_KEEP_CLOCKS", "").split()
    unexplained = [c["name"] for c in plain if c["clock"] not in tap_clocks]
    wrong_enable = [c["name"] for c in scan if c["sce"] and c["sce"] != design["enable"]]
    checks.item("scan", bool(scan) and not loose and not unexplained and not wrong_enable,
                f"{len(scan)} scan flops of {len(flops)}; {len(plain)} plain outside the name patterns, "
                f"{len(unexplained)} of them off the TAP clock{' (' + ', '.join(unexplained[:3]) + ')' if unexplained else ''}; "
                f"{len(loose) + len(wrong_enable)} not on the scan enable {enable}; {spares} spare flops apart")

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
