#!/usr/bin/env python3
"""Refresh the RTL file lists of designs/ccu_lane.json and designs/ccu_top.json.

The partition's files are ccu_pkg.sv and every module below ccu_lane, and its
bench is its own testbench at the partition's ports. The top takes all of the
RTL and the top's testbench. Other keys are left as they are. With --check, nothing
is written and the exit code is 1 if a list is out of date.
"""

import argparse
import json
import re
import sys
from pathlib import Path

PACKAGE = "rtl/ccu_pkg.sv"
LANE_BENCH = ["tb/ccu_tb_pkg.sv", "tb/ccu_lane_tb.sv"]
BENCH = ["tb/ccu_tb_pkg.sv", "tb/ccu_top_tb.sv"]
INSTANCE = re.compile(r"^\s*(ccu_\w+)\s+(?:#\s*\(|\w+\s*\()", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def children(path):
    text = COMMENT.sub("", path.read_text())
    return set(INSTANCE.findall(text)) - {path.stem}


def below(module, graph):
    found, pending = {module}, [module]
    while pending:
        for child in graph.get(pending.pop(), ()):
            if child in graph and child not in found:
                found.add(child)
                pending.append(child)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    sources = sorted(Path("rtl").glob("*.sv"))
    if Path(PACKAGE) not in sources:
        print(f"update_designs: {PACKAGE} is missing", file=sys.stderr)
        return 1
    graph = {path.stem: children(path) for path in sources}
    if "ccu_lane" not in graph:
        print("update_designs: rtl/ccu_lane.sv is missing", file=sys.stderr)
        return 1
    every = [PACKAGE] + [str(p) for p in sources if str(p) != PACKAGE]
    lane = [PACKAGE] + sorted(f"rtl/{m}.sv" for m in below("ccu_lane", graph))

    stale = False
    for name in ("ccu_lane", "ccu_top"):
        path = Path("designs") / f"{name}.json"
        if name == "ccu_lane":
            design = json.loads(path.read_text())
            design["files"] = lane
            design["bench"]["files"] = LANE_BENCH
        else:
            design = json.loads(path.read_text())
            design["files"] = every
            design["bench"]["files"] = BENCH
        text = json.dumps(design, indent=2) + "\n"
        if not path.exists() or path.read_text() != text:
            stale = True
            if args.check:
                print(f"{path}: file lists out of date")
            else:
                path.write_text(text)
                print(f"{path}: file lists refreshed")
    return 1 if stale and args.check else 0


if __name__ == "__main__":
    sys.exit(main())
