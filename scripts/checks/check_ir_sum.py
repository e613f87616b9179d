#!/usr/bin/env python3
"""The top level's static IR drop plus a tile's own stays within the block's budget."""

import argparse
import json
import re
import sys

NAME = "check_ir_sum"
# Sign-off's power check at the top writes this note for each hardened block
# whose instances it gives its own run's power; its ir check draws the same
# power at each copy's supply pins.
TILE_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")
RAIL_ITEM = re.compile(r"drop/(\S+)$")
RAIL_TEXT = re.compile(r"\s*([0-9.]+) %")


def parser():
    result = argparse.ArgumentParser(
        description=__doc__,
        epilog="Each level's drop is the figure ir_drop_pct of its sign-off report, the worse of its "
               "supply nets. The drops add, since a tile's cells hang below the top level's grid. "
               "The top's figure must carry the tiles' current: its power check must count each "
               "tile with the power of the tile's own report, within 1%.")
    result.add_argument("--top", default="build/signoff/tdec_top/report.json")
    result.add_argument("--lane", default="build/signoff/tdec_lane/report.json")
    # 2% per rail at 1.25 times peak-load power is 1.6% at peak-load power.
    result.add_argument("--limit-pct", type=float, default=1.6)
    return result


def read(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ValueError(f"can't read {path}: {error.strerror}") from error
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is no JSON: {error}") from error
    if not isinstance(report, dict):
        raise ValueError(f"{path} is no sign-off report")
    return report


def figure(report, path, name):
    figures = report.get("figures")
    value = figures.get(name) if isinstance(figures, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ValueError(f"{path} has no figure {name}")
    return value


def check(report, path, name):
    checks = report.get("checks")
    found = checks.get(name) if isinstance(checks, dict) else None
    if not isinstance(found, dict):
        raise ValueError(f"{path} has no {name} check")
    return found


def rails(report, path):
    """Each supply net's drop in %, from the ir check's drop/NET items."""
    result = {}
    for item in check(report, path, "ir").get("items") or []:
        rail = RAIL_ITEM.match(str(item.get("name", "")))
        if not rail:
            continue
        value = RAIL_TEXT.match(str(item.get("text", "")))
        if not value:
            raise ValueError(f"{path}: unparsed item {item.get('name')}: {item.get('text')!r}")
        result[rail.group(1)] = float(value.group(1))
    if not result:
        raise ValueError(f"{path} has no drop/NET item in its ir check")
    return result


def tile_mw(report, path, tile):
    """The power that the top's power (and so its ir) check gives each copy of the tile."""
    for note in check(report, path, "power").get("notes") or []:
        found = TILE_NOTE.search(str(note))
        if found and found.group(1) == tile:
            return float(found.group(2))
    raise ValueError(f"{path} draws no current for {tile}: its power check does not count it "
                     f"with its own run's power")


def main():
    try:
        args = parser().parse_args()
    except SystemExit as end:
        if end.code:
            print(f"FAIL {NAME}: bad command line")
        raise
    try:
        top_report = read(args.top)
        lane_report = read(args.lane)
        top = figure(top_report, args.top, "ir_drop_pct")
        lane = figure(lane_report, args.lane, "ir_drop_pct")
        top_name = top_report.get("name", "?")
        lane_name = lane_report.get("top") or lane_report.get("name", "?")
        top_rails = rails(top_report, args.top)
        lane_rails = rails(lane_report, args.lane)
        lane_power = figure(lane_report, args.lane, "power_mw")
        counted = tile_mw(top_report, args.top, lane_name)
    except ValueError as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    problems = []
    if abs(counted - lane_power) > 0.01 * lane_power:
        problems.append(f"{top_name} counts each {lane_name} with {counted:g} mW, "
                        f"its own report gives {lane_power:.3f} mW")
    missing = sorted(set(top_rails) ^ set(lane_rails))
    if missing:
        problems.append(f"supply nets not at both levels: {', '.join(missing)}")
    total = top + lane
    if total > args.limit_pct + 1e-9:
        problems.append("over the limit")
    per_rail = ", ".join(f"{rail} {top_rails[rail] + lane_rails[rail]:.3f}%"
                         for rail in sorted(set(top_rails) & set(lane_rails)))
    print(f"{'FAIL' if problems else 'PASS'} {NAME}: IR drop {total:.3f}% "
          f"({top_name} {top:.3f}% with each {lane_name} at {counted:g} mW + {lane_name} {lane:.3f}%, "
          f"limit {args.limit_pct:g}%); by rail {per_rail}"
          + (f"; {'; '.join(problems)}" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
