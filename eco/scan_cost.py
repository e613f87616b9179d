#!/usr/bin/env python3
"""ECO 1: what the ECO costs in scan coverage, counted from the two netlists of tdec_top.

usage: scan_cost.py FROZEN_NETLIST ECO_NETLIST [--lane LANE_NETLIST]

Fault model: a stuck-at-0 and a stuck-at-1 fault on each connected pin of a
logic cell (tie cells and unused spare cells left out). In test mode the tester
holds rst_n and trst_n at 1 (Chugach-TDEC design for test), and test_mode is 1.
A fault is reached by the chains when a scan pattern can set its pin to the
other value and carry the difference to a scan flop or to the chain itself.

The script finds every cell whose connections differ between the netlists and
classifies each, or exits 1 where it cannot:

- a used spare flop: a scan flop (SCD pin) is refused. Each load of its Q must
  be masked in test mode: the A_N pin of a nand2b whose B is test_mode through
  an inverter (and buffers). Then none of its pins' faults is reached.
- used spare gates (NAND2, NOR2, inverter) whose inputs come from rst_n, trst_n
  and tie cells (through buffers and other such gates): each pin holds a known
  value in test mode. Its stuck-at fault at that value is not reached. The other
  one is reached when it changes the gates' outputs down to test_mode's reset,
  since the chains then do not shift (the chain flush fails). The gates may fan
  out as a tree (one NAND2 into several inverting branches); a fault whose
  change does not reach test_mode's reset is counted as not reached.
- a rewired RESET_B pin: reached as before when the old and the new net both
  hold 1 in test mode (the faults of the pin itself do not change).
- a rewired input masked in test mode both before and after: no change.
- a net of the frozen netlist that loses all its loads: its driver's output
  faults are counted as no longer reached.
Prints each cell, the counts and the share of all pin faults of the block (and
of the tiles with --lane).
"""

import argparse
import pathlib
import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+|tdec_lane|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|clkbuf)_\d+$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, inst, body in STATEMENT.findall(pathlib.Path(path).read_text()):
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[inst] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def source(self, net):
        """The net ahead of buffers."""
        for _ in range(1000):
            found = self.driver.get(net)
            if found is None or not BUFFER.match(self.cells[found[0]][0]):
                return net
            net = self.cells[found[0]][1]["A"]
        sys.exit(f"scan_cost.py: buffer loop at {net}")

    def pin_faults(self):
        count = 0
        for inst, (master, pins) in self.cells.items():
            if not master.startswith("sg13g2_") or master.startswith("sg13g2_tie"):
                continue
            if inst.startswith("spare_") and all(re.fullmatch(r"spare_g\d+_(lo|hi)", n) for n in pins.values()):
                continue
            count += 2 * len(pins)
        return count


def gate_value(master, inputs):
    """The output of a NAND2, NOR2, AND2 or inverter for the input values, else None."""
    if master.startswith("sg13g2_inv_"):
        return 1 - inputs["A"]
    if master.startswith("sg13g2_nand2_"):
        return 1 - (inputs["A"] & inputs["B"])
    if master.startswith("sg13g2_nor2_"):
        return 1 - (inputs["A"] | inputs["B"])
    if master.startswith("sg13g2_and2_"):
        return inputs["A"] & inputs["B"]
    return None


def test_mode_value(netlist, net, depth=0):
    """The value of net in test mode when it is set by rst_n, trst_n, tie cells and gates of them, else None."""
    net = netlist.source(net)
    if net in ("rst_n", "trst_n"):
        return 1
    found = netlist.driver.get(net)
    if found is None or depth > 4:
        return None
    master, pins = netlist.cells[found[0]]
    if master.startswith("sg13g2_tielo"):
        return 0
    if master.startswith("sg13g2_tiehi"):
        return 1
    inputs = {pin: test_mode_value(netlist, pins[pin], depth + 1) for pin in ("A", "B") if pin in pins}
    if None in inputs.values():
        return None
    return gate_value(master, inputs)


def reset_when_flipped(netlist, net, gates, values, depth=0):
    """The RESET_B loads that change value when net takes the other value than in test mode.

    The change passes through the gates (used spares) whose other inputs hold their
    test-mode values; a gate whose output does not change stops it."""
    targets = []
    for load, pin in netlist.loads.get(net, []):
        if pin == "RESET_B":
            targets.append(load)
        elif load in gates and depth < 8:
            master, pins = netlist.cells[load]
            inputs = {p: values[load][p] for p in ("A", "B") if p in pins}
            flipped = dict(inputs, **{pin: 1 - inputs[pin]})
            if gate_value(master, flipped) != gate_value(master, inputs):
                targets += reset_when_flipped(netlist, pins["Y"], gates, values, depth + 1)
    return targets


def masked(netlist, inst, pin):
    """True when the pin is A_N of a nand2b whose B is test_mode through an inverter."""
    master, pins = netlist.cells[inst]
    if not (master.startswith("sg13g2_nand2b_") and pin == "A_N"):
        return False
    found = netlist.driver.get(netlist.source(pins["B"]))
    if found is None:
        return False
    inv_master, inv_pins = netlist.cells[found[0]]
    return inv_master.startswith("sg13g2_inv_") and netlist.source(inv_pins["A"]) == "test_mode"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--lane")
    args = parser.parse_args()
    frozen, eco = Netlist(args.frozen), Netlist(args.eco)

    changed = sorted(inst for inst in eco.cells if eco.cells[inst] != frozen.cells.get(inst))
    removed = sorted(set(frozen.cells) - set(eco.cells))
    if removed:
        sys.exit(f"scan_cost.py: cells of the frozen netlist missing from the ECO's: {removed[:10]}")
    if not changed:
        sys.exit("scan_cost.py: no cell changed: not an ECO netlist")
    new = [inst for inst in changed if inst not in frozen.cells]
    lost = 0
    not_reached = []
    reached = []
    unchanged = []
    errors = []

    spares = [inst for inst in changed if inst.startswith("spare_")]
    gates = {}
    for inst in new:
        errors.append(f"{inst} ({eco.cells[inst][0]}): a new cell, not a spare; not classified")

    for inst in spares:
        master, pins = eco.cells[inst]
        if re.match(r"sg13g2_s?df", master):
            if "SCD" in pins:
                errors.append(f"{inst}: a scan flop; not classified")
                continue
            loads = eco.loads.get(pins.get("Q"), [])
            if not loads or not all(masked(eco, load, pin) for load, pin in loads):
                errors.append(f"{inst}: Q reaches {loads}, not all masked in test mode")
                continue
            for pin in pins:
                not_reached += [f"{inst}/{pin} stuck-at-0", f"{inst}/{pin} stuck-at-1"]
            print(f"scan_cost: {inst} ({master}), no scan input; Q only to "
                  f"{', '.join(f'{l}/{p}' for l, p in loads)}, masked in test mode: "
                  f"the faults of its {len(pins)} pins are not reached")
            continue
        values = {pin: test_mode_value(eco, net) for pin, net in pins.items()}
        if None in values.values() or "Y" not in pins or gate_value(master, values) is None:
            errors.append(f"{inst} ({master}): pins {values}: values in test mode not known; not classified")
            continue
        gates[inst] = values
    # each pin's stuck-at fault at its test-mode value is not reached; the other one
    # is reached when it changes the gates' outputs down to test_mode's reset (the
    # chain flush fails), else it is counted as not reached
    for inst, values in gates.items():
        master, pins = eco.cells[inst]
        out = values["Y"]
        reach = {}
        for pin, value in values.items():
            if pin == "Y":
                flips = True
            else:
                inputs = {p: v for p, v in values.items() if p != "Y"}
                flips = gate_value(master, dict(inputs, **{pin: 1 - value})) != out
            targets = reset_when_flipped(eco, pins["Y"], gates, gates) if flips else []
            reach[pin] = any(t.startswith("\\test_mode$") for t in targets)
            not_reached.append(f"{inst}/{pin} stuck-at-{value}")
            if reach[pin]:
                reached.append(f"{inst}/{pin} stuck-at-{1 - value}")
            else:
                not_reached.append(f"{inst}/{pin} stuck-at-{1 - value}")
        held = [pin for pin in values if reach[pin]]
        print(f"scan_cost: {inst} ({master}), values in test mode {values}: the stuck-at faults at these values "
              f"are not reached; the others "
              + (f"of {', '.join(held)} hold test_mode in reset and are reached by the chain flush"
                 if held else "do not reach test_mode's reset")
              + ("" if len(held) in (0, len(values)) else
                 f"; those of {', '.join(p for p in values if p not in held)} do not and are not reached"))

    rewired = []
    for inst in changed:
        if inst in spares or inst in new:
            continue
        master, pins = eco.cells[inst]
        old = frozen.cells[inst][1]
        for pin in pins:
            if pins[pin] == old.get(pin):
                continue
            if pin == "RESET_B" and test_mode_value(frozen, old[pin]) == 1 and test_mode_value(eco, pins[pin]) == 1:
                rewired.append(inst)
                unchanged += [f"{inst}/{pin} stuck-at-0", f"{inst}/{pin} stuck-at-1"]
            elif masked(frozen, inst, pin) and masked(eco, inst, pin):
                unchanged += [f"{inst}/{pin} stuck-at-0", f"{inst}/{pin} stuck-at-1"]
                print(f"scan_cost: {inst}/{pin} from {old[pin]} to {pins[pin]}, masked in test mode before and after")
            else:
                errors.append(f"{inst}/{pin} from {old[pin]} to {pins[pin]}: not classified")
    if rewired:
        print(f"scan_cost: RESET_B of {len(rewired)} registers moved, 1 in test mode before and after: "
              f"their faults are reached as before")

    for net, loads in frozen.loads.items():
        if loads and not eco.loads.get(net) and net in eco.driver:
            inst, pin = eco.driver[net]
            if eco.cells[inst][0].startswith("sg13g2_tie"):
                continue   # tie cells are outside the fault model
            lost += 2
            not_reached += [f"{inst}/{pin} stuck-at-0", f"{inst}/{pin} stuck-at-1"]
            print(f"scan_cost: {net} ({inst}) has lost all its loads")

    if errors:
        for error in errors:
            print(f"scan_cost.py: {error}", file=sys.stderr)
        sys.exit(1)

    total = eco.pin_faults()
    scope = "the block"
    if args.lane:
        lane_faults = Netlist(args.lane).pin_faults()
        lanes = sum(1 for master, _ in eco.cells.values() if master == "tdec_lane")
        total += lanes * lane_faults
        scope = f"the block and its {lanes} tiles"
    print(f"scan_cost: {len(changed)} cells changed, {len(spares)} spares used, {len(rewired)} RESET_B pins moved")
    for fault in not_reached:
        print(f"scan_cost: not reached: {fault}")
    print(f"scan_cost: {len(not_reached)} pin faults no longer reached by the chains, {len(reached)} new faults "
          f"reached, {len(unchanged)} faults of rewired pins as before; {total} pin faults in {scope} "
          f"({1e6 * len(not_reached) / total:.0f} per million)")


if __name__ == "__main__":
    main()
