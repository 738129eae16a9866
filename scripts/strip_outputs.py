#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires.

Used to take the scan outputs off a netlist before it is compared with a
reference that lacks them. Fails if a named port is not an output of the top.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print(f"strip_outputs: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    ports = [p.strip() for p in header.group(1).split(",")]
    for port in args.ports:
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        if port not in ports or not declaration.search(body):
            print(f"strip_outputs: {port} is not an output of {args.top}", file=sys.stderr)
            return 1
        ports.remove(port)
        body = declaration.sub(lambda m: f"wire {m.group(1)}{port};", body, count=1)
    new_header = f"module {args.top}({', '.join(ports)});"
    sys.stdout.write(text[:header.start()] + new_header + body + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
