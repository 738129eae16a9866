#!/usr/bin/env python3
"""Spread of estimated against extracted hold slack, per scene, from the files of estimate_spread.tcl."""

import argparse
import re
import sys
from pathlib import Path

END = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def read_ends(path):
    if not path.exists():
        sys.exit(f"{path} is missing")
    ends = {}
    for line in path.read_text().splitlines():
        match = END.match(line)
        if match:
            ends[match.group(1)] = float(match.group(5))
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--scenes", default="ff,shift_ff")
    parser.add_argument("--under", type=float, default=30.0, help="extracted slack below which an endpoint counts, ps")
    args = parser.parse_args()
    print(f"{'scene':9s} {'estimate':13s} {'ends':>6s} {'min':>7s} {'median':>7s} {'p99':>7s} {'max':>7s}")
    for scene in args.scenes.split(","):
        extracted = read_ends(args.folder / f"extracted_{scene}.txt")
        if not extracted:
            sys.exit(f"no endpoint read at {scene}")
        for estimate in ("placement", "global_route"):
            estimated = read_ends(args.folder / f"{estimate}_{scene}.txt")
            spread = sorted(estimated[name] - slack for name, slack in extracted.items()
                            if name in estimated and slack < args.under)
            if not spread:
                sys.exit(f"no endpoint under {args.under} ps at {scene} has a {estimate} slack")
            count = len(spread)
            print(f"{scene:9s} {estimate:13s} {count:6d} {spread[0]:7.2f} {spread[count // 2]:7.2f} "
                  f"{spread[min(count - 1, int(0.99 * count))]:7.2f} {spread[-1]:7.2f}")


if __name__ == "__main__":
    main()
