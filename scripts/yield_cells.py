#!/usr/bin/env python3
"""Build the yield-approved ASAP7 cell list from the installed Liberty files.

The yield qualification removes, in every threshold flavour:
  * every cell below x1 drive (xp2, xp25, xp33, xp5, xp67, xp75 and so on);
    drives above x1 such as x1p5 or x2p67 stay,
  * every AOI and OAI cell with a three-input group (AOI31, AOI33, AOI333,
    OAI32, OAI333 and the like: any group digit of 3 or more),
  * the non-inverting AO and OA twins with a three-input group (AO31, AO33,
    AO333, OA33, OA333 and the like), because in this library they are built
    as the AOI or OAI stage followed by an inverter, so they carry the same
    three-high series stack that the qualification removes.

The SRAM threshold flavour is not qualified for this design. No stage reads
its libraries, so dont_use.txt leaves it out, and the netlist check fails on
any of its cells as off-list. Tap, filler and decap cells come from the cell LEF, have no drive and
are listed apart as physical cells.

Writes approved.txt, dont_use.txt, physical.txt and dropped.tsv to the output
folder, and fails on a library that holds no cell, a cell name whose drive or
flavour it cannot read, or flavours and corners that disagree on the cells.
"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
QUALIFIED = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")

CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<function>[A-Za-z0-9]+?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<suffix>[A-Za-z]*)$")
COMPLEX = re.compile(r"^(AOI|OAI|AO|OA)(?P<groups>\d+)$")
LIBRARY_FILE = re.compile(r"^asap7sc7p5t_(?P<family>[A-Z]+)_(?P<vt>[A-Z]+)_(?P<corner>[A-Z]+)_nldm_\d+\.lib(\.gz)?$")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+b?)$")


class CellError(Exception):
    pass


def read_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        cells = [m.group(1) for m in map(CELL_LINE.match, handle) if m]
    if not cells:
        raise CellError(f"{path}: no cell found")
    return cells


def drive_of(name, base):
    match = DRIVE.match(base)
    if not match or not (match.group("whole") or match.group("fraction")):
        raise CellError(f"{name}: no drive strength in the name")
    whole = int(match.group("whole") or 0)
    fraction = match.group("fraction")
    value = whole + (float("0." + fraction) if fraction else 0.0)
    return match.group("function"), value


def verdict(name):
    match = CELL_NAME.match(name)
    if not match:
        raise CellError(f"{name}: not an ASAP7 7.5-track cell name")
    base, flavour = match.group("base"), match.group("flavour")
    function, drive = drive_of(name, base)
    if flavour not in QUALIFIED:
        return [f"flavour {flavour} not qualified"]
    reasons = []
    if drive < 1.0:
        reasons.append(f"drive x{drive:g} below x1")
    complex_gate = COMPLEX.match(function)
    if complex_gate and max(int(d) for d in complex_gate.group("groups")) >= 3:
        inverting = complex_gate.group(1) in ("AOI", "OAI")
        reasons.append("three-input group" if inverting else "three-input group behind an inverter")
    return reasons


def library_files(folder):
    found = {}
    for path in sorted(folder.iterdir()):
        match = LIBRARY_FILE.match(path.name)
        if not match or match.group("family") not in FAMILIES:
            continue
        if match.group("vt") not in FLAVOURS:
            continue
        key = (match.group("vt"), match.group("corner"))
        found.setdefault(key, []).append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    default_lib = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    default_lef = default_lib.parent.parent / "lef"
    parser.add_argument("--lib-dir", type=Path, default=default_lib)
    parser.add_argument("--lef-dir", type=Path, default=default_lef)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        files = library_files(args.lib_dir)
        if not files:
            raise CellError(f"{args.lib_dir}: no ASAP7 standard-cell Liberty file")

        names_by_key = {}
        for key, paths in files.items():
            names = set()
            for path in paths:
                names.update(read_cells(path))
            names_by_key[key] = names
        cells = sorted(set().union(*names_by_key.values()))
        approved, dropped = [], []
        for name in cells:
            reasons = verdict(name)
            if reasons:
                dropped.append((name, "; ".join(reasons)))
            else:
                approved.append(name)

        # every flavour and corner must list the same cells
        for vt in FLAVOURS:
            keys = [(vt, corner) for corner in CORNERS]
            missing = [k for k in keys if k not in names_by_key]
            if missing:
                raise CellError(f"no Liberty for {', '.join('_'.join(k) for k in missing)}")
            reference = names_by_key[keys[0]]
            for key in keys[1:]:
                if names_by_key[key] != reference:
                    diff = sorted(reference ^ names_by_key[key])
                    raise CellError(f"{'_'.join(key)} differs from {vt}_SS in {', '.join(diff[:5])}")
        bases = set()
        for vt in FLAVOURS:
            bases.add(frozenset(re.sub(r"_ASAP7_75t_\w+$", "", n) for n in names_by_key[(vt, "SS")]))
        if len(bases) != 1:
            raise CellError("the threshold flavours do not hold the same cells")

        physical = []
        for lef in sorted(args.lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")):
            with open(lef) as handle:
                for line in handle:
                    match = LEF_MACRO.match(line)
                    if not match:
                        continue
                    cell = CELL_NAME.match(match.group(1))
                    if cell and PHYSICAL.match(cell.group("base")) and cell.group("flavour") in QUALIFIED:
                        physical.append(match.group(1))
        if not physical:
            raise CellError(f"{args.lef_dir}: no tap, filler or decap cell in the cell LEF")
    except (CellError, OSError) as error:
        print(f"yield_cells: {error}", file=sys.stderr)
        return 1

    dont_use = [name for name, reason in dropped if not reason.startswith("flavour")]

    # files are rewritten only when their content changes, so that later stages keep their dates
    args.out.mkdir(parents=True, exist_ok=True)
    outputs = {
        "approved.txt": "\n".join(approved) + "\n",
        "dont_use.txt": "\n".join(dont_use) + "\n",
        "physical.txt": "\n".join(sorted(set(physical))) + "\n",
        "dropped.tsv": "".join(f"{n}\t{r}\n" for n, r in dropped),
    }
    for name, text in outputs.items():
        path = args.out / name
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)

    counts = {}
    for _, reason in dropped:
        for part in reason.split("; "):
            key = "drive below x1" if part.startswith("drive") else part
            counts[key] = counts.get(key, 0) + 1
    print(f"read {sum(len(p) for p in files.values())} Liberty files, {len(cells)} cells")
    print(f"approved {len(approved)} cells in flavours {', '.join(QUALIFIED)}")
    for reason, count in sorted(counts.items()):
        print(f"dropped {count:4d}  {reason}")
    print(f"physical cells {len(set(physical))}, dont-use entries {len(dont_use)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
