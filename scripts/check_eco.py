#!/usr/bin/env python3
"""Check that an ECO left the kept part of a routed layout as it was.

Compares the routed DEF before the ECO with the one after it. Kept are the
registers and latches (SDF*, DFF*, DLL*), every cell on a clock net, the clock
nets (USE CLOCK) and the port nets. Each kept cell must keep its master,
placement and orientation, and each kept net its connections and its wiring,
statement for statement.

Fails on any change, on a kept object that is missing after the ECO, on a DEF
without its COMPONENTS or NETS section, and when the layout before holds no
register, clock net or port net.
"""

import argparse
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^(SDF|DFF|DLL)")


class DefError(Exception):
    pass


def section(tokens, name):
    """Statements of one section, each a token list without its closing semicolon."""
    try:
        start = tokens.index(name)
    except ValueError:
        raise DefError(f"no {name} section")
    try:
        end = tokens.index("END", start)
        while tokens[end + 1] != name:
            end = tokens.index("END", end + 1)
    except (ValueError, IndexError):
        raise DefError(f"{name} section has no end")
    body = tokens[start + 3:end]
    statements, current = [], []
    for token in body:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise DefError(f"{name} section ends inside a statement")
    return statements


def read_def(path):
    if not path.is_file():
        raise DefError(f"{path}: missing")
    tokens = path.read_text().split()
    components = {}
    for words in section(tokens, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"{path}: cannot read component '{' '.join(words[:6])}'")
        place = ()
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and words[index - 1] == "+":
                place = tuple(words[index:index + 6]) if word != "UNPLACED" else (word,)
        components[words[1]] = (words[2], place)
    nets = {}
    for words in section(tokens, "NETS"):
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"{path}: cannot read net '{' '.join(words[:6])}'")
        pins, index = [], 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise DefError(f"{path}: cannot read the connections of net {words[1]}")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        use, wiring = "SIGNAL", []
        rest = words[index:]
        for position, word in enumerate(rest):
            if word == "USE" and position + 1 < len(rest):
                use = rest[position + 1]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and not wiring:
                wiring = rest[position:]
        nets[words[1]] = (tuple(sorted(pins)), use, tuple(wiring))
    return components, nets


def kept_objects(components, nets):
    cells = {name for name, (master, _) in components.items() if REGISTER.match(master)}
    registers = len(cells)
    clocks = {name for name, (_, use, _) in nets.items() if use == "CLOCK"}
    ports = {name for name, (pins, use, _) in nets.items() if use not in ("POWER", "GROUND")
             and any(inst == "PIN" for inst, _ in pins)} - clocks
    for name in clocks:
        cells.update(inst for inst, _ in nets[name][0] if inst != "PIN")
    return registers, cells, clocks, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", type=Path, help="routed DEF before the ECO")
    parser.add_argument("after", type=Path, help="DEF after the ECO")
    parser.add_argument("--report", type=Path, help="also write the report here")
    args = parser.parse_args()

    lines, failed = [f"{args.before} -> {args.after}"], False
    try:
        components_before, nets_before = read_def(args.before)
        components_after, nets_after = read_def(args.after)
        registers, cells, clocks, ports = kept_objects(components_before, nets_before)
        if not registers or not clocks or not ports:
            raise DefError(f"{args.before}: {registers} registers, {len(clocks)} clock nets, "
                           f"{len(ports)} port nets; nothing to keep")
        lines.append(f"  kept: {registers} registers and latches, {len(cells) - registers} other cells on clock nets,"
                     f" {len(clocks)} clock nets, {len(ports)} port nets")
        changes = []
        for name in sorted(cells):
            if name not in components_after:
                changes.append(f"cell {name} removed")
            elif components_after[name][0] != components_before[name][0]:
                changes.append(f"cell {name} changed master {components_before[name][0]} -> {components_after[name][0]}")
            elif components_after[name][1] != components_before[name][1]:
                changes.append(f"cell {name} moved {' '.join(components_before[name][1])} -> "
                               f"{' '.join(components_after[name][1])}")
        for kind, names in (("clock net", clocks), ("port net", ports)):
            for name in sorted(names):
                if name not in nets_after:
                    changes.append(f"{kind} {name} removed")
                elif nets_after[name][0] != nets_before[name][0]:
                    changes.append(f"{kind} {name} changed connections")
                elif nets_after[name][2] != nets_before[name][2]:
                    changes.append(f"{kind} {name} changed wiring")
        if changes:
            failed = True
            lines.append(f"  FAIL {len(changes)} kept objects changed:")
            lines.extend(f"    {change}" for change in changes)
        else:
            lines.append("  none changed")
    except (DefError, OSError) as error:
        failed = True
        lines.append(f"  FAIL {error}")
    lines.append("ECO KEPT FAIL" if failed else "ECO KEPT PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
