#!/usr/bin/env python3
"""ECO 1 (resets): what the layout change must make, read from the patched
RTL's synthesis (eco/README.rst, trial E2Y1).

usage: eco1_map.py SYNTH.v FROZEN_FINAL.v OUT.tcl

The change is found by function and register name, never by a gate's or a
net's name, since those differ from run to run:

- control_rst_n: the NAND2 whose inputs are the ports trst_n and rst_n, and
  the one inverter on its output. The registers whose RESET_B that inverter
  drives are the registers to move.
- new registers: each register of the synthesis that the frozen block's final
  netlist lacks. Its D must be another register's Q (the one before it in a
  synchroniser chain), and its clock and reset nets must be that register's.
  The new register then takes over what that register's Q fed in the frozen
  netlist, apart from scan inputs.

OUT.tcl sets eco1_control_ports, eco1_control_registers and
eco1_new_registers ({new before} pairs), with names as the netlists write them
less the Verilog escapes. The script fails on anything else: no such gates,
a load of the inverter that is not a register's RESET_B, a new register that
does not follow an old one.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|tdec_lane)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$|^sg13g2_s?dfrbp_\d$")


def plain(name):
    """A Verilog name without its escape: \\a.b[3]$x  ->  a.b[3]$x"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[plain(name)] = (master, pins)
    if not cells:
        sys.exit(f"eco1_map.py: no cell read from {path}")
    return cells


def fail(text):
    sys.exit(f"eco1_map.py: {text}")


def tcl_list(items):
    return "[list " + " ".join("{" + item + "}" for item in items) + "]"


def main():
    if len(sys.argv) != 4:
        fail("usage: eco1_map.py SYNTH.v FROZEN_FINAL.v OUT.tcl")
    synth_path, frozen_path, out_path = sys.argv[1:]
    synth = read(synth_path)
    frozen = read(frozen_path)

    loads = {}
    for name, (master, pins) in synth.items():
        for pin, net in pins.items():
            if pin not in ("Y", "X", "Q", "Q_N"):
                loads.setdefault(net, []).append((name, master, pin))

    # control_rst_n = trst_n AND rst_n: a NAND2 on both ports and its inverter
    nands = [name for name, (master, pins) in synth.items()
             if master.startswith("sg13g2_nand2_") and {pins.get("A"), pins.get("B")} == {"trst_n", "rst_n"}]
    if len(nands) != 1:
        fail(f"{len(nands)} NAND2 gates on trst_n and rst_n in {synth_path}, expected 1")
    nand_out = synth[nands[0]][1]["Y"]
    inverters = [(name, master) for name, master, pin in loads.get(nand_out, []) if master.startswith("sg13g2_inv_")]
    if len(inverters) != 1 or len(loads[nand_out]) != 1:
        fail(f"the NAND2 {nands[0]} drives {loads.get(nand_out)}, expected one inverter")
    control = synth[inverters[0][0]][1]["Y"]
    registers = []
    for name, master, pin in loads.get(control, []):
        if not FLOP.match(master) or pin != "RESET_B":
            fail(f"{control} drives {name}/{pin} ({master}), not a register's RESET_B")
        if name not in frozen:
            fail(f"{name} on {control} is not in {frozen_path}")
        registers.append(name)
    if not registers:
        fail(f"{control} drives no register")

    # registers of the synthesis that the frozen netlist lacks. A new stage of
    # a chain has a register's Q as its D, and no frozen register follows that
    # register. Others are named differently by this synthesis (a register
    # named after a wire that aliases its output, one of two merged
    # registers): those are left to equiv, and listed.
    frozen_flops = {name for name, (master, pins) in frozen.items() if FLOP.match(master)}
    frozen_d = {pins.get("D") for name, (master, pins) in frozen.items() if FLOP.match(master)}
    q_of = {pins["Q"]: name for name, (master, pins) in synth.items() if FLOP.match(master) and "Q" in pins}
    new, renamed = [], []
    for name, (master, pins) in sorted(synth.items()):
        if not FLOP.match(master) or name in frozen_flops:
            continue
        before = q_of.get(pins.get("D"))
        if before is None or before not in frozen_flops or frozen[before][1].get("Q") in frozen_d:
            renamed.append(name)
            continue
        before_pins = synth[before][1]
        for pin in ("CLK", "RESET_B"):
            if pins.get(pin) != before_pins.get(pin):
                fail(f"new register {name}: {pin} on {pins.get(pin)}, {before} on {before_pins.get(pin)}")
        new.append(f"{name} {before} {pins['Q']}")
    if len(new) != 1:
        fail(f"{len(new)} new registers, expected 1 (the sample side's third reset stage): {new}")

    with open(out_path, "w") as out:
        out.write(f"# generated by eco/eco1_map.py from {synth_path} and {frozen_path}\n")
        out.write(f"# control_rst_n: {nands[0]} ({synth[nands[0]][0]}) and {inverters[0][0]} ({inverters[0][1]})"
                  f" into {len(registers)} RESET_B pins\n")
        out.write("set eco1_control_ports {trst_n rst_n}\n")
        out.write(f"set eco1_control_registers {tcl_list(sorted(registers))}\n")
        for name in renamed:
            out.write(f"# not in the frozen netlist by this name, not a new stage (left to equiv): {name}\n")
        out.write("# new register, the register before it, the new register's output net\n")
        out.write("set eco1_new_registers [list " + " ".join("[list " + " ".join("{" + part + "}" for part in entry.split(" "))
                                                            + "]" for entry in new) + "]\n")
    print(f"eco1_map.py: {len(registers)} registers on control_rst_n, new register {new[0].split(' ')[0]}"
          f" after {new[0].split(' ')[1]}")


if __name__ == "__main__":
    main()
