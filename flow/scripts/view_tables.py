#!/usr/bin/env python3
"""Merge timing views of one tile, written at several input transitions, into
one view whose checks and clock-to-output delays follow the edges that the
top delivers.

write_timing_model takes every check at the one transition that the session
gives each input port, and every clock-to-output delay at the one transition
of the clock port. The top drives the tile's data inputs with edges from a few
picoseconds to a few nanoseconds (run R1: median 0.63 ns, 90% under 1.69 ns at
the slow corner) and its clock ports with 0.08 to 0.36 ns, and the tile's input
buffers and first clock buffer slow down with them. flow/scripts/write_views.tcl
therefore writes the view on a grid of data and clock transitions, and this
script puts the numbers side by side:

- setup, hold, recovery and removal: a table over constrained_pin_transition
  (the data pin) and related_pin_transition (the clock pin);
- clock-to-output delay and transition: a table over input_net_transition
  (the clock pin) and total_output_net_capacitance (the index of the view);
- the clock tree's insertion (min and max_clock_tree_path) stays a number, at
  the smallest clock transition.

write_timing_model leaves out the SDC's on-chip derates. With --derates, each
setup or recovery check (and each hold or removal check) of a pin is raised at
every point of the grid by the derated minus the nominal slack of that pin's
rising or falling edge, as write_views.tcl read it: lines of
"DATA,CLOCK PIN slack_max_rise|slack_max_fall|slack_min_rise|slack_min_fall DELTA".

usage: view_tables.py [--derates FILE] OUT.lib DATA,CLOCK:FILE.lib [DATA,CLOCK:FILE.lib ...]
The grid must be complete, and the files may differ only in the numbers of
those groups and in the library's name; anything else is an error.
"""
import re
import sys

CHECK_TEMPLATE = "tdec_check_transition"
DELAY_TEMPLATE = "tdec_clock_transition_load"
CHECK = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$")
DELAY = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\) \{$")
INDEX = re.compile(r'^(\s*)index_1\("([^"]+)"\);$')
VALUE = re.compile(r'^(\s*)values\("([^"]+)"\);$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TYPE = re.compile(r"^\s*timing_type : (\w+);$")
# the slack that moves each kind of check, by the data pin's edge
SIDE = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}


def fail(text):
    sys.exit(f"view_tables: {text}")


def read_derates(path):
    deltas = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[2].startswith(("slack_max_", "slack_min_")):
            fail(f"{path} line {number} is no derate line: {line.strip()}")
        data, clock = (float(word) for word in words[0].split(","))
        try:
            delta = float(words[3])
        except ValueError:
            fail(f"{path} line {number} has no number: {line.strip()}")
        deltas[((data, clock), words[1], words[2])] = delta
    if not deltas:
        fail(f"{path} holds no derate line")
    return deltas


def main(argv):
    deltas = None
    if len(argv) > 2 and argv[1] == "--derates":
        deltas = read_derates(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 3:
        sys.exit(__doc__)
    out = argv[1]
    runs = {}
    for arg in argv[2:]:
        grid, path = arg.split(":", 1)
        data, clock = (float(word) for word in grid.split(","))
        if (data, clock) in runs:
            fail(f"the transitions {grid} are given twice")
        runs[(data, clock)] = open(path).read().split("\n")
    datas = sorted({data for data, _ in runs})
    clocks = sorted({clock for _, clock in runs})
    for data in datas:
        for clock in clocks:
            if (data, clock) not in runs:
                fail(f"no view at data {data} ns and clock {clock} ns")
    base = runs[(datas[0], clocks[0])]
    for key, lines in runs.items():
        if len(lines) != len(base):
            fail(f"the view at {key} has {len(lines)} lines, not {len(base)}")
    keys = [(data, clock) for data in datas for clock in clocks]

    def values(number):
        found = {}
        for key in keys:
            match = VALUE.match(runs[key][number])
            if not match:
                fail(f"line {number + 1} is no values line in the view at {key}")
            found[key] = match.group(2)
        return found

    data_index = ", ".join(f"{data:.5f}" for data in datas)
    clock_index = ", ".join(f"{clock:.5f}" for clock in clocks)
    load_index = None
    merged = []
    checks = delays = derated = 0
    pin = kind = None
    number = 0
    while number < len(base):
        line = base[number]
        if PIN.match(line):
            pin = PIN.match(line).group(1)
        if TYPE.match(line):
            kind = TYPE.match(line).group(1)
        check = CHECK.match(line)
        delay = DELAY.match(line)
        if check:
            found = values(number + 1)
            indent = VALUE.match(base[number + 1]).group(1)
            side = SIDE.get((kind or "").split("_")[0])
            if deltas is not None and side is not None:
                moved = False
                for key in keys:
                    delta = deltas.get((key, pin, f"slack_{side}_{check.group(2)}"))
                    if delta is not None:
                        found[key] = f"{float(found[key]) + delta:.5f}"
                        moved = True
                derated += moved
            rows = []
            for data in datas:
                row = [found[(data, clock)] for clock in clocks]
                if any("," in word for word in row):
                    fail(f"line {number + 2} is already a table")
                rows.append('"' + ", ".join(row) + '"')
            merged += [f"{check.group(1)}{check.group(2)}_constraint({CHECK_TEMPLATE}) {{",
                       f'{indent}index_1("{data_index}");',
                       f'{indent}index_2("{clock_index}");',
                       f"{indent}values({', '.join(rows)});"]
            checks += 1
            number += 2
            continue
        if delay:
            index = INDEX.match(base[number + 1])
            if not index:
                fail(f"line {number + 2} is no index")
            if load_index is None:
                load_index = index.group(2)
            elif index.group(2) != load_index:
                fail(f"line {number + 2} has another load index")
            found = values(number + 2)
            indent = index.group(1)
            rows = []
            for clock in clocks:
                row = {found[(data, clock)] for data in datas}
                if len(row) != 1:
                    fail(f"line {number + 3}: a clock-to-output delay changes with the data's transition")
                rows.append('"' + row.pop() + '"')
            merged += [f"{delay.group(1)}{delay.group(2)}({DELAY_TEMPLATE}) {{",
                       f'{indent}index_1("{clock_index}");',
                       f'{indent}index_2("{load_index}");',
                       f"{indent}values({', '.join(rows)});"]
            delays += 1
            number += 3
            continue
        if not line.startswith("library (") and any(runs[key][number] != line for key in keys):
            # the clock tree's insertion, a number that follows the clock's transition
            if VALUE.match(line) and "scalar" in base[number - 1] and "cell_" in base[number - 1]:
                merged.append(line)
                number += 1
                continue
            fail(f"line {number + 1} differs between the views: {line.strip()}")
        merged.append(line)
        number += 1
    if checks == 0 or delays == 0:
        fail(f"{checks} checks and {delays} delays: not a tile's view")
    templates = [
        f"  lu_table_template({CHECK_TEMPLATE}) {{",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        f'    index_1("{data_index}");',
        f'    index_2("{clock_index}");',
        "  }",
        f"  lu_table_template({DELAY_TEMPLATE}) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{clock_index}");',
        f'    index_2("{load_index}");',
        "  }",
    ]
    for position, line in enumerate(merged):
        if line.strip().startswith("lu_table_template("):
            merged[position:position] = templates
            break
    else:
        fail("no table template in the view")
    with open(out, "w") as stream:
        stream.write("\n".join(merged))
    if deltas is not None and derated == 0:
        fail("no check took a derate")
    print(f"view_tables: {checks} checks over {len(datas)} data and {len(clocks)} clock transitions"
          f"{f' ({derated} derated)' if deltas is not None else ''}, "
          f"{delays} delays over {len(clocks)} clock transitions, in {out}")


if __name__ == "__main__":
    main(sys.argv)
