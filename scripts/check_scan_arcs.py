#!/usr/bin/env python3
"""Check that timing views time shift mode at their scan ports.

Every scan_out pin needs an arc from a clock, and scan_en and every scan_in pin a setup and a hold
check against one. Exit 1 on any missing arc, or a view that cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CLOCK_ARCS = {"rising_edge", "falling_edge"}
SETUP_CHECKS = {"setup_rising", "setup_falling"}
HOLD_CHECKS = {"hold_rising", "hold_falling"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    text = COMMENT.sub(" ", text.replace("\\\n", " "))
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read {text[position:position + 40].strip()!r}")
        position = match.end()
        quoted, symbol, word = match.groups()
        yield quoted[1:-1] if quoted else symbol or word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ValueError("the file ends inside a group")
        index += 1
        return stream[index - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while (word := take()) != ";":
                    value.append(word)
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word)
                follow = take()
                if follow == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif follow != ";":
                    raise ValueError(f"unexpected '{follow}' after {name}")
            else:
                raise ValueError(f"unexpected '{mark}' after {name}")

    if take() != "library" or take() != "(":
        raise ValueError("no library group")
    while take() != ")":
        pass
    if take() != "{":
        raise ValueError("no library group")
    library = Group("library", [])
    body(library)
    if index != len(stream):
        raise ValueError("text after the library group")
    return library


def check_view(path):
    library = parse(Path(path).read_text())
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        return [f"{len(cells)} cells, expected one"], ""

    pins = {}
    for group in cells[0].groups:
        members = group.groups if group.kind == "bus" else [group]
        for pin in members:
            if pin.kind == "pin":
                pins[pin.args[0]] = pin
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}

    # timing types of each pin whose related pin is a clock
    clocked = {}
    for name, pin in pins.items():
        clocked[name] = set()
        for timing in pin.groups:
            if timing.kind == "timing" and set(timing.attributes.get("related_pin", "").split()) & clocks:
                clocked[name].add(timing.attributes.get("timing_type", "combinational"))

    def bits(bus):
        return sorted(int(match[1]) for name in pins if (match := re.fullmatch(rf"{bus}\[(\d+)\]", name)))

    problems = []
    if not clocks:
        problems.append("no clock pin")
    scan_in = bits("scan_in")
    scan_out = bits("scan_out")
    if not scan_in or scan_in != scan_out:
        problems.append(f"scan_in bits {scan_in} and scan_out bits {scan_out} differ or are missing")
    checked = [f"scan_in[{bit}]" for bit in scan_in]
    if "scan_en" in pins:
        checked.insert(0, "scan_en")
    else:
        problems.append("no scan_en pin")

    for name in checked:
        for label, kinds in (("setup", SETUP_CHECKS), ("hold", HOLD_CHECKS)):
            if not clocked[name] & kinds:
                problems.append(f"{name} has no {label} check against a clock")
    for name in (f"scan_out[{bit}]" for bit in scan_out):
        if not clocked[name] & CLOCK_ARCS:
            problems.append(f"{name} has no arc from a clock")
    return problems, f"scan_en, {len(scan_in)} scan_in, {len(scan_out)} scan_out"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views", nargs="+", help="Liberty views, one a corner")
    args = parser.parse_args()

    failed = False
    for path in args.views:
        try:
            problems, summary = check_view(path)
        except (OSError, ValueError) as error:
            problems, summary = [f"cannot read: {error}"], ""
        for problem in problems:
            print(f"FAIL {path}: {problem}")
        if problems:
            failed = True
        else:
            print(f"ok {path}: {summary}")
    print("SCAN ARCS FAIL" if failed else "SCAN ARCS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
