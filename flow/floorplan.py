#!/usr/bin/env python3
"""Floorplans of tdec_lane and tdec_top, from the synthesised areas and LANES.

Writes, for the flow's hooks: floorplan.mk (die and core), macros.tcl (macro
placement), pins.tcl (pin placement), blockages.tcl (soft blockages), grid.tcl
(power straps) and floorplan.json (all of it, for the checks).
"""

import argparse
import json
import math
import os
import pathlib
import re
import sys

SITE_W = 0.48
ROW_H = 3.78
HALO = 20.0

STDCELL_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
TECH_LEF = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
BANK = "RM_IHPSG13_1P_256x32_c2_bm_bist"
WIDE = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan swaps each flop for its scan twin, as the flow's scan step does.
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
}

# Clock tree, repair, hold cells and the ECO grow the synthesised lane's area
# on this kit: run R20's final tile held 65.6% of its free area in logic
# against 64.5% planned with 1.25, that is 1.271. The plan takes 1.28.
TREE_AND_REPAIR = 1.28
LANE_DENSITY = 0.65
# The block's own logic over the rows outside every macro's and tile's halo
# and the hard blockages (review FR3-3). The band grows more than the tile:
# run R14's final block holds 800,559 um2 of logic (decap, diodes, spares and
# fill aside) against 628,851 um2 after scan by this count, 1.273. That is
# 70.9% of the band's 1,129,723 um2 of free rows, and R14 routed without
# overflow and met sign-off. The halos and the codebook's channel take a fixed
# share of the band, so the band cannot reach the tile's 65% at 56% overall;
# its ceiling is the density at which it has routed and closed, and a plan
# over it stops.
BAND_TREE_AND_REPAIR = 1.273
BAND_DENSITY = 0.71
UTILISATION = 0.56
# At a given outline the utilisation may lie up to one point under the
# specification's 56%, the tolerance that the project's outline check allows
# the placed block, and never over it: over 56% the rule asks for a larger
# outline, and the outline never grows.
UTILISATION_TOLERANCE = 0.01
# The 1.5:1 rule holds on the core: its width is 1.5 times its height, rounded
# up to a site. The margins differ (9.6 um at the sides, 7.56 um at the top and
# bottom), so the die is not exactly 1.5:1 (2,440.32 x 1,629.18 um, 1.4979:1).
ASPECT = 1.5

# top level geometry
ROW_SLOTS = 4
TILE_GAP = 9.6            # between tiles in a row
ROW_CHANNEL = 24.0        # between a tile row and the band's macros
PAIR_CHANNEL = 90.0       # shared pin channel of a face-to-face macro pair, with the read registers in it (trial FP10)
BACK_GAP = 20.0           # between the backs of the two pairs
WEST_STRIP = 120.0        # ingest, TAP and resets at the west pins, and the nets that leave the pin channels westward
MIN_WEST_STRIP = 80.0     # the west strip before trial FP2, where the band is too short for 120 um (LANES = 10)
EAST_STRIP = 60.0         # report at the east pins
MIN_LOGIC = 150.0         # matched filter, track, cancel, peak and sequencer
CBOOK_CHANNEL = 100.0     # above the codebook: the shadowed tile pins' nets run to its ends
CBOOK_EAST_GAP = 240.0    # east of the codebook at the band's top: those nets and the report unit
# Global routing's gcells: 15 Metal2 pitches of 0.48 um from the origin. A gcell
# that an SRAM covers but for a sliver has no routing capacity, and the SRAM's
# pins in it overflowed in run R1 (130 of 197 overflows at global routing's
# fifth iteration, trial R1cts). Each SRAM's pin edge therefore lies two Metal3
# pitches past a gcell boundary, so that its pins' gcell is open but for
# 0.84 um, even if place_macro moves the SRAM by a track.
GCELL = 7.2
GCELL_PITCHES = 15
PIN_EDGE_INSET = 0.84
CORE_MARGIN_X = 9.6
CORE_MARGIN_Y = 7.56

# pins
EDGE_PIN_PITCH = 2.52
TILE_PIN_PITCH = 1.44

# power grid
MAIN_STRAP = 28.0         # TopMetal1 straps that carry a north pin; the kit wants a slit in
                          # TopMetal1 wider than 30 um (Slt.c.TM1), so they stay under that
STRAP = 10.0              # other TopMetal1 straps
MIN_STRAP = 10.0          # straps added over the strips beside the band's SRAMs
STRAP_PAIR_PITCH = 100.0
STRAP_SPACING = 4.5       # least gap between two straps: pdngen dropped VSS straps 2.5 um from VDD
                          # straps (their via stacks clash), and drew them 4.5 um apart (run R4)
SUPPLY_PINS = 5
PIN_LENGTH = 10.0
# The chip's TopMetal2 taps land on the five pin pairs, which stand at fixed
# places: pair k (k = 0 to 4) is centred at (2k + 1) / 10 of the die's width,
# VDD PIN_PAIR_SPACING / 2 west of that and VSS as far east. The places follow
# the die alone, so at the locked outline they do not move with LANES (review
# FR-10). At 64 um the two 28 um straps of the middle pair leave 36 um between
# them, where the tiles' gap and halos lie (30.40 um at LANES = 8), 2.80 um
# clear of them on each side.
PIN_PAIR_SPACING = 64.0
# A strap that the generator moves off a macro or halo edge keeps this much
# room from that edge.
EDGE_CLEARANCE = 1.0


class FloorplanError(Exception):
    pass


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def cover_strip(straps, a, b, reach, report):
    """Replaces the straps over the rails of [a, b] by VDD and VSS in turn at an
    even pitch. The rails there end at the macros' halo, so each is fed only
    by the straps over the strip. The count of pairs is the least that keeps
    every rail point within reach of a strap of its net, where the strip has
    room for it; report gets one entry for each strip."""
    inside = [s for s in straps if s["x"] + s["width"] / 2 > a and s["x"] - s["width"] / 2 < b]
    pinned = sorted((s for s in inside if s["pin"]), key=lambda s: s["x"])
    if pinned:
        # A pinned strap stays under its pin, and the strip's straps fill the
        # room on either side of it. This happens beside a tile at the band's
        # west end (LANES = 9).
        low = a
        pieces = []
        for strap in pinned:
            pieces.append((low, strap["x"] - strap["width"] / 2 - STRAP_SPACING))
            low = strap["x"] + strap["width"] / 2 + STRAP_SPACING
        pieces.append((low, b))
        for low, high in pieces:
            # a piece too narrow for a strap pair keeps the straps it has
            if high - low >= 2 * (MIN_STRAP + STRAP_SPACING):
                cover_strip(straps, low, high, reach, report)
        return
    # At an even step s = (b - a) / (2 pairs), the farthest rail point lies
    # 1.5 s from a strap of its net, at the strip's ends.
    length = b - a
    room = int(length // (2 * (MIN_STRAP + STRAP_SPACING)))
    need = max(1, math.ceil(0.75 * length / reach - 1e-9))
    pairs = max(1, min(need, room))
    step = length / (2 * pairs)
    if step < MIN_STRAP + STRAP_SPACING:
        raise FloorplanError(f"no room for {pairs} strap pairs over the strip {a:.1f} to {b:.1f} um")
    for strap in inside:
        straps.remove(strap)
    for index in range(2 * pairs):
        straps.append({"net": ("VDD", "VSS")[index % 2], "x": snap(a + (index + 0.5) * step, 0.01),
                       "width": MIN_STRAP, "pin": False})
    report.append({"strip_um": [round(a, 2), round(b, 2)], "pairs_needed": need, "pairs": pairs,
                   "farthest_um": round(1.5 * step, 2), "reach_um": round(reach, 2), "clamped": pairs < need})


def free_strips(low, high, spans):
    """The stretches of [low, high] that no span covers, west to east. Spans may
    overlap or nest (the sample buffer's four SRAMs share one)."""
    strips = []
    edge = low
    for a, b in sorted(spans):
        if a < low - 1e-6 or b > high + 1e-6:
            raise FloorplanError(f"a macro and its halo, {a:.2f} to {b:.2f} um, reach out of the band "
                                 f"({low:.2f} to {high:.2f} um)")
        if a > edge:
            strips.append((edge, a))
        edge = max(edge, b)
    if high > edge:
        strips.append((edge, high))
    return strips


def lef_sizes(path):
    sizes = {}
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def check_gcell():
    """GCELL must be GCELL_PITCHES Metal2 pitches of the kit's technology LEF."""
    path = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / TECH_LEF
    layer = re.search(r"^LAYER Metal2\b(.*?)^END Metal2", path.read_text(), flags=re.S | re.M)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)", layer.group(1), flags=re.M) if layer else None
    if not pitch:
        raise FloorplanError(f"{path}: no Metal2 pitch")
    if abs(GCELL_PITCHES * float(pitch.group(1)) - GCELL) > 1e-6:
        raise FloorplanError(f"the gcell of {GCELL} um is not {GCELL_PITCHES} Metal2 pitches of "
                             f"{pitch.group(1)} um ({path})")


def kit_paths():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return pathlib.Path(flow) / STDCELL_LEF, pathlib.Path(pdk) / SRAM_LEF


def placed_area(stat_path, cell_sizes, level, scale=1.0):
    """Standard-cell area after scan, without ABC's buffers, from a yosys stat -json,
    times scale (a trial outline for a netlist of another size)."""
    stat = json.loads(pathlib.Path(stat_path).read_text())
    name = f"\\{level}"
    if name not in stat.get("modules", {}):
        raise FloorplanError(f"{stat_path} holds no module {level} (modules: {', '.join(stat.get('modules', {}))})")
    module = stat["modules"][name]
    hard = {BANK, WIDE} | ({"tdec_lane"} if level == "tdec_top" else set())
    area = 0.0
    cells = 0
    for cell, count in module["num_cells_by_type"].items():
        if cell in hard:
            continue
        if cell not in cell_sizes:
            raise FloorplanError(f"{stat_path}: {count} cells of {cell}, which is neither a kit cell nor "
                                 f"one of {', '.join(sorted(hard))}")
        if cell.startswith("sg13g2_df") and cell not in SCAN_TWIN:
            raise FloorplanError(f"{stat_path}: {count} flops {cell} have no scan twin in the flow's scan step")
        if not cell.startswith("sg13g2_") or re.match(r"sg13g2_buf_\d+$", cell):
            continue
        width, height = cell_sizes[SCAN_TWIN.get(cell, cell)]
        area += count * width * height
        cells += count
    return area * scale, round(cells * scale)


def pin_edge_y(y, height, orient):
    """The lower edge near y that puts an SRAM's pin edge PIN_EDGE_INSET inside a
    gcell boundary: above one for pins on top (MX), below one for pins at the
    bottom (R0)."""
    if orient == "MX":
        return round(snap(y + height - PIN_EDGE_INSET, GCELL) + PIN_EDGE_INSET - height, 4)
    return round(snap(y + PIN_EDGE_INSET, GCELL) - PIN_EDGE_INSET, 4)


def box(x, y, w, h):
    return [round(x, 4), round(y, 4), round(x + w, 4), round(y + h, 4)]


def oriented(size, orient):
    w, h = size
    return (h, w) if orient in ("R90", "R270", "MXR90", "MYR90") else (w, h)


# lane tile

LANE_WEST = ["chain_in_valid", "chain_in[*]"]
LANE_EAST = ["chain_out_valid", "chain_out[*]"]


def module_ports(rtl, module):
    """Ports of the module in declaration order, bits expanded. Each declaration
    must read "input|output logic [high:low] name", one name each."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(rtl).read_text(), flags=re.S)
    header = re.search(rf"\bmodule\s+{module}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, flags=re.S)
    if not header:
        raise FloorplanError(f"{rtl}: no header of module {module}")
    ports = []
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not match:
            raise FloorplanError(f"{rtl}: port declaration '{' '.join(declaration.split())}' of {module} "
                                 f"is not read (input or output logic [high:low] name)")
        direction, _, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction))
        else:
            ports.extend((f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + 1))
    names = [name for name, _ in ports]
    if len(set(names)) != len(names):
        raise FloorplanError(f"{rtl}: {module} declares a port twice")
    return ports


def lane_ports(rtl):
    return module_ports(rtl, "tdec_lane")


def macro_area(lanes, sram_dir):
    wide_w, wide_h = lef_sizes(sram_dir / f"{WIDE}.lef")[WIDE]
    bank_w, bank_h = lef_sizes(sram_dir / f"{BANK}.lef")[BANK]
    return 5 * wide_w * wide_h + lanes * bank_w * bank_h


def core_size(area, utilisation):
    """Core width and height of the 1.5:1 outline that holds area at the utilisation."""
    core_h = snap(math.sqrt(area / utilisation / ASPECT), ROW_H, up=True)
    core_w = snap(core_h * ASPECT, SITE_W, up=True)
    return core_w, core_h


def block_core(die, area, utilisation):
    """Core width and height of the block: inside the given die, or from the
    utilisation. Stops when the utilisation at that core leaves its window."""
    if die:
        core_w = snap(die[0] - 2 * CORE_MARGIN_X, SITE_W)
        core_h = snap(die[1] - 2 * CORE_MARGIN_Y, ROW_H)
    else:
        core_w, core_h = core_size(area, utilisation)
    if not ASPECT * core_h - 1e-6 <= core_w < ASPECT * core_h + SITE_W - 1e-6:
        raise FloorplanError(f"the {core_w} x {core_h} um core is not {ASPECT}:1 to a site "
                             f"({core_w / core_h:.4f}:1)")
    used = area / (core_w * core_h)
    if used > utilisation + 1e-9 or used < utilisation - UTILISATION_TOLERANCE - 1e-9:
        raise FloorplanError(
            f"the block's utilisation is {used:.3%} in the {core_w} x {core_h} um core "
            f"({area:.0f} um2 of cells after scan and SRAMs), outside {utilisation - UTILISATION_TOLERANCE:.0%} "
            f"to {utilisation:.0%}")
    return core_w, core_h, used


def lane_floorplan(args):
    cell_lef, sram_dir = kit_paths()
    cells = lef_sizes(cell_lef)
    bank_w, bank_h = lef_sizes(sram_dir / f"{BANK}.lef")[BANK]
    area, count = placed_area(args.stat, cells, "tdec_lane", args.area_scale)
    logic = area * TREE_AND_REPAIR / LANE_DENSITY

    # Rows of four tiles span the top's core, so the tile is as wide as that allows.
    if args.die and not args.top_stat:
        raise FloorplanError("--die needs --top-stat, for the block's utilisation at that outline")
    if args.top_stat:
        top_area, _ = placed_area(args.top_stat, cells, "tdec_top", args.area_scale)
        cell_area = top_area + args.lanes * area
        core_w, _, _ = block_core(args.die, cell_area + macro_area(args.lanes, sram_dir), args.utilisation)
        slots = min(ROW_SLOTS, math.ceil(min(args.lanes, 2 * ROW_SLOTS) / 2))
        width = snap((core_w - (slots - 1) * TILE_GAP) / slots, SITE_W)
    else:
        width = snap(args.tile_width, SITE_W, up=True)
    if width < bank_w + 2 * CORE_MARGIN_X:
        raise FloorplanError(f"tile width {width} um is narrower than the bank ({bank_w} um) and margins")
    keepout = min(width - 2 * CORE_MARGIN_X, bank_w + 2 * HALO) * (bank_h + HALO)
    core_w = snap(width - 2 * CORE_MARGIN_X, SITE_W)
    core_h = snap((logic + keepout) / core_w, ROW_H, up=True)
    height = round(core_h + 2 * CORE_MARGIN_Y, 4)
    core = box(CORE_MARGIN_X, CORE_MARGIN_Y, core_w, core_h)

    # bank at the outer (north) edge, pins facing the lane logic
    bank_x = snap(CORE_MARGIN_X + (core_w - bank_w) / 2, SITE_W)
    bank_y = round(core[3] - bank_h, 4)
    macros = [{"name": "*", "index": 0, "master": BANK, "orient": "R0",
               "box": box(bank_x, bank_y, bank_w, bank_h)}]
    density = area * TREE_AND_REPAIR / (core_w * core_h - keepout)
    if density > LANE_DENSITY + 1e-6:
        raise FloorplanError(f"lane logic density {density:.1%} exceeds {LANE_DENSITY:.0%}")

    # pins on the inner (south) edge: chain in at the west, chain out at the east
    ports = [p for p in lane_ports(args.rtl)]
    west = [p for p in ports if p[0].startswith("chain_in")]
    east = [p for p in ports if p[0].startswith("chain_out")]
    middle = [p for p in ports if p not in west and p not in east]
    ordered = west + middle + east
    span = (len(ordered) - 1) * TILE_PIN_PITCH
    if span > width - 2 * HALO:
        raise FloorplanError(f"{len(ordered)} tile pins need {span:.0f} um of the {width} um inner edge")
    start = snap((width - span) / 2, SITE_W)
    pins = []
    for index, (name, direction) in enumerate(ordered):
        pins.append({"name": name, "edge": "south", "layer": "Metal4",
                     "x": round(start + index * TILE_PIN_PITCH, 4), "y": 0.0})

    plan = {
        "level": "tdec_lane", "die": [0.0, 0.0, width, height], "core": core,
        "macros": macros, "pins": pins, "soft_blockages": [],
        "figures": {"cell_area_um2": round(area, 1), "cells": count,
                    "placed_area_estimate_um2": round(area * TREE_AND_REPAIR, 1),
                    "logic_density": round(density, 4), "tile_um": [width, height]},
    }
    return plan


# top level

def top_ports(rtl):
    return module_ports(rtl, "tdec_top")


WEST_UPPER = ["s_axis_aclk", "s_axis_tdata", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast"]
WEST_LOWER = ["tck", "tms", "tdi", "tdo", "tdo_en", "trst_n"]
WEST_MIDDLE = ["clk", "rst_n"]
EAST = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready"]


def base(name):
    return name.split("[")[0]


def top_floorplan(args):
    check_gcell()
    cell_lef, sram_dir = kit_paths()
    cells = lef_sizes(cell_lef)
    wide_w, wide_h = lef_sizes(sram_dir / f"{WIDE}.lef")[WIDE]
    bank_w, bank_h = lef_sizes(sram_dir / f"{BANK}.lef")[BANK]
    tile = json.loads(pathlib.Path(args.tile).read_text())
    tile_w, tile_h = tile["die"][2], tile["die"][3]
    lanes = args.lanes
    if not 6 <= lanes <= 10:
        raise FloorplanError(f"LANES = {lanes} is outside the accepted range 6 to 10")

    # core from the utilisation target, or the given outline
    top_area, top_cells = placed_area(args.stat, cells, "tdec_top", args.area_scale)
    lane_area = tile["figures"]["cell_area_um2"]
    macros_area = macro_area(lanes, sram_dir)
    cell_area = top_area + lanes * lane_area
    core_w, core_h, utilisation = block_core(args.die, cell_area + macros_area, args.utilisation)
    if args.die:
        die_w, die_h = args.die
    else:
        die_w = round(core_w + 2 * CORE_MARGIN_X, 4)
        die_h = round(core_h + 2 * CORE_MARGIN_Y, 4)
    core = box(CORE_MARGIN_X, CORE_MARGIN_Y, core_w, core_h)
    left, bottom, right, top = core

    # Tile rows: up to four in each, banks outward. The tracking chain runs
    # lane to lane from chain_out at a tile's east end (in R0) to chain_in at
    # the next one's west end. The north row is numbered west to east; the
    # south row stands in R180 and is numbered east to west, so that its
    # chain pins run the other way and lane 3 to 4 is a hop down the east
    # side, not across the die (review FR-4). An odd LANES leaves the south
    # row's west slot empty.
    in_rows = min(lanes, 2 * ROW_SLOTS)
    slots = math.ceil(in_rows / 2)
    row_w = slots * tile_w + (slots - 1) * TILE_GAP
    if row_w > core_w + 1e-6:
        raise FloorplanError(
            f"LANES = {lanes} does not fit: a row of {slots} tiles of {tile_w} um needs {row_w:.0f} um, "
            f"the core is {core_w:.0f} um wide")
    row_x = snap(left + (core_w - row_w) / 2, SITE_W)
    north, south = [], []
    for slot in range(math.ceil(in_rows / 2)):
        x = row_x + slot * (tile_w + TILE_GAP)
        north.append({"name": "*", "master": "tdec_lane", "orient": "R0",
                      "box": box(x, top - tile_h, tile_w, tile_h), "row": "north"})
    for slot in range(in_rows // 2):
        x = row_x + (slots - 1 - slot) * (tile_w + TILE_GAP)
        south.append({"name": "*", "master": "tdec_lane", "orient": "R180",
                      "box": box(x, bottom, tile_w, tile_h), "row": "south"})
    empty_slot = in_rows % 2 == 1

    # central band
    band_bottom = bottom + tile_h + ROW_CHANNEL
    band_top = top - tile_h - ROW_CHANNEL
    band_h = band_top - band_bottom
    column_h = 4 * wide_h + 2 * PAIR_CHANNEL + BACK_GAP
    if column_h > band_h:
        raise FloorplanError(
            f"LANES = {lanes} does not fit: the sample buffer's two face-to-face pairs need {column_h:.0f} um "
            f"of height, the band between the tile rows has {band_h:.0f} um")
    band_left, band_right = left, right

    # Tiles beyond eight stand at the band's ends, mirrored like the south row at
    # the band's floor, so that their Metal5 supply straps still cross the
    # TopMetal1 straps and their pins face the centre.
    # In the chain, an east end tile comes between the rows and a west end
    # tile last. Each is turned so that its chain_in lies at the end nearer
    # the lane before it: the east one as the south row, the west one
    # mirrored (MX).
    extra = lanes - in_rows
    free = {"west": (band_bottom, band_top), "east": (band_bottom, band_top)}
    ends = {}
    if extra > 0:
        if tile_h > band_h:
            raise FloorplanError(
                f"LANES = {lanes} does not fit: an end tile stands {tile_h:.0f} um tall, "
                f"the band has {band_h:.0f} um")
        y = snap(band_bottom, ROW_H, up=True)
        places = [("west", left, "MX")] + ([("east", snap(right - tile_w, SITE_W), "R180")] if extra > 1 else [])
        for side, x, orient in places:
            ends[side] = {"name": "*", "master": "tdec_lane", "orient": orient,
                          "box": box(x, y, tile_w, tile_h), "row": side}
            free[side] = (y + tile_h + EDGE_PIN_PITCH, band_top)
        band_left = left + tile_w + ROW_CHANNEL
        if extra > 1:
            band_right = right - tile_w - ROW_CHANNEL
    macros = north + ([ends["east"]] if "east" in ends else []) + south + ([ends["west"]] if "west" in ends else [])
    for lane, tile in enumerate(macros):
        tile["index"] = lane

    # The codebook stands upright, pins facing west to the scorer, where the band
    # is tall enough; otherwise it lies along the band with its pins facing down.
    upright = band_h >= wide_w
    cbook_w = wide_h if upright else wide_w
    east_gap = CBOOK_EAST_GAP if not upright and args.codebook == "top" else EAST_STRIP
    have = band_right - band_left
    west_strip = WEST_STRIP
    need = west_strip + wide_w + HALO + MIN_LOGIC + HALO + cbook_w + east_gap
    if need > have:
        west_strip = max(MIN_WEST_STRIP, WEST_STRIP - (need - have))
        need += west_strip - WEST_STRIP
    if need > have:
        raise FloorplanError(
            f"LANES = {lanes} does not fit: the band needs {need:.0f} um from west to east "
            f"(ingest, sample buffer, logic, codebook, report), {have:.0f} um are left")

    # The pinned straps stand where the chip's taps are, so the SRAMs move
    # off them: the column east, the codebook west.
    pinned = supply_pin_places(die_w)
    column_x = snap(band_left + west_strip, SITE_W)
    column_x = clear_of_straps(column_x, wide_w, pinned, column_x, band_right - need + west_strip)

    # sample buffer: two face-to-face pairs, pins in the shared channels. From
    # the top down, each SRAM moves down onto the gcell rule, so that no
    # channel or gap comes out narrower than planned.
    y = snap(band_bottom + (band_h - column_h) / 2, ROW_H)
    sbuf = []
    below = y + column_h
    for index in range(4):
        orient = "MX" if index % 2 else "R0"
        gap = PAIR_CHANNEL if index % 2 else (BACK_GAP if index else 0.0)
        my = pin_edge_y(below - gap - wide_h, wide_h, orient)
        sbuf.append({"name": "*sbuf*", "index": index, "master": WIDE, "orient": orient,
                     "box": box(column_x, my, wide_w, wide_h)})
        below = my
    # then the column moves by whole gcells to the band's middle
    shift = GCELL * round(((band_bottom + band_top) / 2 - (below + sbuf[0]["box"][3]) / 2) / GCELL)
    for macro in sbuf:
        x0, y0, x1, y1 = macro["box"]
        macro["box"] = [x0, round(y0 + shift, 4), x1, round(y1 + shift, 4)]
    below += shift
    if below < band_bottom - 1e-6 or sbuf[0]["box"][3] > band_top + 1e-6:
        raise FloorplanError(f"LANES = {lanes} does not fit: the sample buffer's column, {sbuf[0]['box'][3] - below:.0f} um "
                             f"on the gcell rule, does not fit the band's {band_h:.0f} um")
    macros.extend(sbuf)

    # codebook at the east
    hard_blockages = []
    diode_rows = None
    cbook_x = snap(band_right - EAST_STRIP - cbook_w, SITE_W)
    if not upright and args.codebook == "top":
        # At the top, the nets of the shadowed tile pins leave the channel
        # above the codebook at its two ends. With the 60 um report strip
        # east of it (trial G3 on trial CB1's floorplan) the east end was the
        # global route's bottleneck: the report unit's nets there detoured
        # (0.43 pF on a buf_1, -1.44 ns at m_axis_tdata). The gap east of it
        # is wider.
        cbook_x = snap(band_right - CBOOK_EAST_GAP - cbook_w, SITE_W)
    cbook_x = clear_of_straps(cbook_x, cbook_w, pinned, column_x + wide_w + 2 * HALO + MIN_LOGIC, cbook_x)
    if upright:
        cbook_y = snap(band_bottom + (band_h - wide_w) / 2, ROW_H)
        macros.append({"name": "*cbook*", "index": 0, "master": WIDE, "orient": "R270",
                       "box": box(cbook_x, cbook_y, wide_h, wide_w)})
    elif args.codebook == "top":
        # At the band's top, pins facing down to the scorer, so that no logic
        # lies above it: a net can't cross an SRAM upright (Metal5, the only
        # layer over it, runs across), and in run R2 the placer split the
        # scorer round it (331 nets with pins above and below it, the worst
        # routed 1,813 um for 230 um between its pins). The channel above it
        # carries the nets of the tile pins that it shadows to its two ends;
        # a hard blockage keeps the placer out of it, but for two rows under
        # the tile row's halo, where the diodes at the tile pins go.
        cbook_y = pin_edge_y(band_top + ROW_CHANNEL - CBOOK_CHANNEL - wide_h, wide_h, "R0")
        macros.append({"name": "*cbook*", "index": 0, "master": WIDE, "orient": "R0",
                       "box": box(cbook_x, cbook_y, wide_w, wide_h)})
        # The rows lie on the ROW_H grid from the origin, and band_top does
        # not: the blockage's top is snapped down to a row edge, so that two
        # whole rows stay free (run R5's plan left one, review FR3-5). A soft
        # blockage over those rows keeps global placement's logic out, which
        # had put u_peak's lane multiplexer there beside the tile pins, where
        # legalisation among the diodes then shifted it up to 540 um east
        # (run R5: -0.87 ns at u_peak.candidate_value at global route); the
        # detailed placer ignores soft blockages and puts the diodes there.
        diode_top = band_top + ROW_CHANNEL - HALO
        cbook_cap = snap(diode_top - 2 * ROW_H, ROW_H)
        hard_blockages.append(box(cbook_x - HALO, cbook_y + wide_h,
                                  wide_w + 2 * HALO, cbook_cap - (cbook_y + wide_h)))
        diode_rows = box(cbook_x - HALO, cbook_cap, wide_w + 2 * HALO, diode_top - cbook_cap)
    else:
        cbook_y = pin_edge_y(band_bottom + band_h / 2, wide_h, "R0")
        macros.append({"name": "*cbook*", "index": 0, "master": WIDE, "orient": "R0",
                       "box": box(cbook_x, cbook_y, wide_w, wide_h)})

    # soft blockages in the channels between macros
    blockages = []
    for pair in range(2):
        upper, lower = sbuf[2 * (1 - pair)], sbuf[2 * (1 - pair) + 1]
        x0, x1 = upper["box"][0], upper["box"][2]
        y0, y1 = lower["box"][3] + HALO, upper["box"][1] - HALO
        if y1 > y0:
            blockages.append(box(x0, y0, x1 - x0, y1 - y0))
    for row in (north, south):
        tiles = sorted(row, key=lambda t: t["box"][0])
        for first, second in zip(tiles, tiles[1:]):
            blockages.append(box(first["box"][2], first["box"][1], second["box"][0] - first["box"][2],
                                 first["box"][3] - first["box"][1]))
    if diode_rows is not None:
        blockages.append(diode_rows)

    # pins: sample stream and TAP on the west edge, clock and reset at mid-height, report on the east
    ports = top_ports(args.rtl)
    names = [p[0] for p in ports]
    missing = [n for n in names if base(n) not in WEST_UPPER + WEST_LOWER + WEST_MIDDLE + EAST]
    if missing:
        raise FloorplanError(f"no edge is assigned to the ports {missing}")
    middle_y = die_h / 2
    # A tile at the band's west end may reach past mid-height: the west pins
    # then start just above it.
    if snap(middle_y - EDGE_PIN_PITCH, 0.42) <= free["west"][0]:
        middle_y = free["west"][0] + 2 * EDGE_PIN_PITCH
    pins = []

    def column(group, edge, x, centre, upward):
        members = [n for g in group for n in names if base(n) == g]
        for index, name in enumerate(members):
            offset = (index + 1) * EDGE_PIN_PITCH if upward else -(index + 1) * EDGE_PIN_PITCH
            pins.append({"name": name, "edge": edge, "layer": "Metal3", "x": x,
                         "y": snap(centre + offset, 0.42)})

    pins.append({"name": "clk", "edge": "west", "layer": "Metal3", "x": 0.0, "y": snap(middle_y, 0.42)})
    pins.append({"name": "rst_n", "edge": "west", "layer": "Metal3", "x": 0.0,
                 "y": snap(middle_y - EDGE_PIN_PITCH, 0.42)})
    column(WEST_UPPER, "west", 0.0, middle_y + EDGE_PIN_PITCH, True)
    # The TAP sits above the sample stream, so that the west pins clear a tile
    # at the band's floor.
    upper = sum(1 for g in WEST_UPPER for n in names if base(n) == g)
    column(WEST_LOWER, "west", 0.0, middle_y + (upper + 2) * EDGE_PIN_PITCH, True)
    east = [n for g in EAST for n in names if base(n) == g]
    east_middle = (free["east"][0] + free["east"][1]) / 2
    column(EAST, "east", die_w, east_middle - len(east) * EDGE_PIN_PITCH / 2, True)
    for pin in pins:
        low, high = free[pin["edge"]]
        if not low < pin["y"] < high:
            raise FloorplanError(f"LANES = {lanes} does not fit: pin {pin['name']} at y = {pin['y']} um "
                                 f"lies beside a tile")

    # power: TopMetal1 straps alternating VDD and VSS; five pairs carry the north
    # pins at fixed places, and the rest fill the room between them at about the
    # regular pitch, off every macro and halo edge
    pairs = max(SUPPLY_PINS, int(core_w // STRAP_PAIR_PITCH))
    pitch = core_w / pairs
    straps = place_straps(core, pinned, pitch / 2, macros)
    # Rails in the strips beside the band's macros stop at the halo, and the
    # regular pitch leaves one net or both without a strap over them: each strip
    # gets VDD and VSS in turn at its own pitch, so that its rails stay short.
    spans = [(m["box"][0] - HALO, m["box"][2] + HALO) for m in macros if m["master"] == WIDE]
    # Each rail point lies at most half the pair pitch from a strap of its net
    # between two regular straps, and a strip's rails get the same reach.
    strips = []
    for a, b in free_strips(band_left, band_right, spans):
        if b - a < pitch:
            cover_strip(straps, a, b, pitch / 2, strips)
    straps.sort(key=lambda s: s["x"])
    check_straps(straps, macros, core)
    supply_pins = [{"net": s["net"], "layer": "TopMetal1",
                    "box": box(s["x"] - s["width"] / 2, die_h - PIN_LENGTH, s["width"], PIN_LENGTH)}
                   for s in straps if s["pin"]]

    plan = {
        "level": "tdec_top", "lanes": lanes, "die": [0.0, 0.0, die_w, die_h], "core": core,
        "macros": macros, "pins": pins, "soft_blockages": blockages, "hard_blockages": hard_blockages, "straps": straps,
        "supply_pins": supply_pins, "empty_slot": empty_slot,
        "band": [band_left, band_bottom, band_right, band_top],
        "figures": {"top_cell_area_um2": round(top_area, 1), "top_cells": top_cells,
                    "lane_cell_area_um2": lane_area, "macro_area_um2": round(macros_area, 1),
                    "utilisation": round(utilisation, 4), "core_um": [core_w, core_h]},
        "strips": strips,
    }
    band = band_density(plan)
    plan["band_density"] = band
    if band["planned"] > band["ceiling"]:
        raise FloorplanError(
            f"the band's own logic, {top_area * BAND_TREE_AND_REPAIR:.0f} um2 with {BAND_TREE_AND_REPAIR} for tree and "
            f"repair, fills {band['planned']:.1%} of its {band['free_rows_um2']} um2 of free rows, over the "
            f"ceiling of {BAND_DENSITY:.0%}")
    return plan


def supply_pin_places(die_w):
    """Centre lines of the pinned straps, west to east, as (net, x): the five
    VDD and VSS pairs at fixed fractions of the die's width, where the chip's
    taps land (Chugach-TDEC integration notes, Supplies). They follow the
    width alone; the macros move off them (clear_of_straps)."""
    half = PIN_PAIR_SPACING / 2
    places = []
    for pair in range(SUPPLY_PINS):
        centre = die_w * (2 * pair + 1) / (2 * SUPPLY_PINS)
        places.append(("VDD", round(centre - half, 2)))
        places.append(("VSS", round(centre + half, 2)))
    return places


def clear_of_straps(x, width, pinned, low, high):
    """The lower left x nearest to x, between low and high, at which no pinned
    strap lies across the macro's west or east edge or its halo's, with
    EDGE_CLEARANCE to spare."""
    offsets = (-HALO, 0.0, width, width + HALO)
    reach = MAIN_STRAP / 2 + EDGE_CLEARANCE

    def clear(at):
        return all(abs(at + offset - centre) >= reach - 1e-6 for _, centre in pinned for offset in offsets)

    candidates = [x] + [snap(centre + side * reach - offset, SITE_W, up=side > 0)
                        for _, centre in pinned for offset in offsets for side in (-1, 1)]
    candidates = [c for c in candidates if low - 1e-6 <= c <= high + 1e-6 and clear(c)]
    if not candidates:
        raise FloorplanError(f"no place for a macro {width:.2f} um wide between x = {low:.2f} and "
                             f"{high + width:.2f} um off the pinned supply straps")
    return min(candidates, key=lambda c: (abs(c - x), c))


def macro_edges(macros):
    """The x of every macro's west and east edge and of its halo's, with a name
    for messages. The straps run the die's full height, so each vertical edge
    lies across every strap's path."""
    edges = []
    for macro in macros:
        what = f"{macro['master']} {macro['name']} {macro['index']}"
        x0, x1 = macro["box"][0], macro["box"][2]
        edges += [(x0, f"the west edge of {what}"), (x1, f"the east edge of {what}"),
                  (round(x0 - HALO, 4), f"the west halo edge of {what}"),
                  (round(x1 + HALO, 4), f"the east halo edge of {what}")]
    return sorted(edges)


def crossed(x, width, edges, clearance=0.0):
    """The edges that lie inside a strap of this width centred at x, or closer
    than clearance to it."""
    return [(e, what) for e, what in edges if x - width / 2 - clearance < e < x + width / 2 + clearance]


def clear_of_edges(x, width, edges, low, high):
    """x, or the nearest centre line to it that keeps the strap EDGE_CLEARANCE
    from every edge, between low and high."""
    if not crossed(x, width, edges, EDGE_CLEARANCE):
        return x
    candidates = [round(e + side * (width / 2 + EDGE_CLEARANCE), 2) for e, _ in edges for side in (-1, 1)]
    candidates = [c for c in candidates if low <= c - width / 2 and c + width / 2 <= high
                  and not crossed(c, width, edges, EDGE_CLEARANCE - 1e-6)]
    if not candidates:
        raise FloorplanError(f"no place for a {width:g} um strap near x = {x:.2f} um off the macro and halo edges")
    return min(candidates, key=lambda c: (abs(c - x), c))


def place_straps(core, pinned, step, macros):
    """The pinned straps at their places, and between them, and between them and
    the core's sides, VDD and VSS in turn at about step apart. Each segment takes
    the count that keeps the nets in turn; a strap on a macro or halo edge moves
    to the nearest place off it."""
    left, right = core[0], core[2]
    edges = macro_edges(macros)
    straps = [{"net": net, "x": x, "width": MAIN_STRAP, "pin": True} for net, x in pinned]
    anchors = [(left - step / 2, None)] + [(x, net) for net, x in pinned] + [(right + step / 2, None)]
    other = {"VDD": "VSS", "VSS": "VDD"}
    for (a, net_a), (b, net_b) in zip(anchors, anchors[1:]):
        count = max(0, round((b - a) / step) - 1)
        if net_a and net_b:
            # VSS to VDD or VDD to VSS: the straps between come in pairs
            count = 2 * max(0, round(((b - a) / step - 1) / 2))
        for index in range(count):
            if net_a:
                net = other[net_a] if index % 2 == 0 else net_a
            else:
                net = other[net_b] if (count - 1 - index) % 2 == 0 else net_b
            x = clear_of_edges(round(a + (index + 1) * (b - a) / (count + 1), 2), STRAP, edges, left, right)
            straps.append({"net": net, "x": x, "width": STRAP, "pin": False})
    return sorted(straps, key=lambda s: s["x"])


def check_straps(straps, macros, core):
    """Review FR3-11: no TopMetal1 strap lies across a macro's or a halo's edge,
    where a via array would fall on a sliver (run R3b: 68 TopVia1 markers at
    the 28 um VSS strap 0.66 um over the codebook). Every strap lies in the
    core, at least STRAP_SPACING from the next."""
    edges = macro_edges(macros)
    faults = []
    ordered = sorted(straps, key=lambda s: s["x"])
    for strap in ordered:
        x, width = strap["x"], strap["width"]
        for edge, what in crossed(x, width, edges):
            faults.append(f"the {strap['net']} strap at x = {x:.2f} um ({width:g} um wide, "
                          f"{x - width / 2:.2f} to {x + width / 2:.2f} um) crosses {what} at {edge:.2f} um")
        if x - width / 2 < core[0] - 1e-6 or x + width / 2 > core[2] + 1e-6:
            faults.append(f"the {strap['net']} strap at x = {x:.2f} um leaves the core")
    for first, second in zip(ordered, ordered[1:]):
        gap = (second["x"] - second["width"] / 2) - (first["x"] + first["width"] / 2)
        if gap < STRAP_SPACING - 1e-6:
            faults.append(f"the straps at x = {first['x']:.2f} and {second['x']:.2f} um are {gap:.2f} um apart, "
                          f"under {STRAP_SPACING} um")
    if faults:
        raise FloorplanError(f"{len(faults)} fault(s) in the TopMetal1 straps: " + "; ".join(faults))


def union_area(boxes):
    """Area that the boxes cover together."""
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    ys = sorted({v for b in boxes for v in (b[1], b[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def band_density(plan):
    """The block's own cell density over its free rows, after scan and with the
    allowance for tree and repair."""
    left, bottom, right, top = plan["core"]

    def clipped(b):
        return [max(b[0], left), max(b[1], bottom), min(b[2], right), min(b[3], top)]

    kept = [clipped([m["box"][0] - HALO, m["box"][1] - HALO, m["box"][2] + HALO, m["box"][3] + HALO])
            for m in plan["macros"]]
    kept += [clipped(b) for b in plan.get("hard_blockages", [])]
    rows = (right - left) * (top - bottom) - union_area(kept)
    own = plan["figures"]["top_cell_area_um2"]
    return {"free_rows_um2": round(rows), "after_scan": round(own / rows, 4),
            "planned": round(own * BAND_TREE_AND_REPAIR / rows, 4), "ceiling": BAND_DENSITY}


# output

def write_outputs(plan, out):
    out.mkdir(parents=True, exist_ok=True)
    die, core = plan["die"], plan["core"]
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        "# Written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(str(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")

    lines = ["# Written by flow/floorplan.py", MACRO_QUERY]
    for macro in plan["macros"]:
        x, y = macro["box"][0], macro["box"][1]
        lines.append(f"place_macro -macro_name [macro_instance {macro['master']} {{{macro['name']}}} {macro['index']}] "
                     f"-location {{{x} {y}}} -orientation {macro['orient']}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Written by flow/floorplan.py", "set block [ord::get_db_block]"]
    for x0, y0, x1, y1 in plan["soft_blockages"]:
        lines.append(f"[odb::dbBlockage_create $block {to_dbu(x0)} {to_dbu(y0)} {to_dbu(x1)} {to_dbu(y1)}] setSoft")
    for x0, y0, x1, y1 in plan.get("hard_blockages", []):
        lines.append(f"odb::dbBlockage_create $block {to_dbu(x0)} {to_dbu(y0)} {to_dbu(x1)} {to_dbu(y1)}")
    (out / "blockages.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Written by flow/floorplan.py"]
    for pin in plan["pins"]:
        if pin["edge"] in ("west", "east"):
            size = "1.0 0.3"
        else:
            size = "0.3 1.0"
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                     f"-location {{{pin['x']} {pin['y']}}} -pin_size {{{size}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    if "straps" in plan:
        lines = ["# Written by flow/floorplan.py", "set ::tdec_straps {"]
        for strap in plan["straps"]:
            lines.append(f"  {{{strap['net']} {strap['x']} {strap['width']}}}")
        lines.append("}")
        lines.append("set ::tdec_supply_pins {")
        for pin in plan["supply_pins"]:
            lines.append(f"  {{{pin['net']} {' '.join(str(v) for v in pin['box'])}}}")
        lines.append("}")
        (out / "grid.tcl").write_text("\n".join(lines) + "\n")


# Macros are found by master and name pattern, the n-th in index order.
MACRO_QUERY = """proc macro_instance { master pattern index } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  set name [lindex [lsort -dictionary $names] $index]
  if { $name == "" } {
    utl::error FLW 3 "no instance $index of $master matching $pattern"
  }
  return $name
}"""


def to_dbu(value):
    return int(round(value * 1000))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="level", required=True)
    lane = sub.add_parser("lane", help="the tdec_lane tile")
    lane.add_argument("--stat", required=True, help="yosys stat -json of the synthesised lane")
    lane.add_argument("--rtl", required=True, help="rtl/tdec_lane.sv, for its ports")
    lane.add_argument("--tile-width", type=float, default=470.0, help="without --top-stat")
    lane.add_argument("--top-stat", help="yosys stat -json of the top level: the tile then spans a quarter of its core")
    lane.add_argument("--lanes", type=int, default=8)
    lane.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                      help="the block's fixed outline in um, with --top-stat; by default it follows from the utilisation")
    lane.add_argument("--utilisation", type=float, default=UTILISATION)
    lane.add_argument("--area-scale", type=float, default=1.0,
                      help="scales both levels' cell areas, for a trial outline of a smaller or larger netlist")
    lane.add_argument("--out", required=True, type=pathlib.Path)
    top = sub.add_parser("top", help="tdec_top")
    top.add_argument("--lanes", type=int, default=8)
    top.add_argument("--stat", required=True, help="yosys stat -json of the synthesised top level")
    top.add_argument("--tile", required=True, help="the lane's floorplan.json")
    top.add_argument("--rtl", required=True, help="rtl/tdec_top.sv, for its ports")
    top.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                     help="a fixed outline in um; by default it follows from the utilisation")
    top.add_argument("--utilisation", type=float, default=UTILISATION)
    top.add_argument("--area-scale", type=float, default=1.0,
                     help="scales the block's cell area, as --area-scale of the lane")
    top.add_argument("--codebook", choices=["middle", "top"], default="middle",
                     help="where the lying codebook stands: the band's middle (runs R1, R2), or its top with a "
                          "routing channel above it (trial CB1)")
    top.add_argument("--out", required=True, type=pathlib.Path)
    check = sub.add_parser("check", help="holds a block plan's TopMetal1 straps to check_straps (review FR3-11)")
    check.add_argument("plan", type=pathlib.Path, help="a tdec_top floorplan.json")
    args = parser.parse_args()
    try:
        if args.level == "check":
            plan = json.loads(args.plan.read_text())
            if "straps" not in plan or "macros" not in plan or "core" not in plan:
                raise FloorplanError(f"{args.plan}: no straps, macros or core")
            check_straps(plan["straps"], plan["macros"], plan["core"])
            print(f"{args.plan}: {len(plan['straps'])} straps clear of the {len(macro_edges(plan['macros']))} "
                  f"macro and halo edges of {len(plan['macros'])} macros, and {STRAP_SPACING} um or more apart")
            return
        plan = lane_floorplan(args) if args.level == "lane" else top_floorplan(args)
    except FloorplanError as error:
        sys.exit(f"floorplan.py: {error}")
    write_outputs(plan, args.out)
    figures = ", ".join(f"{k} {v}" for k, v in plan["figures"].items())
    die = plan["die"]
    print(f"{plan['level']}: die {die[2]} x {die[3]} um; {figures}")
    if plan["level"] == "tdec_top":
        band = plan["band_density"]
        print(f"tdec_top band: own logic in {band['free_rows_um2']} um2 of free rows, {band['after_scan']:.1%} "
              f"after scan, {band['planned']:.1%} with {BAND_TREE_AND_REPAIR} for tree and repair, "
              f"ceiling {band['ceiling']:.0%}")
        for strip in plan["strips"]:
            a, b = strip["strip_um"]
            clamp = f", clamped from {strip['pairs_needed']} by the room" if strip["clamped"] else ""
            print(f"tdec_top strip x = {a} to {b} um: {strip['pairs']} strap pairs{clamp}, farthest rail point "
                  f"{strip['farthest_um']} um from a strap of its net (reach {strip['reach_um']} um)")


if __name__ == "__main__":
    main()
