#!/usr/bin/env python3
"""Writes a DEF with the first placed instance of a master mirrored, as a bad input for the floorplan check."""

import re
import sys

MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    path, master = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(rf"^(\s*-\s+\S+\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)(\s*;)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no placed {master} in {path}")
    turned = match.group(1) + MIRROR[match.group(2)] + match.group(3)
    sys.stdout.write(text[:match.start()] + turned + text[match.end():])


if __name__ == "__main__":
    main()
