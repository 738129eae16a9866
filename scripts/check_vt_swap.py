#!/usr/bin/env python3
"""Check that a power recovery stage changed threshold voltages and nothing else.

Compares the DEF before the stage with the one after it. Every component must
stand where it stood, with the same orientation, and keep its master or take a
twin that differs only in the threshold-voltage suffix (_L, _R, _SL). Clock tree
cells (the other cells on a clock net than registers and latches) and the cells
on port nets keep their master. Every net keeps its connections and its wiring,
statement for statement.

Fails on any other change, on a component or net that is missing or new, and on
a DEF without its COMPONENTS or NETS section.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

from check_eco import REGISTER, DefError, read_def

TWIN = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")


def twin_base(master):
    match = TWIN.match(master)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", type=Path, help="DEF before the stage")
    parser.add_argument("after", type=Path, help="DEF after the stage")
    parser.add_argument("--report", type=Path, help="also write the report here")
    args = parser.parse_args()

    lines, failed = [f"{args.before} -> {args.after}"], False
    try:
        components_before, nets_before = read_def(args.before)
        components_after, nets_after = read_def(args.after)
        fixed = set()
        for pins, use, _ in nets_before.values():
            on_port = any(inst == "PIN" for inst, _ in pins)
            if use == "CLOCK" or on_port:
                fixed.update(inst for inst, _ in pins if inst != "PIN"
                             and not (use == "CLOCK" and not on_port
                                      and REGISTER.match(components_before.get(inst, ("",))[0])))
        changes, swaps = [], collections.Counter()
        for name in sorted(set(components_before) | set(components_after)):
            if name not in components_after:
                changes.append(f"cell {name} removed")
                continue
            if name not in components_before:
                changes.append(f"cell {name} added")
                continue
            (master, place), (master_after, place_after) = components_before[name], components_after[name]
            if place_after != place:
                changes.append(f"cell {name} moved {' '.join(place)} -> {' '.join(place_after)}")
            if master_after != master:
                base = twin_base(master)
                if base is None or twin_base(master_after) != base:
                    changes.append(f"cell {name} changed master {master} -> {master_after}, not a twin")
                elif name in fixed:
                    changes.append(f"cell {name} on a clock or port net changed master {master} -> {master_after}")
                else:
                    swaps[f"{master.rsplit('_', 1)[1]} to {master_after.rsplit('_', 1)[1]}"] += 1
        for name in sorted(set(nets_before) | set(nets_after)):
            if name not in nets_after:
                changes.append(f"net {name} removed")
            elif name not in nets_before:
                changes.append(f"net {name} added")
            elif nets_after[name][0] != nets_before[name][0]:
                changes.append(f"net {name} changed connections")
            elif nets_after[name][2] != nets_before[name][2]:
                changes.append(f"net {name} changed wiring")
        lines.append(f"  {len(components_before)} cells, {len(nets_before)} nets, {len(fixed)} cells on clock or port nets")
        lines.append(f"  threshold-voltage swaps: {sum(swaps.values())}"
                     + "".join(f", {count} {kind}" for kind, count in sorted(swaps.items())))
        if changes:
            failed = True
            lines.append(f"  FAIL {len(changes)} other changes:")
            lines.extend(f"    {change}" for change in changes)
        else:
            lines.append("  no other change")
    except (DefError, OSError) as error:
        failed = True
        lines.append(f"  FAIL {error}")
    lines.append("VT SWAP FAIL" if failed else "VT SWAP PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
