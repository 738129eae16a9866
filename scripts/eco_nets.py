#!/usr/bin/env python3
"""Count the signal nets that an ECO routed anew, by the reason that each was touched.

Both DEFs are read whole. A net counts when its wiring or its pins differ between the start and the
final layout, and a DEF without its COMPONENTS or NETS section, or a net that cannot be read, stops
the report.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise SystemExit(f"{path}: no COMPONENTS or NETS section")
    masters = {}
    for entry in components.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1]] = fields[2]
    wiring = {}
    for entry in nets.group(1).split(" ;\n"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"-\s+(\S+)\s*(.*)", entry, re.S)
        if not found:
            raise SystemExit(f"{path}: cannot read the net entry {entry[:60]!r}")
        name, rest = found.groups()
        head = rest.split("+", 1)
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
        wiring[name] = (pins, head[1] if len(head) > 1 else "")
    return masters, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--report", help="every net with its class")
    args = parser.parse_args()

    start_masters, start_nets = read_def(args.start)
    final_masters, final_nets = read_def(args.final)
    # fill is laid again around the new cells and counted apart
    def is_fill(name, masters):
        return masters[name].startswith("FILLER")

    added = {name for name in final_masters if name not in start_masters}
    removed = {name for name in start_masters if name not in final_masters}
    resized = {name for name in final_masters
               if name in start_masters and start_masters[name] != final_masters[name]}
    fill = sum(1 for name in added if is_fill(name, final_masters)) \
        + sum(1 for name in removed if is_fill(name, start_masters)) \
        + sum(1 for name in resized if is_fill(name, final_masters))

    classes = defaultdict(list)
    for name, (pins, route) in sorted(final_nets.items()):
        if name not in start_nets:
            classes["new net of the patch"].append(name)
            continue
        old_pins, old_route = start_nets[name]
        if pins == old_pins and route == old_route:
            continue
        gained = pins - old_pins
        lost = old_pins - pins
        if gained or lost:
            changed = gained | lost
            if any(pin == "CLK" for _, pin in changed):
                classes["clock net with a new register"].append(name)
            elif any(pin == "SI" for _, pin in changed):
                classes["scan chain stitched anew"].append(name)
            elif gained and all(inst in added for inst, _ in gained):
                classes["input of the new logic"].append(name)
            else:
                classes["input of removed logic or of a changed register"].append(name)
        elif any(inst in resized for inst, _ in pins):
            classes["net of a resized cell"].append(name)
        else:
            classes["moved aside by the router"].append(name)
    gone = [name for name in start_nets if name not in final_nets]

    total = sum(len(names) for names in classes.values())
    print(f"eco nets: {len(final_nets)} signal nets in the final layout, {total} routed anew "
          f"({100.0 * total / len(final_nets):.1f}%), {len(gone)} removed")
    for label, names in sorted(classes.items(), key=lambda item: -len(item[1])):
        print(f"  {len(names):5d}  {label}")
    count = lambda names, masters: sum(1 for name in names if not is_fill(name, masters))
    print(f"cells: {count(added, final_masters)} added, {count(removed, start_masters)} removed, "
          f"{count(resized, final_masters)} resized; {fill} fill cells laid anew")
    if args.report:
        with open(args.report, "w") as out:
            for label, names in sorted(classes.items()):
                for name in names:
                    out.write(f"{label}\t{name}\n")
            for name in sorted(gone):
                out.write(f"removed\t{name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
