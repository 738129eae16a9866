#!/usr/bin/env python3
"""Check gate netlists against the yield-approved cell list.

Each netlist is one level. Every leaf instance below its top module must be an
approved cell, a physical cell (tap, filler, decap) or a named macro. The SLVT
share is the SLVT instances over all approved-cell instances of the level,
physical cells and macros left out, and must not exceed the limit.

A netlist fails on any off-list cell, an SLVT share over the limit, a missing
file, a statement that cannot be read, no top module or no cell at all.

With --summary LABEL, the output is one line per netlist (the label, the cell
count, the off-list count, the SLVT share and the verdict), and the full
report goes only to --report.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+(?:\.\d+)?"
    r'|"[^"]*"'
    r"|\S"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1",
    "supply0", "supply1", "wand", "wor", "assign", "parameter", "localparam",
    "defparam", "genvar", "timeunit", "timeprecision",
}
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
DEFAULT_MACROS = ("fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64", "ccu_lane")


class NetlistError(Exception):
    pass


def statements(tokens):
    """Yield the token lists of one module body, split at top-level semicolons."""
    current, depth = [], 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == ";" and depth == 0:
            yield current
            current = []
        elif token == "endmodule" and depth == 0 and not current:
            yield ["endmodule"]
        else:
            current.append(token)
    if current:
        yield current


def skip_group(words, start):
    """Return the index after the bracketed group that opens at start."""
    depth = 0
    for index in range(start, len(words)):
        if words[index] in "([{":
            depth += 1
        elif words[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise NetlistError("unbalanced brackets")


def parse(path):
    text = COMMENT.sub(" ", path.read_text(errors="replace"))
    tokens = TOKEN.findall(text)
    modules = {}
    current = None
    for words in statements(tokens):
        if not words:
            continue
        head = words[0]
        if current is None:
            if head in ("`timescale", "`default_nettype") or head.startswith("`"):
                continue
            if head != "module" or len(words) < 2:
                raise NetlistError(f"expected a module, read '{' '.join(words[:6])}'")
            current = words[1]
            if current in modules:
                raise NetlistError(f"module {current} defined twice")
            modules[current] = Counter()
            continue
        if head == "endmodule":
            current = None
            continue
        if head in DECLARATIONS:
            continue
        if not IDENTIFIER.match(head):
            raise NetlistError(f"in {current}: cannot read '{' '.join(words[:6])}'")
        index = 1
        if index < len(words) and words[index] == "#":
            index = skip_group(words, index + 1)
        names = 0
        while index < len(words):
            if not IDENTIFIER.match(words[index]):
                raise NetlistError(f"in {current}: cannot read instance of {head}")
            index += 1
            while index < len(words) and words[index] == "[":
                index = skip_group(words, index)
            if index >= len(words) or words[index] != "(":
                raise NetlistError(f"in {current}: instance of {head} has no connections")
            index = skip_group(words, index)
            names += 1
            if index < len(words):
                if words[index] != ",":
                    raise NetlistError(f"in {current}: cannot read instance of {head}")
                index += 1
        if names == 0:
            raise NetlistError(f"in {current}: cannot read '{' '.join(words[:6])}'")
        modules[current][head] += names
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError("no module")
    return modules


def flatten(modules, top, macros):
    memo = {}

    def leaves(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        total = Counter()
        for child, count in modules[name].items():
            if child in modules and child not in macros:
                for leaf, number in leaves(child, trail | {name}).items():
                    total[leaf] += number * count
            else:
                total[child] += count
        memo[name] = total
        return total

    return leaves(top, frozenset())


def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"no module {wanted}")
        return wanted
    children = {child for body in modules.values() for child in body}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}")
    return tops[0]


def read_list(path):
    if not path.is_file():
        raise NetlistError(f"{path}: missing, run the cell-list step first")
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not names:
        raise NetlistError(f"{path}: empty")
    return set(names)


def check(path, approved, physical, macros, top_name, limit):
    modules = parse(path)
    top = find_top(modules, top_name)
    cells = flatten(modules, top, macros)
    off_list = {c: n for c, n in cells.items() if c not in approved and c not in physical and c not in macros}
    logic = sum(n for c, n in cells.items() if c in approved)
    slvt = sum(n for c, n in cells.items() if c in approved and c.endswith("_ASAP7_75t_SL"))
    by_flavour = Counter()
    for cell, count in cells.items():
        if cell in approved:
            by_flavour[cell.rsplit("_", 1)[-1]] += count
    macro_count = sum(n for c, n in cells.items() if c in macros)
    physical_count = sum(n for c, n in cells.items() if c in physical)

    lines = [f"{path}: top {top}"]
    lines.append(
        f"  cells {logic} (LVT {by_flavour['L']}, RVT {by_flavour['R']}, SLVT {by_flavour['SL']}),"
        f" macros {macro_count}, physical {physical_count}"
    )
    failed = False
    if logic == 0:
        lines.append("  FAIL no approved cell in the netlist")
        failed = True
    share = 100.0 * slvt / logic if logic else 0.0
    verdict = "over the limit" if share > limit else "within the limit"
    lines.append(f"  SLVT share {share:.1f}% of {logic} instances ({verdict} of {limit:g}%)")
    if share > limit:
        failed = True
    if off_list:
        failed = True
        lines.append(f"  off-list cells {sum(off_list.values())} of {len(off_list)} kinds:")
        for cell, count in sorted(off_list.items()):
            lines.append(f"    {count:6d}  {cell}")
    else:
        lines.append("  off-list cells 0")
    lines.append("  FAIL" if failed else "  PASS")
    summary = f"cells {logic:6d}  off-list {sum(off_list.values()):4d}  SLVT {share:5.1f}%"
    return failed, lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--cells", type=Path, default=Path("build/cells"), help="folder of the cell list")
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block (repeatable)")
    parser.add_argument("--top", help="top module, when the netlist holds several unused modules")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="SLVT share limit in percent")
    parser.add_argument("--report", type=Path, help="also write the report here")
    parser.add_argument("--summary", metavar="LABEL", help="print one line per netlist, led by this label")
    args = parser.parse_args()

    macros = set(args.macro or DEFAULT_MACROS)
    report, failed = [], False
    try:
        approved = read_list(args.cells / "approved.txt")
        physical = read_list(args.cells / "physical.txt")
    except NetlistError as error:
        print(f"check_cells: {error}", file=sys.stderr)
        return 1
    for path in args.netlists:
        try:
            if not path.is_file():
                raise NetlistError("missing")
            bad, lines, summary = check(path, approved, physical, macros, args.top, args.max_slvt)
            summary = f"{summary}  {'FAIL' if bad else 'PASS'}"
        except (NetlistError, OSError, RecursionError) as error:
            bad, lines, summary = True, [f"{path}: FAIL {error}"], f"FAIL {path}: {error}"
        failed |= bad
        report.extend(lines)
        if args.summary:
            print(f"{args.summary}  {summary}")
    report.append("CELL CHECK FAIL" if failed else "CELL CHECK PASS")
    text = "\n".join(report) + "\n"
    if not args.summary:
        sys.stdout.write(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
