#!/usr/bin/env python3
"""Count the placed cells of a DEF by class."""

import argparse
import re
import sys

CLASSES = [
    ("logic", "logic"),
    ("registers", "registers"),
    ("lockup", "lockup latches"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree and root delay chain"),
    ("port", "port buffers"),
    ("scan", "scan enable tree and test gating"),
    ("repair", "repair buffers (slew, load, length, setup)"),
    ("hold", "hold buffers"),
    ("tie", "tie cells"),
]
NOT_PLACED = [("tap", "taps and row ends"), ("fill", "fillers"), ("macro", "macros")]

STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_length", "split", "wire", "gain", "max_cap")


def classify(name, master, macros):
    leaf = name.replace("\\", "").split(".")[-1].split("/")[-1]
    if master in macros:
        return "macro"
    if not STANDARD_CELL.match(master):
        return None
    family = master.split("_ASAP7")[0]
    if family.startswith(("FILLER", "DECAP")):
        return "fill"
    if family.startswith("TAPCELL"):
        return "tap"
    if family.startswith("DLL"):
        return "lockup"
    if family.startswith(("DFF", "SDF", "ASYNC")):
        return "registers"
    if family.startswith("ICG"):
        return "clock_gate"
    if family.startswith("TIE"):
        return "tie"
    if leaf.startswith(("clkbuf", "clkload", "clkdelay", "clkinv")):
        return "clock_tree"
    if leaf.startswith(("input", "output")):
        return "port"
    if leaf.startswith("hold"):
        return "hold"
    if leaf.startswith(REPAIR_PREFIXES):
        return "repair"
    if leaf.startswith("scan"):
        return "scan"
    return "logic"


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no COMPONENTS section")
    body = text[start:end]
    declared = int(re.search(r"COMPONENTS (\d+)", body).group(1))
    found = re.findall(r"^\s*- (\S+) (\S+)", body, re.M)
    if len(found) != declared:
        sys.exit(f"{path}: {declared} components declared, {len(found)} read")
    return found


def hold_sinks(netlist):
    """Pins at the end of hold-buffer chains, by the kind of pin they are."""
    text = open(netlist).read()
    info = {}
    loads = {}
    for master, name, body in re.findall(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        info[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN"):
                loads.setdefault(net, []).append((name, pin))
    kinds = {}
    for name, (master, pins) in info.items():
        if not name.startswith("hold"):
            continue
        if "Y" not in pins:
            sys.exit(f"{netlist}: hold buffer {name} has no output pin")
        for load, pin in loads.get(pins["Y"], []):
            if load.startswith("hold"):
                continue
            family = info[load][0].split("_ASAP7")[0]
            if family.startswith(("SDF", "DFF")):
                kind = "scan input (SI)" if pin == "SI" else f"register pin {pin}"
            else:
                kind = f"{family} pin {pin}"
            kinds[kind] = kinds.get(kind, 0) + 1
    buffers = sum(1 for name in info if name.startswith("hold"))
    print(f"hold buffers {buffers}, chain ends {sum(kinds.values())}")
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"  {kind:40s} {count:6d}")


def power_by_class(def_file, tsv, macros):
    """Sum sign-off's power of each instance by class, in mW."""
    kinds = {name.replace("\\", ""): classify(name, master, macros) for name, master in components(def_file)}
    sums = {}
    unmatched = []
    lines = open(tsv).read().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"{tsv}: not a power table of instances")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{tsv}: cannot read '{line}'")
        name = fields[0].replace("\\", "")
        kind = kinds.get(name)
        if kind is None:
            unmatched.append(name)
            continue
        row = sums.setdefault(kind, [0.0, 0.0, 0.0])
        for index in range(3):
            row[index] += 1e3 * float(fields[2 + index])
    if unmatched:
        sys.exit(f"{len(unmatched)} instances of the power table are not in {def_file}, first: {unmatched[0]}")
    labels = dict(CLASSES + NOT_PLACED)
    print(f"{'class':44s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    total = [0.0, 0.0, 0.0]
    for key, label in CLASSES + NOT_PLACED:
        row = sums.get(key, [0.0, 0.0, 0.0])
        total = [a + b for a, b in zip(total, row)]
        print(f"{label:44s} {row[0]:9.3f} {row[1]:9.3f} {row[2]:9.3f} {sum(row):9.3f}")
    print(f"{'all instances':44s} {total[0]:9.3f} {total[1]:9.3f} {total[2]:9.3f} {sum(total):9.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--count-netlist", metavar="VERILOG", help="print the standard cells of a netlist and stop")
    parser.add_argument("--hold-sinks", metavar="VERILOG", help="print the pins that hold buffers serve and stop")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro or hardened block")
    parser.add_argument("--synthesized", type=int, help="cells of the synthesized netlist, for the growth column")
    parser.add_argument("--power", metavar="TSV", help="sum the power of sign-off's instance table by class and stop")
    args = parser.parse_args()
    if args.count_netlist:
        cells = re.findall(r"^\s*[A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL) ", open(args.count_netlist).read(), re.M)
        if not cells:
            sys.exit(f"{args.count_netlist}: no standard cells found")
        print(len(cells))
        return
    if args.hold_sinks:
        hold_sinks(args.hold_sinks)
        return
    if not args.def_file:
        parser.error("a DEF file is needed")
    if args.power:
        power_by_class(args.def_file, args.power, set(args.macro))
        return

    counts = {key: 0 for key, _ in CLASSES + NOT_PLACED}
    unknown = []
    for name, master in components(args.def_file):
        kind = classify(name, master, set(args.macro))
        if kind is None:
            unknown.append(f"{name} {master}")
        else:
            counts[kind] += 1
    if unknown:
        sys.exit(f"{len(unknown)} components of unknown masters, first: {unknown[0]}")

    placed = sum(counts[key] for key, _ in CLASSES)
    print(f"{'class':44s} {'cells':>8s} {'share':>7s}")
    for key, label in CLASSES:
        print(f"{label:44s} {counts[key]:8d} {100.0 * counts[key] / placed:6.1f}%")
    print(f"{'placed cells':44s} {placed:8d}")
    for key, label in NOT_PLACED:
        print(f"{label + ' (not counted)':44s} {counts[key]:8d}")
    if args.synthesized:
        print(f"{'synthesized cells':44s} {args.synthesized:8d}")
        print(f"{'growth':44s} {placed - args.synthesized:+8d}")


if __name__ == "__main__":
    main()
