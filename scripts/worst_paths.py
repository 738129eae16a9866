#!/usr/bin/env python3
"""Worst setup and hold paths of each mode and corner, from a sign-off run's timing reports."""

import argparse
import os
import re
import sys

KEYWORDS = re.compile(
    r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
    r"|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism"
    r"|library (setup|hold|recovery|removal) time|max_delay|min_delay|data arrival time|data required time"
    r"|slack \((MET|VIOLATED)\)|time borrowed from endpoint|time given to startpoint"
)
ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)(?:(?P<edge>[\^v])\s+)?(?P<text>\S.*?)\s*$")
PIN = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^()\s]+)\)$")
# the lines that follow a latch path's slack line, as the timer prints them
BORROW = re.compile(
    r"^(user max time borrow|\S+ nominal pulse width|\S+ pulse width|clock latency difference|library setup time"
    r"|CRPR difference|max time borrow|actual time borrow|open edge time)\s+-?\d+(\.\d+)?$"
)
CHECKS = {"setup": "max", "hold": "min"}


class ReportError(Exception):
    pass


def short_name(name):
    # yosys leaves the register's cell type on its name, such as word[3]$_DFFE_PP_
    return re.sub(r"\$_[A-Z][A-Z0-9]*_[A-Z0-9_]*_", "", name)


def read_row(line, where):
    row = ROW.match(line)
    if not row:
        raise ReportError(f"{where}: cannot read the line '{line.strip()}'")
    fields = row.group("numbers").split()
    numbers = [float(number) for number in fields]
    text = row.group("text")
    if KEYWORDS.fullmatch(text):
        # a difference of two rounded times may be off by two units of the last printed digit
        digits = len(fields[-1].partition(".")[2])
        return {"kind": text, "time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else None,
                "tolerance": 2 * 10.0 ** -digits}
    pin = PIN.match(text)
    if not pin or not row.group("edge") or len(numbers) not in (3, 5):
        raise ReportError(f"{where}: cannot read the line '{line.strip()}'")
    return {"kind": "pin", "pin": pin.group("pin"), "cell": pin.group("cell"), "delay": numbers[-2], "time": numbers[-1]}


def row_index(rows, kind, where, start=0):
    for index in range(start, len(rows)):
        if rows[index]["kind"] == kind:
            return index
    raise ReportError(f"{where}: no '{kind}' line")


def clock_latency(rows, edge, reference):
    if edge is None or reference is None:
        return None
    return rows[reference]["time"] - rows[edge]["time"]


def read_path(lines, first, report, check):
    where = f"{report}:{first + 1}"
    if not any(re.search(r"slack \((MET|VIOLATED)\)\s*$", line) for line in lines):
        raise ReportError(f"{where}: the path ends before its slack line, so the report is cut short")

    # header
    header = {}
    index = 0
    while index < len(lines) and not re.search(r"\bDescription\s*$", lines[index]):
        line = lines[index]
        field = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+?)\s*$", line)
        if field:
            header[field.group(1)] = field.group(2)
        elif line.strip() and not re.match(r"^\s+\(.*\)\s*$", line):
            raise ReportError(f"{report}:{first + index + 1}: cannot read the line '{line.strip()}'")
        index += 1
    for field in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if field not in header:
            raise ReportError(f"{where}: the path has no '{field}' line")
    if header["Path Type"] != CHECKS[check]:
        raise ReportError(f"{where}: a {header['Path Type']} path in a {check} report")
    start = header["Startpoint"].split(" (")[0]
    end = header["Endpoint"].split(" (")[0]

    # table, and for a latch at the end the time it may borrow, which follows the slack line
    table = lines[index + 1:]
    borrowing = [offset for offset, line in enumerate(table) if line.strip() == "Time Borrowing Information"]
    if borrowing:
        if "level-sensitive latch" not in header["Endpoint"]:
            raise ReportError(f"{report}:{first + index + 2 + borrowing[0]}: time borrowing on a path that ends on no latch")
        for offset, line in enumerate(table[borrowing[0] + 1:], index + 2 + borrowing[0]):
            if line.strip() and not re.match(r"^-+\s*$", line) and not BORROW.match(line.strip()):
                raise ReportError(f"{report}:{first + offset + 1}: cannot read the line '{line.strip()}'")
        table = table[:borrowing[0]]
    rows = []
    for offset, line in enumerate(table, index + 1):
        if line.strip() and not re.match(r"^-+\s*$", line):
            rows.append(read_row(line, f"{report}:{first + offset + 1}"))
    arrival = row_index(rows, "data arrival time", where)
    required = row_index(rows, "data required time", where, arrival + 1)
    slack_row = rows[-1]
    if not slack_row["kind"].startswith("slack"):
        raise ReportError(f"{where}: the path does not end on its slack line")
    slack = slack_row["time"]
    balance = rows[required]["time"] - rows[arrival]["time"]
    if check == "hold":
        balance = -balance
    if abs(balance - slack) > slack_row["tolerance"]:
        raise ReportError(f"{where}: slack {slack} is not the difference of the required and arrival times")

    # data path
    launch = rows[:arrival]
    edges = [number for number, row in enumerate(launch) if row["kind"].startswith("clock ") and row["kind"].endswith("edge)")]
    launch_edge = edges[0] if edges else None
    external = [number for number, row in enumerate(launch) if row["kind"] == "input external delay"]
    if external:
        data_start = external[0] + 1
        launch_reference = external[0] - 1 if launch_edge is not None and external[0] > launch_edge else None
    else:
        clock_pins = [number for number, row in enumerate(launch)
                      if row["kind"] == "pin" and row["pin"].startswith(start + "/")]
        if not clock_pins:
            raise ReportError(f"{where}: no pin of the startpoint {start} in the path")
        data_start = clock_pins[0] + 1
        launch_reference = clock_pins[0] if launch_edge is not None else None
    data = [row for row in launch[data_start:] if row["kind"] == "pin"]
    if not data or len(data) != len(launch) - data_start:
        raise ReportError(f"{where}: the data path holds lines other than pins")
    endpoint = data[-1]
    if endpoint["pin"] != end and not endpoint["pin"].startswith(end + "/"):
        raise ReportError(f"{where}: the data path ends on {endpoint['pin']}, not on the endpoint {end}")
    if abs(endpoint["time"] - rows[arrival]["time"]) > slack_row["tolerance"]:
        raise ReportError(f"{where}: the data arrival time is not the time at {endpoint['pin']}")
    depth = sum(1 for row in data[:-1] if row["cell"] not in ("in", "out") and not row["pin"].startswith(start + "/"))

    # clock arrival at both ends
    capture = rows[arrival + 1:required]
    capture_edges = [number for number, row in enumerate(capture) if row["kind"].startswith("clock ") and row["kind"].endswith("edge)")]
    capture_edge = capture_edges[0] if capture_edges else None
    capture_reference = None
    if capture_edge is not None:
        number = capture_edge + 1
        while number < len(capture) and (capture[number]["kind"] in ("pin", "clock source latency")
                                         or capture[number]["kind"].startswith("clock network delay")):
            capture_reference = number
            number += 1
    launch_latency = clock_latency(launch, launch_edge, launch_reference)
    capture_latency = clock_latency(capture, capture_edge, capture_reference)
    pessimism = [row["delay"] for row in capture if row["kind"] == "clock reconvergence pessimism"]

    return {
        "group": header["Path Group"],
        "start": start,
        "end": end,
        "end_pin": endpoint["pin"],
        "slack": slack,
        "depth": depth,
        "stages": data,
        "launch": launch_latency,
        "capture": capture_latency,
        "pessimism": pessimism[0] if pessimism else None,
        "input_delay": bool(external),
        "output_delay": any(row["kind"] == "output external delay" for row in capture),
    }


def read_report(report, check):
    if not os.path.isfile(report):
        raise ReportError(f"{report}: missing")
    lines = open(report).read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ReportError(f"{report}: no path")
    for number, line in enumerate(lines[:starts[0]]):
        if line.strip():
            raise ReportError(f"{report}:{number + 1}: cannot read the line '{line.strip()}'")
    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        paths.append(read_path(lines[first:last], first, report, check))
    return paths


def worst(paths, count):
    chosen = []
    ends = set()
    for path in sorted(paths, key=lambda path: path["slack"]):
        if path["end_pin"] not in ends:
            ends.add(path["end_pin"])
            chosen.append(path)
    return chosen[:count]


def ps(value):
    return 1000.0 * value


def end_name(path):
    pin = path["end_pin"]
    if pin == path["end"] or re.search(r"/D$", pin):
        return short_name(path["end"])
    return short_name(pin)


def describe(path, rank, stage_count):
    lines = [f"  {rank}. {ps(path['slack']):+.1f} ps  {path['group']}  {short_name(path['start'])} to {end_name(path)}, "
             f"depth {path['depth']}"]
    stages = sorted(path["stages"], key=lambda row: -row["delay"])[:stage_count]
    for row in stages:
        lines.append(f"       {ps(row['delay']):6.1f} ps  {short_name(row['pin'])} ({row['cell']})")
    if path["launch"] is None or path["capture"] is None:
        lines.append("       skew: the report gives no launch or capture clock arrival for this path")
    else:
        skew = path["capture"] - path["launch"]
        pessimism = "" if path["pessimism"] is None else f", CRPR {ps(path['pessimism']):+.1f} ps"
        # a port's clock arrival is the one at its input or output delay's reference
        launch = " at the input delay's reference" if path["input_delay"] else ""
        capture = " at the output delay's reference" if path["output_delay"] else ""
        lines.append(f"       skew {ps(skew):+.1f} ps (launch clock {ps(path['launch']):.1f} ps{launch}, "
                     f"capture clock {ps(path['capture']):.1f} ps{capture}{pessimism})")
    return lines


def level_report(run, modes, checks, corners, count):
    lines = [f"run {run}"]
    for mode in modes:
        for check in checks:
            for corner in corners:
                relative = os.path.join("timing", mode, corner, f"{check}.rpt")
                paths = read_report(os.path.join(run, relative), check)
                groups = {}
                for path in paths:
                    groups[path["group"]] = groups.get(path["group"], 0) + 1
                listed = ", ".join(f"{group} {number}" for group, number in groups.items())
                lines.append(f"{mode} {check} at {corner}, from {relative} ({len(paths)} paths: {listed})")
                chosen = worst(paths, count)
                for rank, path in enumerate(chosen, 1):
                    lines += describe(path, rank, 3)
                if len(chosen) < count:
                    lines.append(f"  the report holds only {len(chosen)} endpoints")
                for group, number in groups.items():
                    if number < count:
                        lines.append(f"  note that the report lists {number} paths of {group}, "
                                     f"so a path of that group could be missing past rank {number}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="run", help="a sign-off run's folder, such as build/signoff/ccu_lane")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--checks", default="setup,hold")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--top", type=int, default=3, metavar="N", help="paths kept per report, each to its own endpoint")
    parser.add_argument("--output", help="also write the listing to this file, only when every report was read")
    args = parser.parse_args()
    if args.top < 1:
        parser.error("--top must be 1 or more")
    checks = args.checks.split(",")
    for check in checks:
        if check not in CHECKS:
            parser.error(f"unknown check {check}")

    lines = []
    try:
        for run in args.runs:
            if lines:
                lines.append("")
            lines += level_report(run, args.modes.split(","), checks, args.corners.split(","), args.top)
    except ReportError as error:
        sys.exit(f"worst_paths: {error}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)


if __name__ == "__main__":
    main()
