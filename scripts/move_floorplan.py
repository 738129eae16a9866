#!/usr/bin/env python3
"""Writes a DEF with the east-most instance of a macro moved east, or with the first pin of a pattern moved
onto the south edge, as a bad input for the floorplan check."""

import argparse
import fnmatch
import re
import sys


def move_macro(text, master, distance, scale):
    pattern = re.compile(rf"^(\s*-\s+\S+\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+\S+\s*;)", re.M)
    matches = list(pattern.finditer(text))
    if not matches:
        sys.exit(f"no placed {master}")
    match = max(matches, key=lambda item: int(item.group(2)))
    x = int(match.group(2)) + round(distance * scale)
    return text[:match.start()] + match.group(1) + str(x) + match.group(3) + text[match.end():]


def move_pin(text, name_pattern, die_bottom):
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS\b", text, re.S | re.M)
    if not pins:
        sys.exit("no PINS section")
    offset = pins.start(1)
    for statement in re.finditer(r"-\s+(\S+)[^;]*;", pins.group(1)):
        if not fnmatch.fnmatchcase(statement.group(1), name_pattern):
            continue
        body = statement.group(0)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        lows = [int(low) for low in re.findall(r"\+\s+LAYER\s+\S+\s+\(\s*-?\d+\s+(-?\d+)\s*\)", body)]
        if not place or not lows:
            sys.exit(f"pin {statement.group(1)} is not placed")
        moved = body[:place.start(2)] + str(die_bottom - min(lows)) + body[place.end(2):place.start(3)] + "N" + body[place.end(3):]
        start = offset + statement.start()
        return text[:start] + moved + text[offset + statement.end():]
    sys.exit(f"no pin matches {name_pattern}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan")
    parser.add_argument("--macro", help="master whose east-most instance moves")
    parser.add_argument("--east", type=float, default=0.0, help="distance in um")
    parser.add_argument("--pin", help="pattern of the pin names, of which the first moves to the south edge")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit(f"no UNITS or DIEAREA in {args.floorplan}")

    changed = text
    if args.macro:
        changed = move_macro(changed, args.macro, args.east, int(units.group(1)))
    if args.pin:
        changed = move_pin(changed, args.pin, int(die.group(2)))
    if changed == text:
        sys.exit("nothing moved")
    sys.stdout.write(changed)


if __name__ == "__main__":
    main()
