#!/usr/bin/env python3
"""Compare the slacks and SRAM derates of two sets of flat timing logs (scripts/flat_timing.tcl).

Each log holds one mode, named by its SDC (ccu_top.func.sdc gives func), with the worst and total
slack of setup and hold at each corner, and the late and early derate measured on each SRAM. Each
mode found in either set must have every corner and check exactly once in both, and at least one
derate line, and the figures must be equal as printed. Exit 1 on any difference, a missing or
repeated line, or a log that cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(?P<sdc>\S+\.sdc) (?P<corner>\w+) (?P<check>setup|hold): worst (?P<worst>-?[\d.]+) ps, total (?P<total>-?[\d.]+) ps$")
DERATE = re.compile(r"^(?P<sdc>\S+\.sdc) (?P<corner>\w+) (?P<side>late|early) derate (?P<macro>\S+): (?P<figures>.+)$")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")


def read_logs(paths, problems, label):
    found = {}
    derates = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            problems.append(f"{label}: {error}")
            continue
        matches = [match for match in map(LINE.match, lines) if match]
        if not matches:
            problems.append(f"{label}: no slack line in {path}")
        for match in matches:
            mode = match["sdc"].split(".")[-2]
            key = (mode, match["corner"], match["check"])
            if key in found:
                problems.append(f"{label}: {' '.join(key)} appears twice")
            found[key] = (match["worst"], match["total"])
        for match in filter(None, map(DERATE.match, lines)):
            key = (match["sdc"].split(".")[-2], match["corner"], match["side"], match["macro"])
            if key in derates:
                problems.append(f"{label}: {' '.join(key)} derate appears twice")
            derates[key] = match["figures"]
    return found, derates


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", nargs="+", required=True, help="logs of the reference set")
    parser.add_argument("--candidate", nargs="+", required=True, help="logs of the set under test")
    parser.add_argument("--names", nargs=2, default=("reference", "candidate"), help="column names")
    args = parser.parse_args()

    problems = []
    reference, reference_derates = read_logs(args.reference, problems, args.names[0])
    candidate, candidate_derates = read_logs(args.candidate, problems, args.names[1])
    modes = sorted({key[0] for key in reference} | {key[0] for key in candidate})

    print(f"{'mode':6} {'corner':6} {'check':6} {args.names[0]:>22} {args.names[1]:>22}  equal")
    for mode in modes:
        for corner in CORNERS:
            for check in CHECKS:
                key = (mode, corner, check)
                cells = []
                for label, figures in zip(args.names, (reference, candidate)):
                    if key in figures:
                        cells.append("{} / {}".format(*figures[key]))
                    else:
                        cells.append("missing")
                        problems.append(f"{label}: no {check} line for {mode} at {corner}")
                same = key in reference and key in candidate and reference[key] == candidate[key]
                if key in reference and key in candidate and not same:
                    problems.append(f"{mode} {corner} {check}: {cells[0]} against {cells[1]} ps")
                print(f"{mode:6} {corner:6} {check:6} {cells[0]:>22} {cells[1]:>22}  {'yes' if same else 'NO'}")

    for mode in modes:
        keys = sorted({key for key in reference_derates | candidate_derates if key[0] == mode})
        if not keys:
            problems.append(f"no derate line for {mode}")
        for key in keys:
            figures = [derates.get(key, "missing") for derates in (reference_derates, candidate_derates)]
            same = figures[0] == figures[1]
            if not same:
                problems.append(f"{' '.join(key)} derate: {figures[0]} against {figures[1]}")
            print(f"{' '.join(key)} derate  {'yes' if same else 'NO'}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("FLAT TIMING COMPARISON FAIL")
        return 1
    print("FLAT TIMING COMPARISON PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
