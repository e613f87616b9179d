#!/usr/bin/env python3
"""Antenna ratios on a filled GDS by the kit's deck, with diodes under
0.16 um2 and driver diffusion that only a higher metal joins not counted."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# the kit's deck credits a driver joined by any metal, which hides gates
# behind a hardened tile's pins; these edits take that credit away
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def write_deck(kit_deck, out_deck):
    text = open(kit_deck).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"antenna_strict: '{old}' found {text.count(old)} times in {kit_deck}, expected once")
        text = text.replace(old, new)
    script_dir = re.compile(r"^ *script_dir = .*$", re.M)
    if len(script_dir.findall(text)) != 1:
        sys.exit(f"antenna_strict: no single script_dir line in {kit_deck}")
    text = script_dir.sub(f"script_dir = '{os.path.dirname(kit_deck)}'", text)
    with open(out_deck, "w") as out:
        out.write(text)


def read_report(report):
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna_strict: no items section in {report}")
    gates = {}
    for item in items.findall("item"):
        category = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values").findall("value")]
        if not values or not values[0].startswith("polygon: "):
            sys.exit(f"antenna_strict: item of {category} without a polygon")
        ratios = {}
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if not match:
                sys.exit(f"antenna_strict: unparsed value '{value}'")
            if match.group(1) != "has_diode":
                ratios[match.group(1)] = float(match.group(2))
        if not ratios:
            sys.exit(f"antenna_strict: item of {category} without a ratio")
        cell = item.find("cell")
        if cell is None or not cell.text:
            sys.exit(f"antenna_strict: item of {category} without a cell")
        # an item in a child cell is in that cell's coordinates and holds for each of its copies
        gate = gates.setdefault((cell.text, values[0][len("polygon: "):]), {"ratio": 0.0, "categories": []})
        gate["ratio"] = max(gate["ratio"], max(ratios.values()))
        gate["categories"].append(category)
    return gates


def copies(gds, top, cells):
    """{cell: how many times it stands in top}, for the cells named."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"antenna_strict: no cell {top} in {gds}")
    count = {top_cell.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for inst in layout.cell(index).each_inst():
            child = inst.cell_index
            count[child] = count.get(child, 0) + count[index] * inst.size()
    result = {}
    for name in cells:
        cell = layout.cell(name)
        if cell is None or cell.cell_index() not in count:
            sys.exit(f"antenna_strict: cell {name} of the report does not stand in {top}")
        result[name] = count[cell.cell_index()]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--report", help="read this report, run nothing")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    # KLayout takes a relative report path from the input's folder
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    report = args.report
    if report is None:
        kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        deck = os.path.join(args.out, "antenna_strict.drc")
        write_deck(kit_deck, deck)
        report = os.path.join(args.out, "antenna_strict.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        with open(os.path.join(args.out, "klayout.log"), "w") as log:
            run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                                  "-rd", f"report={report}", "-rd", f"threads={args.threads}"], stdout=log, stderr=subprocess.STDOUT)
        if run.returncode != 0 or not os.path.exists(report):
            sys.exit(f"antenna_strict: klayout failed ({run.returncode}), see {args.out}/klayout.log")

    gates = read_report(report)
    children = sorted({cell for cell, _ in gates if cell != args.top})
    number = copies(args.gds, args.top, children) if children else {}
    number[args.top] = 1
    over = sum(number[cell] for (cell, _), gate in gates.items() if gate["ratio"] > args.limit)
    listed = sum(number[cell] for cell, _ in gates)
    for (cell, poly), gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        where = f"in {cell} ({number[cell]} copies), its own coordinates" if cell != args.top else f"in {cell}"
        print(f"antenna_strict: gate ({poly}) {where}: ratio {gate['ratio']:.1f}, {', '.join(sorted(set(gate['categories'])))}")
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} antenna_strict: {over} gate shapes over {args.limit:g}, {listed} listed, copies counted ({report})")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
