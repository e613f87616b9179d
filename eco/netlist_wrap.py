#!/usr/bin/env python3
"""ECO 1: puts a gate-level netlist of tdec_top under a bench written for the RTL.

usage: netlist_wrap.py NETLIST_TOP BENCH OUT_FOLDER [--lane NETLIST_LANE] [--need NAME ...]
                      [--rtl FILE ...] [--lane-rtl FILE ...] [--absent unknown|zero]

The reset bench (tests/unit/reset/tb_reset.sv) instantiates tdec_top as dut
and reads some of its internal signals by name (dut.mbist_busy,
dut.u_dft.request_tck). A flat netlist has no u_dft scope, and its nets may be
renamed by the layout. This script writes two files into OUT_FOLDER:

  tdec_top_netlist.v  the netlist with its module renamed tdec_top_netlist
  tdec_top_wrap.sv    a module tdec_top with the netlist's ports, which holds
                      the netlist as u_netlist and gives each internal name
                      that the bench reads, in a named block for each scope

Each name is taken from the register of that name (the Q pin of the flop
instance '\\NAME$_...', or '\\NAME[i]$_...' for each bit), or else from the
net of that name (or the nets NAME[i]). A register whose flop name says it
resets to 1 is refused, since its flop may hold the inverse. Names under
dut.gen_lane[h].u_lane are taken from the tile's netlist (--lane) in each of
the 8 tiles. The widths of buses come from the RTL's declarations (--rtl,
--lane-rtl) where given, else from the bits found. Names and bits found in
neither way are driven unknown (or 0 with --absent zero) and listed; a name
given with --need (one the bench's checks read) must be found, or the script
exits 1. Generated files say so in their first line. The bench itself is not
changed.
"""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+)\s*\(", re.M)
FLOP_MASTER = re.compile(r"sg13g2_s?df\w+$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\S+)\s*;", re.M)
WIRE = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
REFERENCE = re.compile(r"\bdut\.([A-Za-z_]\w*(?:\.[A-Za-z_]\w*)*)")
LANE_REFERENCE = re.compile(r"\bdut\.gen_lane\[\w+\]\.u_lane\.([A-Za-z_]\w*)")


def write(path, text):
    """Writes only a changed file, so that make does not rebuild a model for nothing."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def escaped(name):
    """A Verilog reference to a flat name: escaped when it holds a dot or a bracket."""
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


DECLARATION = re.compile(r"^\s*(?:input|output)?\s*(?:logic|wire|reg)\s+(?:signed\s+)?\[([^\]:]+):([^\]]+)\]\s*([^;=]+);",
                         re.M)


def rtl_widths(paths, lanes=8):
    """Declared ranges (msb, lsb) of the RTL's vectors, with LANES set; names that the files declare twice are dropped."""
    found = {}
    twice = set()
    for path in paths or []:
        for msb, lsb, names in DECLARATION.findall(pathlib.Path(path).read_text()):
            try:
                high = eval(msb.replace("LANES", str(lanes)), {"__builtins__": {}})
                low = eval(lsb.replace("LANES", str(lanes)), {"__builtins__": {}})
            except Exception:
                continue
            for name in names.split(","):
                name = name.strip().split()[0] if name.strip() else ""
                if re.fullmatch(r"[A-Za-z_]\w*", name):
                    if name in found:
                        twice.add(name)
                    found[name] = (int(high), int(low))
    return {name: span for name, span in found.items() if name not in twice}


class Netlist:
    """Flops by register name and nets by name of one flat module."""

    def __init__(self, path, module, absent="1'bx", widths=None):
        self.path = path
        self.absent = absent
        self.widths = widths or {}
        self.partial = []
        self.text = pathlib.Path(path).read_text()
        modules = re.findall(r"^module\s+([\w$]+)", self.text, re.M)
        if modules != [module]:
            sys.exit(f"netlist_wrap.py: {path} holds modules {modules}, expected {module} alone")
        self.ports = PORT.findall(self.text)
        if not self.ports:
            sys.exit(f"netlist_wrap.py: no port declarations in {path}")
        self.port_names = {name for _, _, name in self.ports}
        self.flops = {}
        for master, inst in INSTANCE.findall(self.text):
            if FLOP_MASTER.match(master) and "$" in inst:
                register, kind = inst[1:].split("$", 1)
                self.flops.setdefault(register, []).append((inst, master, kind))
        self.wires = {}
        for width, name in WIRE.findall(self.text):
            self.wires[name.lstrip("\\")] = width.strip()

    def resolve(self, name, prefix, errors):
        """(width, expression, source) of a register or net NAME, reached through prefix; None if absent."""
        bits = {}
        if name in self.flops:
            bits[None] = self.flops[name]
        else:
            for register, entries in self.flops.items():
                match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", register)
                if match:
                    bits[int(match.group(1))] = entries
        if bits:
            order = [None] if None in bits else list(range(max(bits), min(bits) - 1, -1))
            if None not in bits and name in self.widths:
                high, low = self.widths[name]
                lacking = sorted(set(range(low, high + 1)) - set(bits))
                if lacking:
                    self.partial.append(f"{name} bits {lacking}")
                order = list(range(high, low - 1, -1))
            parts = []
            for bit in order:
                entries = bits.get(bit)
                if entries is None:
                    if name in self.widths:
                        parts.append(self.absent)
                    else:
                        errors.append(f"{self.path}: {name}[{bit}]: no flop for this bit")
                        parts.append("1'bx")
                    continue
                if len(entries) != 1:
                    errors.append(f"{self.path}: {name}: {len(entries)} flops {[e[0] for e in entries]}")
                inst, master, kind = entries[0]
                # Yosys cell names: $_DFF_PN0_, $_DFFE_PN1P_ ...; a 1 after the clock and
                # reset polarities is a reset to 1, and the flop may hold the inverse
                if re.match(r"_S?DFFE?_[PN][PN]1", kind):
                    errors.append(f"{self.path}: {inst} resets to 1: its flop may hold the inverse")
                parts.append(f"{prefix}{inst} .Q")
            if len(parts) == 1 and order[0] in bits:
                inst, master, _ = bits[order[0]][0]
                return 1, parts[0], f"{inst} ({master}) Q"
            return len(parts), "{" + ", ".join(parts) + "}", f"{len(parts)} flops {name}[{order[0]}:{order[-1]}]"
        if name in self.wires:
            match = re.fullmatch(r"\[(\d+):(\d+)\]", self.wires[name]) if self.wires[name] else None
            width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match else 1
            return width, f"{prefix}{escaped(name)}", "net"
        # a bus written bit by bit: every bit from 0 to the highest found must be there
        indices = sorted(int(m.group(1)) for wire in self.wires
                         for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", wire)] if m)
        if indices:
            # bits that the netlist lacks are driven like an absent name
            high, low = self.widths.get(name, (indices[-1], 0))
            high = max(high, indices[-1])
            parts = [f"{prefix}{escaped(f'{name}[{bit}]')}" if bit in indices else self.absent
                     for bit in range(high, low - 1, -1)]
            lacking = sorted(set(range(low, high + 1)) - set(indices))
            source = f"nets {name}[{high}:{low}]" + (f", bits {lacking} absent" if lacking else "")
            if lacking:
                self.partial.append(f"{name} bits {lacking}")
            return len(parts), "{" + ", ".join(parts) + "}", source
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("bench")
    parser.add_argument("out")
    parser.add_argument("--lane", help="the tile's netlist, for names under dut.gen_lane[h].u_lane")
    parser.add_argument("--need", nargs="*", default=[])
    parser.add_argument("--rtl", nargs="*", default=[],
                        help="RTL files of the block whose vector declarations give the widths of its names")
    parser.add_argument("--lane-rtl", nargs="*", default=[],
                        help="RTL files of the tile, likewise for the tiles' names")
    parser.add_argument("--absent", choices=["unknown", "zero"], default="unknown",
                        help="what drives a name that the netlist lacks (default unknown)")
    args = parser.parse_args()

    absent = "1'bx" if args.absent == "unknown" else "1'b0"
    top = Netlist(args.netlist, "tdec_top", absent, rtl_widths(args.rtl))
    bench = pathlib.Path(args.bench).read_text()
    lane_refs = sorted(set(LANE_REFERENCE.findall(bench)))
    references = sorted(set(REFERENCE.findall(LANE_REFERENCE.sub("", bench))) - {"gen_lane"})
    unknown_needs = set(args.need) - set(references) - {f"gen_lane.u_lane.{n}" for n in lane_refs}
    if unknown_needs:
        sys.exit(f"netlist_wrap.py: --need names not read by the bench: {sorted(unknown_needs)}")

    errors = []
    probes = {}
    missing = []
    for name in references:
        if name in top.port_names:
            continue
        found = top.resolve(name, "u_netlist.", errors)
        if found:
            probes[name] = found
        else:
            missing.append(name)
    lanes = sorted(int(i) for i in re.findall(r"^\s*tdec_lane\s+\\gen_lane\[(\d+)\]\.u_lane\s", top.text, re.M))
    lane_probes = {}
    if lane_refs:
        if args.lane is None:
            sys.exit(f"netlist_wrap.py: the bench reads the tiles ({', '.join(lane_refs)}); give --lane")
        if lanes != list(range(8)):
            sys.exit(f"netlist_wrap.py: tiles {lanes} in {args.netlist}, expected 0 to 7")
        lane = Netlist(args.lane, "tdec_lane", absent, rtl_widths(args.lane_rtl))
        for name in lane_refs:
            found = lane.resolve(name, "", errors)
            if found:
                lane_probes[name] = found
            else:
                missing.append(f"gen_lane[h].u_lane.{name}")
    for name in args.need:
        if name in missing or f"gen_lane[h].u_lane.{name.split('.')[-1]}" in missing:
            errors.append(f"{name}: neither a register nor a net of this name in the netlist")
    if errors:
        for error in errors:
            print(f"netlist_wrap.py: {error}", file=sys.stderr)
        sys.exit(1)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    renamed, count = re.subn(r"^module tdec_top\b", "module tdec_top_netlist", top.text, count=1, flags=re.M)
    if count != 1:
        sys.exit("netlist_wrap.py: module line not found")
    write(out / "tdec_top_netlist.v",
          f"// Generated by eco/netlist_wrap.py: {args.netlist} with its module renamed\n" + renamed)

    lines = [
        f"// Generated by eco/netlist_wrap.py from {args.netlist}",
        f"// for {args.bench}: the netlist as u_netlist, and the internal names that the bench reads",
        "module tdec_top #(",
        "  parameter int LANES = 8",
        ") (",
        ",\n".join(f"  {d} wire {w.strip() + ' ' if w.strip() else ''}{n}" for d, w, n in top.ports),
        ");",
        "  initial if (LANES != 8) $fatal(1, \"netlist_wrap: the netlist has 8 lanes, LANES is %0d\", LANES);",
        "  tdec_top_netlist u_netlist (.*);",
    ]
    if missing:
        lines.append(f"  // not in the netlist, driven {args.absent}: {', '.join(missing)}")
        lines.append("  initial if ($test$plusargs(\"debug\"))")
        lines.append(f"    $display(\"netlist_wrap: not in the netlist, {args.absent}: {', '.join(missing)}\");")

    def declare(indent, leaf, found):
        if found is None:
            return [f"{indent}logic [63:0] {leaf};", f"{indent}assign {leaf} = {{64{{{absent}}}}};"]
        width, expression, source = found
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        return [f"{indent}// {source}", f"{indent}logic {range_text}{leaf};", f"{indent}assign {leaf} = {expression};"]

    scopes = {}
    for name in references:
        if name not in top.port_names:
            parts = name.split(".")
            scopes.setdefault(tuple(parts[:-1]), []).append(parts[-1])
    for scope in sorted(scopes):
        indent = "  " * (len(scope) + 1)
        for depth, part in enumerate(scope):
            lines.append("  " * (depth + 1) + f"if (1) begin : {part}")
        for leaf in scopes[scope]:
            lines += declare(indent, leaf, probes.get(".".join([*scope, leaf])))
        for depth in range(len(scope), 0, -1):
            lines.append("  " * depth + "end")
    if lane_refs:
        lines.append("  for (genvar h = 0; h < 8; h++) begin : gen_lane")
        lines.append("    if (1) begin : u_lane")
        for name in lane_refs:
            found = lane_probes.get(name)
            if found is None:
                lines += declare("      ", name, None)
                continue
            width, expression, source = found
            range_text = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"      // {source}")
            lines.append(f"      logic {range_text}{name};")
        for index in range(8):
            keyword = "if" if index == 0 else "end else if"
            lines.append(f"      {keyword} (h == {index}) begin : g_tile")
            for name in lane_refs:
                if name in lane_probes:
                    expression = lane_probes[name][1]
                    tile = f"u_netlist.\\gen_lane[{index}].u_lane ."
                    expression = re.sub(r"(\\\S+ \.Q|\b[A-Za-z_][\w$]* ?(?=[,}]|$))",
                                        lambda m: tile + m.group(1), expression)
                    lines.append(f"        assign {name} = {expression};")
        lines.append("      end")
        lines.append("    end")
        lines.append("  end")
    lines.append("endmodule")
    write(out / "tdec_top_wrap.sv", "\n".join(lines) + "\n")
    for name in references:
        if name in probes:
            print(f"netlist_wrap: dut.{name} <- {probes[name][2]}")
    for name in lane_refs:
        if name in lane_probes:
            print(f"netlist_wrap: dut.gen_lane[h].u_lane.{name} <- {lane_probes[name][2]}")
    if missing:
        print(f"netlist_wrap: not in the netlist, driven {args.absent}: {', '.join(missing)}")
    for note in top.partial + (lane.partial if lane_refs else []):
        print(f"netlist_wrap: partly in the netlist, absent bits driven {args.absent}: {note}")
    total = len([r for r in references if r not in top.port_names]) + len(lane_refs)
    print(f"netlist_wrap: {len(probes) + len(lane_probes)} of {total} names found, {len(top.ports)} ports")


if __name__ == "__main__":
    main()
