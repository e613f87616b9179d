#!/usr/bin/env python3
"""Proves that the TAP's tdo register reads the same function in two netlists
of tdec_top, with the block's scan chain end standing in for lane 7's scan_out.

usage: tdo_cone.py SYNTH_NETLIST LAYOUT_NETLIST OUT_FOLDER [--end INST] [--tile-out INST/PIN]

The scan chain ends in the buffer scan_chain_end, which takes over the net of
the last tile's scan_out at the TAP's tdo multiplexer (flow/scripts/scan_stitch.tcl).
Sign-off's equiv check then finds the tdo register different from the
synthesised netlist, and its [[inserted]] holds take only input pins, so test
mode cannot be held off there. This check stands beside it: it takes the
combinational cone of the tdo register's D in each netlist, back to registers,
ports, tiles and macros, cuts the layout's cone at scan_chain_end's output and
names that cut as the synthesised netlist's tile pin, and proves with Yosys
(miter, sat) that the two cones are the same function. Cell models come from
the kit's typical Liberty. Exits 1 when the proof fails or cannot run.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+\s|[\w$]+)\s*;", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|clkbuf)_\d+$")


def fail(text):
    print(f"tdo_cone: FAIL {text}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        match = re.search(r"^module\s+tdec_top\b.*?^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no module tdec_top in {path}")
        text = match.group(0)
        self.inputs = {p.strip() for d, p in PORT.findall(text) if d == "input"}
        self.alias = {a.strip(): b.strip() for a, b in ASSIGN.findall(text)}
        self.instances = {}
        self.driver = {}
        self.pins_on = {}
        for master, inst, body in STATEMENT.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            inst = inst.strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.instances[inst] = (master, pins)
            for pin, net in pins.items():
                if master.startswith("sg13g2_"):
                    if pin in OUTPUTS:
                        self.driver[net] = (inst, pin)
                else:
                    self.pins_on.setdefault(net, []).append((inst, pin))

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                return net
            net = self.alias[net]
        fail(f"assign loop at {net}")

    def tdo_register(self):
        net = self.resolve("tdo")
        for _ in range(100):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                fail("tdo has no driver")
            master, pins = self.instances[inst]
            if BUFFER.match(master):
                net = self.resolve(pins["A"])
                continue
            if SEQUENTIAL.match(master) and pin == "Q":
                return inst
            fail(f"tdo is driven by {inst} ({master})")
        fail("tdo: buffer loop")

    def tile_net(self, inst_pin):
        inst, _, pin = inst_pin.rpartition("/")
        if inst not in self.instances or pin not in self.instances[inst][1]:
            fail(f"no pin {inst_pin}")
        return self.resolve(self.instances[inst][1][pin])

    def source(self, net):
        """The register or port behind net, through buffers and assigns."""
        net = self.resolve(net)
        for _ in range(100):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                return net
            master, pins = self.instances[inst]
            if not BUFFER.match(master):
                return inst
            net = self.resolve(pins["A"])
        fail(f"buffer loop at {net}")

    def cone(self, net, cuts):
        """Cells of the combinational cone of net and its cut points: {net: name}."""
        cells = {}
        inputs = {}
        work = [self.resolve(net)]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                continue
            if net in cuts:
                inputs[net] = cuts[net]
                continue
            if net in self.inputs:
                inputs[net] = "port:" + net
                continue
            if net in self.driver:
                inst, pin = self.driver[net]
                master, pins = self.instances[inst]
                if SEQUENTIAL.match(master):
                    inputs[net] = f"reg:{inst}/{pin}"
                    continue
                cells[inst] = (master, pins)
                for other, other_net in pins.items():
                    if other not in OUTPUTS:
                        work.append(self.resolve(other_net))
                continue
            owners = self.pins_on.get(net, [])
            if len(owners) == 1:
                inputs[net] = "pin:{}/{}".format(*owners[0])
                continue
            fail(f"net {net} has no driver that the cone can name ({owners})")
        return cells, inputs


def sanitize(name):
    return "c_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def module(name, netlist, cells, inputs, d_net, all_inputs):
    lines = [f"module {name} ({', '.join(sanitize(i) for i in all_inputs)}, d);"]
    for i in all_inputs:
        lines.append(f"  input {sanitize(i)};")
    lines.append("  output d;")
    nets = {}

    def wire(net):
        net = netlist.resolve(net)
        if net in ("1'b0", "1'h0"):
            return "1'b0"
        if net in ("1'b1", "1'h1"):
            return "1'b1"
        if net in inputs:
            return sanitize(inputs[net])
        if net not in nets:
            nets[net] = f"n{len(nets)}"
        return nets[net]

    body = []
    for k, (inst, (master, pins)) in enumerate(sorted(cells.items())):
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} u{k} ({connections});")
    out = wire(d_net)
    for net, local in nets.items():
        lines.append(f"  wire {local};")
    lines += body
    lines.append(f"  assign d = {out};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("synth")
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--end", default="scan_chain_end")
    parser.add_argument("--tile-out", default="\\gen_lane[7].u_lane/scan_out")
    parser.add_argument("--hold", help="INST/PIN that sign-off's [[inserted]] holds at 0 for test mode: it must be "
                        "test_mode's pin on the gate that takes the chain's end in both netlists")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    synth = Netlist(args.synth)
    layout = Netlist(args.layout)
    tile_name = "pin:" + args.tile_out
    register = synth.tdo_register()
    if layout.tdo_register() != register:
        fail(f"the tdo register is {register} in the synthesised netlist and {layout.tdo_register()} in the layout")
    if args.end not in layout.instances:
        fail(f"no {args.end} in the layout")
    end_net = layout.resolve(layout.instances[args.end][1]["X"])

    synth_cells, synth_inputs = synth.cone(synth.instances[register][1]["D"], {})
    end_name = "end:" + args.end
    layout_cells, layout_inputs = layout.cone(layout.instances[register][1]["D"], {end_net: end_name})
    if tile_name not in synth_inputs.values():
        fail(f"{args.tile_out} does not reach {register}/D in the synthesised netlist")
    if end_name not in layout_inputs.values():
        fail(f"{args.end} does not reach {register}/D in the layout")
    if tile_name in layout_inputs.values():
        fail(f"{args.tile_out} still reaches {register}/D in the layout")
    if args.hold:
        inst, _, pin = args.hold.rpartition("/")
        for label, netlist, chain_net in (("synthesised netlist", synth, synth.tile_net(args.tile_out)),
                                          ("layout", layout, end_net)):
            if inst not in netlist.instances or pin not in netlist.instances[inst][1]:
                fail(f"the held pin {args.hold} is not in the {label}")
            pins = netlist.instances[inst][1]
            behind = netlist.source(pins[pin])
            if not re.fullmatch(r"\\?test_mode\$\S*", behind):
                fail(f"the held pin {args.hold} is driven by {behind} in the {label}, not by the register test_mode")
            if not any(netlist.resolve(net) == chain_net or netlist.source(net) == netlist.source(chain_net)
                       for other, net in pins.items() if other != pin and other not in OUTPUTS):
                fail(f"{inst} does not take the chain's end in the {label}")
        print(f"tdo_cone: the held pin {args.hold} is test_mode's on the gate that takes the chain's end, in both netlists")
    # the chain's end stands in for the tile's pin
    layout_inputs = {net: tile_name if name == end_name else name for net, name in layout_inputs.items()}
    all_inputs = sorted(set(synth_inputs.values()) | set(layout_inputs.values()))
    (out / "cones.v").write_text(
        module("gold", synth, synth_cells, synth_inputs, synth.instances[register][1]["D"], all_inputs)
        + module("gate", layout, layout_cells, layout_inputs, layout.instances[register][1]["D"], all_inputs))
    print(f"tdo_cone: register {register}; cone of {len(synth_cells)} cells in the synthesised netlist, "
          f"{len(layout_cells)} in the layout; {len(all_inputs)} cut points")

    liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {out / 'cones.v'}; "
              "hierarchy -check; flatten; opt_clean; "
              "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
              "sat -verify -prove-asserts -show-inputs miter")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                         env={**os.environ, "TMPDIR": "/tmp"})
    (out / "yosys.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"Yosys proof failed or could not run; see {out / 'yosys.log'}")
    print(f"tdo_cone: PASS the tdo register's D is the same function in both netlists, "
          f"with {args.end} for {args.tile_out}")


if __name__ == "__main__":
    main()
