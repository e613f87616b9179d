#!/usr/bin/env python3
"""ECO 1: a trial netlist of the ECO, written in Verilog for the netlist tests only.

usage: trial_netlist.py FROZEN_NETLIST PATCHED_SYNTH OUT.v [--gates GROUP] [--flop GROUP]

This is not the ECO. The ECO is a script on the final database (eco/README.rst).
This script makes the same connections in a copy of the frozen final netlist of
tdec_top, so that the netlist tests (eco/eco1_tests.mk) can run on a netlist of
the ECO's shape before the ECO's own final.v exists:

- the spare group GROUP's (default spare_g06) nand_a takes the nets on the old
  RESET_B pins of u_dft.request_tck (a trst_n net) and of the sample-side
  synchroniser's stage2 (an rst_n net), and its inverter drives control_rst_n;
- RESET_B of every register that control_rst_n resets in the patched RTL's
  synthesis (PATCHED_SYNTH: the loads of the inverter after the NAND of trst_n
  and rst_n, matched by register name) moves to control_rst_n;
- the flop of spare group --flop (default spare_g05) becomes stage3: D from
  stage2's Q, CLK and RESET_B from stage2's, and every load of stage2's Q but
  the scan inputs moves to its Q.

The edit is checked: the registers must number 36 and each must be found, the
spare cells must be unused (inputs tied, no output), and stage2's Q must have
exactly one functional load. The first line of the output says that it was
generated, from which files.
"""

import argparse
import pathlib
import re
import sys

STATEMENT = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N"}


def parse(text):
    """instance -> (master, pins, span of the statement)"""
    cells = {}
    for match in STATEMENT.finditer(text):
        master, inst, body = match.group(2), match.group(3), match.group(4)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[inst] = (master, pins, match.span())
    return cells


def register(inst):
    return inst[1:].split("$", 1)[0] if inst.startswith("\\") and "$" in inst else None


def escaped(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("frozen")
    parser.add_argument("synth")
    parser.add_argument("out")
    parser.add_argument("--gates", default="spare_g06")
    parser.add_argument("--flop", default="spare_g05")
    args = parser.parse_args()

    # the registers on control_rst_n in the patched RTL's synthesis
    synth = parse(pathlib.Path(args.synth).read_text())
    nands = [pins["Y"] for inst, (master, pins, _) in synth.items()
             if master.startswith("sg13g2_nand2_") and {pins.get("A"), pins.get("B")} == {"trst_n", "rst_n"}]
    if len(nands) != 1:
        sys.exit(f"trial_netlist.py: {len(nands)} NAND2 of trst_n and rst_n in {args.synth}")
    inverters = [pins["Y"] for inst, (master, pins, _) in synth.items()
                 if master.startswith("sg13g2_inv_") and pins.get("A") == nands[0]]
    if len(inverters) != 1:
        sys.exit(f"trial_netlist.py: {len(inverters)} inverters after the NAND in {args.synth}")
    control = inverters[0]
    registers = sorted(register(inst) for inst, (master, pins, _) in synth.items()
                       if pins.get("RESET_B") == control)
    if len(registers) != 36 or None in registers:
        sys.exit(f"trial_netlist.py: {len(registers)} registers on {control} in {args.synth}, expected 36")

    text = pathlib.Path(args.frozen).read_text()
    cells = parse(text)
    by_register = {}
    for inst in cells:
        name = register(inst)
        if name:
            by_register.setdefault(name, []).append(inst)
    edits = {}   # instance -> {pin: new net}

    def one(name):
        found = by_register.get(name, [])
        if len(found) != 1:
            sys.exit(f"trial_netlist.py: register {name}: {len(found)} flops in {args.frozen}")
        return found[0]

    nand, inverter, flop = f"{args.gates}_nand_a", f"{args.gates}_inv", f"{args.flop}_flop"
    for spare in (nand, inverter, flop):
        if spare not in cells:
            sys.exit(f"trial_netlist.py: no spare cell {spare}")
        master, pins, _ = cells[spare]
        if OUTPUT_PINS & set(pins) or not all(re.fullmatch(r"spare_g\d+_(lo|hi)", net) for net in pins.values()):
            sys.exit(f"trial_netlist.py: {spare} is not an unused spare ({pins})")

    request = one("u_dft.request_tck")
    stage2 = one("u_dft.u_sync_sample_reset.stage2")
    trst_net = cells[request][1]["RESET_B"]
    rst_net = cells[stage2][1]["RESET_B"]
    nand_out, control_net, stage3_net = "eco1_trial_control_rst_b", "eco1_trial_control_rst_n", "eco1_trial_stage3"
    edits[nand] = {"A": trst_net, "B": rst_net, "Y": nand_out}
    edits[inverter] = {"A": nand_out, "Y": control_net}
    for name in registers:
        edits.setdefault(one(name), {})["RESET_B"] = control_net

    stage2_q = cells[stage2][1]["Q"]
    loads = [(inst, pin) for inst, (master, pins, _) in cells.items() for pin, net in pins.items()
             if net == stage2_q and pin not in OUTPUT_PINS and pin != "SCD"]
    if len(loads) != 1:
        sys.exit(f"trial_netlist.py: stage2's Q {stage2_q} has {len(loads)} functional loads: {loads}")
    edits[flop] = {"D": stage2_q, "CLK": cells[stage2][1]["CLK"], "RESET_B": rst_net, "Q": stage3_net}
    for inst, pin in loads:
        edits.setdefault(inst, {})[pin] = stage3_net

    # rewrite the statements, last first so that the spans hold
    pieces = []
    position = len(text)
    for inst in sorted(edits, key=lambda i: cells[i][2][0], reverse=True):
        master, pins, (start, end) = cells[inst]
        pins = dict(pins)
        pins.update(edits[inst])
        indent = re.match(r"\s*", text[start:end]).group(0)
        body = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
        pieces.append(text[end:position])
        pieces.append(f"{indent}{master} {escaped(inst)}({body});")
        position = start
    pieces.append(text[:position])
    edited = "".join(reversed(pieces))
    first_wire = re.search(r"^\s*wire\s", edited, re.M)
    declarations = "".join(f" wire {net};\n" for net in (nand_out, control_net, stage3_net))
    edited = edited[:first_wire.start()] + declarations + edited[first_wire.start():]
    header = (f"// Generated by eco/trial_netlist.py from {args.frozen} and {args.synth}:\n"
              f"// a trial of ECO 1's connections for the netlist tests, not the ECO\n")
    pathlib.Path(args.out).write_text(header + edited)
    print(f"trial_netlist: {nand} A {trst_net} B {rst_net}; {inverter} drives {control_net}, "
          f"RESET_B of {len(registers)} registers")
    print(f"trial_netlist: {flop} D {stage2_q} CLK {cells[stage2][1]['CLK']} RESET_B {rst_net}, "
          f"Q to {', '.join(f'{i}/{p}' for i, p in loads)}")


if __name__ == "__main__":
    main()
