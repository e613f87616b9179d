#!/usr/bin/env python3
"""ECO 1: give the patched RTL's synthesis release 1.3's name for the gate
that takes the scan chain's end into the TAP's tdo register.

Sign-off's [[inserted]] holds a pin by one name in both netlists. In the
layout that gate is release 1.3's a21oi (NAME, its A1 test mode through a
buffer, its A2 the chain's end). Synthesis names its gates anew: the patched
synthesis calls the same gate otherwise (its A2 is the last lane's scan
output), and NAME there is another gate. This swaps the two instance names in
the synthesised netlist. It changes no connection, so the netlist's function
is the same, and sign-off's rtl check proves it against the patched RTL.

It fails unless exactly one gate matches and NAME is in the netlist.

  eco1_names.py SYNTH_IN SYNTH_OUT --name _54461_ --chain-end '\\lane_scan[8] '
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\S+)\s+\($", re.M)


def instances(text):
    """(master, name, start, end, pins) for every cell instance in a Yosys netlist."""
    result = []
    for found in INSTANCE.finditer(text):
        master, name = found.group(2), found.group(3)
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        end = text.index(");", found.end())
        pins = dict(re.findall(r"\.(\w+)\(([^()]*(?:\[[^\]]*\])?[^()]*)\)", text[found.end():end]))
        result.append((master, name, found.start(3), found.end(3), {k: v.strip() for k, v in pins.items()}))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("synth_in")
    parser.add_argument("synth_out")
    parser.add_argument("--name", required=True, help="the layout's name of the gate")
    parser.add_argument("--chain-end", required=True, help="the synthesis's net of the last lane's scan output")
    parser.add_argument("--test-mode", default="test_mode")
    args = parser.parse_args()
    text = open(args.synth_in).read()
    cells = instances(text)
    # nets that carry test mode: the register's output and buffers of it
    test_nets = {args.test_mode}
    grew = True
    while grew:
        grew = False
        for master, _, _, _, pins in cells:
            if re.search(r"_buf_\d+$", master) and pins.get("A") in test_nets and pins.get("X") not in test_nets:
                test_nets.add(pins["X"])
                grew = True
    gates = [cell for cell in cells if re.search(r"_a21oi_\d+$", cell[0])
             and cell[4].get("A1") in test_nets and cell[4].get("A2") == args.chain_end.strip()]
    if len(gates) != 1:
        sys.exit(f"eco1_names: {len(gates)} a21oi gates with A1 on test mode and A2 on {args.chain_end!r}, not 1")
    gate = gates[0]
    holders = [cell for cell in cells if cell[1] == args.name]
    if len(holders) != 1:
        sys.exit(f"eco1_names: {len(holders)} instances named {args.name} in {args.synth_in}, not 1")
    holder = holders[0]
    if holder is gate:
        print(f"eco1_names: {gate[0]} {gate[1]} already has the name")
        open(args.synth_out, "w").write(text)
        return
    # swap the two names, the later one first so that offsets stay valid
    edits = sorted([(gate[2], gate[3], args.name), (holder[2], holder[3], gate[1])], reverse=True)
    for start, end, name in edits:
        text = text[:start] + name + text[end:]
    open(args.synth_out, "w").write(text)
    print(f"eco1_names: {gate[0]} {gate[1]} is now {args.name}; {holder[0]} {args.name} is now {gate[1]}")


if __name__ == "__main__":
    main()
