#!/usr/bin/env python3
"""Area by unit and by kind from scripts/area/breakdown.tcl's stat.json."""
import argparse
import json
import re
import sys

KINDS = ["flops", "arith", "mux", "table", "buffers", "logic"]
TABLE_MODULES = ("tdec_trig_rom", "tdec_lane_phasor_table")
# carry-save rows and trees written out gate by gate in the RTL
ARITH_MODULES = ("tdec_lane_booth", "tdec_lane_compress")


def cell_kind(cell):
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_(s?df|dll|dlh|sdf)", cell):
        return "flops"
    if "gcp" in cell:
        return "flops"
    if re.match(r"sg13g2_(buf|inv|tie)", cell):
        return "buffers"
    return "logic"


def split_name(module, top):
    """Instance path and submodule kind of a module name."""
    name = module.lstrip("\\")
    kind = None
    for suffix in ("_arith", "_mux", "_table"):
        if name.endswith(suffix):
            kind = suffix[1:]
            name = name[: -len(suffix)]
            break
    base, _, path = name.partition("$")
    if not path:
        path = top
    return base, path, kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--rst", action="store_true", help="a reStructuredText list-table")
    args = parser.parse_args()

    data = json.load(open(args.stat))
    text = open(args.liberty).read()
    areas = {m.group(1): float(m.group(2)) for m in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text)}
    units = {}
    for module, entry in data["modules"].items():
        base, path, sub = split_name(module, args.top)
        parts = path.split(".")
        unit = ".".join(parts[1 : 1 + args.depth]) if len(parts) > 1 else "(glue)"
        row = units.setdefault(unit, {k: [0, 0.0] for k in KINDS})
        for cell, count in entry["num_cells_by_type"].items():
            if not cell.startswith(("sg13g2_", "RM_")):
                continue
            kind = cell_kind(cell)
            if kind == "macro":
                continue
            if cell not in areas:
                sys.exit(f"no area for {cell}")
            if kind == "logic" or (kind == "buffers" and not cell.startswith("sg13g2_buf")):
                if base in TABLE_MODULES:
                    kind = "table"
                elif base in ARITH_MODULES:
                    kind = "arith"
                elif sub in ("arith", "mux"):
                    kind = sub
            row[kind][0] += count
            row[kind][1] += count * areas[cell]
    total = {k: [0, 0.0] for k in KINDS}
    lines = []
    for unit, row in sorted(units.items(), key=lambda item: -sum(v[1] for v in item[1].values())):
        for k in KINDS:
            total[k][0] += row[k][0]
            total[k][1] += row[k][1]
        lines.append((unit, row))
    lines.append(("total", total))
    header = ["Unit", "Cells", "Area um2"] + [f"{k} um2" for k in KINDS] + ["Flops"]
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - " + "\n     - ".join(header))
    else:
        print("| " + " | ".join(header) + " |")
        print("|---" * len(header) + "|")
    for unit, row in lines:
        cells = sum(v[0] for v in row.values())
        area = sum(v[1] for v in row.values())
        fields = [unit, f"{cells:,}", f"{area:,.0f}"] + [f"{row[k][1]:,.0f}" for k in KINDS] + [f"{row['flops'][0]:,}"]
        if args.rst:
            fields[0] = f"``{unit}``" if unit not in ("total", "(glue)") else unit
            print("   * - " + "\n     - ".join(fields))
        else:
            print("| " + " | ".join(fields) + " |")

if __name__ == "__main__":
    main()
