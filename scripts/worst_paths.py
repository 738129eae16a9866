#!/usr/bin/env python3
"""Worst setup path at SS and worst hold path at FF of each mode, from a sign-off run's reports."""

import argparse
import os
import re
import sys


def read_path(block, report):
    start = re.search(r"Startpoint: (\S+)", block)
    end = re.search(r"Endpoint: (\S+)", block)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and slack):
        sys.exit(f"{report}: a path was not read")

    # data path: from the startpoint's clock pin (or input port) to the data arrival time
    arrival = block[: block.index("data arrival time")]
    lines = arrival.splitlines()
    launch = 0
    for index, line in enumerate(lines):
        if re.search(r"/(CLK|CK|clk)\s+\(", line) or "(in)" in line:
            launch = index
    cells = [line for line in lines[launch + 1:] if re.search(r"/\w+ \(\w+\)\s*$", line)]
    stages = [line for line in cells if not re.search(r"/(D|SI|SE|[a-z_]+_in\w*)\s+\(", line)]
    # the first stage is the launching register's output, unless the path starts at a port
    depth = len(stages) - (0 if "(in)" in lines[launch] else 1)
    data = [line.rstrip() for line in lines[launch:] if line.strip() and "data arrival" not in line]
    excerpt = data if len(data) <= 6 else data[:3] + ["    ..."] + data[-3:]
    excerpt.append(slack.group(0).rstrip())
    return {
        "start": start.group(1),
        "end": end.group(1),
        "slack_ps": 1000.0 * float(slack.group(1)),
        "depth": max(depth, 0),
        "excerpt": excerpt,
    }


def worst_path(report):
    if not os.path.isfile(report):
        sys.exit(f"{report}: missing")
    text = open(report).read()
    blocks = ["Startpoint: " + block for block in text.split("Startpoint: ")[1:]]
    if not blocks:
        sys.exit(f"{report}: no path")
    paths = [read_path(block, report) for block in blocks]
    return min(paths, key=lambda path: path["slack_ps"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/ccu_lane")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    for mode in args.modes.split(","):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            path = worst_path(os.path.join(args.run, "timing", mode, corner, f"{check}.rpt"))
            print(f"{mode} {check} {corner}: slack {path['slack_ps']:+.1f} ps, logic depth {path['depth']}")
            print(f"  from {path['start']}")
            print(f"  to   {path['end']}")
            for line in path["excerpt"]:
                print(f"    {line}")


if __name__ == "__main__":
    main()
