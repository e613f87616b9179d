#!/usr/bin/env python3
"""Every standard cell lies within 150 um of a spare-cell group's centroid."""

import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout  # noqa: E402

NAME = "check_spare_distance"
TIE_MASTER = re.compile(r"tie(hi|lo)")
FLOP_MASTER = re.compile(r"_s?df")
MUX_MASTER = re.compile(r"_mux")


def parser():
    result = argparse.ArgumentParser(
        description=__doc__,
        epilog="Spares are named PREFIX + gNN + _ + function (spare_g12_nand). The cells that share gNN "
               "form a group, which holds a flop, a mux and a gate with every input tied. A hardened "
               "tile's cells and groups join the level's, moved as the instance is placed and oriented.")
    result.add_argument("odb", help="placed or routed database")
    result.add_argument("--radius-um", type=float, default=150.0)
    result.add_argument("--prefix", default="spare_")
    result.add_argument("--exclude", default="",
                        help="comma-separated group numbers of this level (6,8) that an ECO has used: they "
                             "count as no group, and their cells' inputs need not be tied")
    layout.add_tile_arguments(result)
    return result


def input_tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    if net.getSigType() in ("POWER", "GROUND"):
        return True
    if net.getBTerms():
        return False
    drivers = [other for other in net.getITerms()
               if other.getIoType() == "OUTPUT" and other.getInst().getName() != iterm.getInst().getName()]
    return bool(drivers) and all(TIE_MASTER.search(other.getInst().getMaster().getName()) for other in drivers)


def spare_function(master_name):
    if TIE_MASTER.search(master_name):
        return "tie"
    if FLOP_MASTER.search(master_name):
        return "flop"
    if MUX_MASTER.search(master_name):
        return "mux"
    return "gate"


def read_level(block, prefix, exclude=()):
    """Standard-cell centres, spare groups and faults of one database, in its own microns.
    Groups whose numbers are in exclude are left out."""
    spare = re.compile(rf"^(?:.*/)?{re.escape(prefix)}g(\d+)_")
    cells = []
    groups = {}
    faults = []
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if layout.cell_class(master) != "cell":
            continue
        if not layout.is_placed(inst):
            unplaced.append(inst.getName())
            continue
        centre = layout.centre_um(block, inst)
        cells.append((inst.getName(), centre))
        found = spare.match(inst.getName())
        if not found:
            continue
        if int(found.group(1)) in exclude:
            continue
        group = groups.setdefault(int(found.group(1)), {"centres": [], "functions": set()})
        group["centres"].append(centre)
        group["functions"].add(spare_function(master.getName()))
        loose = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                 if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")
                 and not input_tied(iterm)]
        if loose:
            faults.append(f"{inst.getName()} inputs {','.join(loose)} not tied")
    if unplaced:
        faults.append(f"{len(unplaced)} cells not placed ({layout.listed(unplaced)})")
    for number, group in sorted(groups.items()):
        missing = {"flop", "mux", "gate"} - group["functions"]
        if missing:
            faults.append(f"group g{number} has no {'/'.join(sorted(missing))}")
    centroids = {number: (sum(x for x, _ in group["centres"]) / len(group["centres"]),
                          sum(y for _, y in group["centres"]) / len(group["centres"]))
                 for number, group in groups.items()}
    return cells, centroids, faults


def placer(top, inst, tile):
    """Maps a point of the tile's database, in microns, into the top's, in microns."""
    import odb
    tile_die = tile.getDieArea()
    width = layout.microns(tile, tile_die.dx())
    height = layout.microns(tile, tile_die.dy())
    master = inst.getMaster()
    if (abs(width - layout.microns(top, master.getWidth())) > 0.01
            or abs(height - layout.microns(top, master.getHeight())) > 0.01):
        raise layout.CheckError(
            f"tile database of {master.getName()} is {width:.2f} x {height:.2f} um, its master "
            f"{layout.microns(top, master.getWidth()):.2f} x {layout.microns(top, master.getHeight()):.2f} um")
    transform = inst.getTransform()
    scale = top.getDbUnitsPerMicron()
    left = layout.microns(tile, tile_die.xMin())
    bottom = layout.microns(tile, tile_die.yMin())

    def place(point):
        mapped = odb.Point(round((point[0] - left) * scale), round((point[1] - bottom) * scale))
        transform.apply(mapped)
        return (mapped.x() / scale, mapped.y() / scale)
    return place


def judge(args):
    top = layout.load_block(args.odb)
    tiles = layout.placed_tiles(top, args)
    try:
        exclude = {int(number) for number in args.exclude.split(",") if number.strip()}
    except ValueError:
        raise layout.CheckError(f"--exclude takes group numbers, not {args.exclude!r}")
    cells, centroids, faults = read_level(top, args.prefix, exclude)
    spare = re.compile(rf"^{re.escape(args.prefix)}g(\d+)_")
    present = {int(found.group(1)) for found in (spare.match(inst.getName()) for inst in top.getInsts()) if found}
    unknown = sorted(exclude - present)
    if unknown:
        raise layout.CheckError(f"--exclude names groups that {args.odb} does not hold: {unknown}")
    groups = [(f"g{number}", centre) for number, centre in centroids.items()]
    levels = {}
    for inst, tile in tiles:
        master = inst.getMaster().getName()
        if master not in levels:
            levels[master] = read_level(tile, args.prefix)
            faults.extend(f"{master}: {fault}" for fault in levels[master][2])
        tile_cells, tile_centroids, _ = levels[master]
        place = placer(top, inst, tile)
        cells.extend((f"{inst.getName()}/{cell}", place(centre)) for cell, centre in tile_cells)
        groups.extend((f"{inst.getName()}/g{number}", place(centre)) for number, centre in tile_centroids.items())

    if not groups:
        raise layout.CheckError(f"no spare group named {args.prefix}gNN_* in {args.odb}")
    if not cells:
        raise layout.CheckError(f"no placed standard cells in {args.odb}")

    far = []
    worst = (0.0, "", "")
    for cell, (x, y) in cells:
        nearest, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in groups)
        if nearest > worst[0]:
            worst = (nearest, cell, group)
        if nearest > args.radius_um:
            far.append(cell)
    if far:
        faults.append(f"{len(far)} cells beyond {args.radius_um:g} um ({layout.listed(far)})")
    for fault in faults:
        print(f"  {fault}")
    summary = (f"farthest cell {worst[0]:.1f} um from a spare group (limit {args.radius_um:g} um): "
               f"{worst[1]} to {worst[2]}; {len(cells)} cells, {len(groups)} groups, {len(tiles)} tiles included"
               + (f"; groups {','.join(str(number) for number in sorted(exclude))} left out" if exclude else ""))
    if faults:
        return False, f"{summary}; {faults[0]}" + (f" and {len(faults) - 1} more faults" if len(faults) > 1 else "")
    return True, summary


if __name__ == "__main__":
    layout.run(NAME, parser(), judge)
