#!/usr/bin/env python3
"""Write the functional patch of a routed database as Tcl data.

The changed registers' fan-in cones are taken from the resynthesized netlist. Each cone ends at
register outputs, ports and macro outputs, which are found in the database by name, so only the
cone's own gates and the new registers are added.
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not module:
            raise SystemExit(f"{path}: no module")
        body = module.group(3)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                                  body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.S | re.M)
        for master, name, pins in statement.findall(body):
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins, re.S):
                value = value.strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif value:
                    connections[pin] = value
            self.cells[name] = (master, connections)
        if re.search(r"^\s*assign\s", body, re.M):
            raise SystemExit(f"{path}: assign statements are not handled")

    def index(self, output_pins):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            outputs = output_pins(master)
            for pin, net in connections.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def odb_name(name):
    """Instance or net name as the database holds it."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def liberty_outputs(paths):
    outputs = {}
    cell = None
    for path in paths:
        pin = None
        for line in (gzip.open(path, "rt") if path.endswith(".gz") else open(path)):
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin and found.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise SystemExit(f"cannot quote {text!r}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--registers", required=True, help="changed and new registers, one pattern a line")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files naming output pins")
    parser.add_argument("--scan-master", action="append", default=[],
                        help="FLOP=SCANFLOP, the scan twin of each new register's cell")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    synth = Netlist(args.synth)
    layout = Netlist(args.layout)

    def output_pins(master):
        if master not in outputs:
            raise SystemExit(f"no Liberty for {master}")
        return outputs[master]

    synth.index(output_pins)
    scan_twin = dict(entry.split("=") for entry in args.scan_master)

    patterns = []
    for line in open(args.registers):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    changed = []
    for pattern in patterns:
        matches = [name for name, (master, _) in synth.cells.items()
                   if SEQUENTIAL.match(master) and not master.startswith("ICG")
                   and fnmatch.fnmatchcase(name.lstrip("\\"), pattern)]
        if not matches:
            raise SystemExit(f"register pattern {pattern} matches nothing in {args.synth}")
        changed.extend(sorted(matches))
    new_registers = [name for name in changed if name not in layout.cells]
    old_registers = [name for name in changed if name in layout.cells]

    # the cones, walked back to registers, ports and macros
    copied = {}
    leaves = {}
    pending = [synth.cells[name][1]["D"] for name in changed]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in synth.ports:
            leaves[net] = ("port", net)
            continue
        if net not in synth.driver:
            raise SystemExit(f"net {net} has no driver in {args.synth}")
        cell, pin = synth.driver[net]
        master, connections = synth.cells[cell]
        if SEQUENTIAL.match(master):
            if master.startswith("ICG"):
                raise SystemExit(f"cone reaches the clock gate {cell}")
            if cell in new_registers:
                leaves[net] = ("new", cell)
            elif cell in layout.cells:
                leaves[net] = ("register", cell)
            else:
                raise SystemExit(f"cone reaches {cell}, which neither the layout nor the list holds")
            continue
        if master not in outputs or cell not in layout.cells and not outputs[master]:
            raise SystemExit(f"no Liberty for {master}")
        if master.startswith(("ccu_lane", "fakeram", "fakeregfile")):
            if cell not in layout.cells:
                raise SystemExit(f"macro {cell} is not in the layout")
            leaves[net] = ("macro", f"{cell}/{pin}")
            continue
        copied[cell] = master
        for other_pin, other_net in connections.items():
            if other_pin not in output_pins(master):
                pending.append(other_net)

    # new nets: every net that a copied gate or a new register drives
    new_nets = {}
    for cell in sorted(copied):
        for pin, net in synth.cells[cell][1].items():
            if pin in output_pins(copied[cell]):
                new_nets[net] = "eco_" + net.lstrip("\\").replace("[", "_").replace("]", "_").replace(".", "_")
    for cell in new_registers:
        net = synth.cells[cell][1]["QN"]
        new_nets[net] = "eco_" + odb_name(cell).replace("\\", "").replace("[", "_").replace("]", "_") \
            .replace(".", "_").replace("$", "_") + "_qn"

    def net_reference(net):
        if net in new_nets:
            return ("new", new_nets[net])
        kind, where = leaves[net]
        if kind == "port":
            return ("port", net)
        if kind == "register":
            return ("register", odb_name(where))
        if kind == "macro":
            instance, pin = where.split("/")
            return ("macro", odb_name(instance) + "/" + pin)
        raise SystemExit(f"unmapped net {net}")

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.synth} and {args.layout}; do not edit\n")
        out.write("set eco_nets {\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell in sorted(copied):
            name = "eco_" + cell.lstrip("\\").replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
            pins = []
            for pin, net in sorted(synth.cells[cell][1].items()):
                kind, where = net_reference(net)
                pins.append(f"{{{pin} {kind} {tcl_word(where)}}}")
            out.write(f"  {{{tcl_word(name)} {copied[cell]} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for cell in new_registers:
            master = synth.cells[cell][0]
            if master not in scan_twin:
                raise SystemExit(f"no scan twin given for {master}")
            kind, d_net = net_reference(synth.cells[cell][1]["D"])
            clock = synth.cells[cell][1]["CLK"]
            siblings = clock_sibling(synth, layout, cell, clock, changed)
            out.write(f"  {{{tcl_word(odb_name(cell))} {scan_twin[master]} {{{kind} {tcl_word(d_net)}}} "
                      f"{tcl_word(new_nets[synth.cells[cell][1]['QN']])} {{{' '.join(tcl_word(odb_name(s)) for s in siblings)}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed {\n")
        for cell in old_registers:
            kind, d_net = net_reference(synth.cells[cell][1]["D"])
            out.write(f"  {{{tcl_word(odb_name(cell))} {{{kind} {tcl_word(d_net)}}}}}\n")
        out.write("}\n")

    print(f"eco patch: {len(old_registers)} changed registers, {len(new_registers)} new registers, "
          f"{len(copied)} cone gates, {len(new_nets)} new nets, {len(leaves)} cone inputs")
    kinds = defaultdict(int)
    for master in copied.values():
        kinds[master] += 1
    print("cone gates: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))


def clock_sibling(synth, layout, cell, clock, changed):
    """Registers of the layout whose synthesized clock has the same source and enable."""
    def clock_key(net):
        if net in synth.driver:
            gate, _ = synth.driver[net]
            master, connections = synth.cells[gate]
            if master.startswith("ICG"):
                return ("gate", connections["CLK"], connections["ENA"])
            return ("cell", gate)
        return ("port", net)

    key = clock_key(clock)
    candidates = []
    for name, (master, connections) in synth.cells.items():
        if name == cell or not SEQUENTIAL.match(master) or master.startswith("ICG"):
            continue
        if "CLK" not in connections or name not in layout.cells:
            continue
        if clock_key(connections["CLK"]) == key:
            candidates.append(name)
    if not candidates:
        raise SystemExit(f"no register of the layout shares the clock of {cell}")

    # registers of the same unit first, so that a free-running clock comes from a leaf of that unit
    # and not from one whose latency is set for a port
    def unit(name):
        return name.lstrip("\\").rsplit(".", 1)[0]

    own_unit = [name for name in candidates if unit(name) == unit(cell)]
    if own_unit:
        candidates = own_unit

    # one register for each clock net of the layout, where the stage takes the nearest driver
    chosen = {}
    for name in sorted(candidates):
        chosen.setdefault(layout.cells[name][1]["CLK"], name)
    return sorted(chosen.values())


if __name__ == "__main__":
    main()
