#!/usr/bin/env python3
"""Holds a level's floorplan, and its placement where given, to the floorplan and scan targets, and fails on any
input it cannot read."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# the specification's targets
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
LEAST_ROW_WIDTH = 14.0
HALOS = {
    "fakeram7_256x32": (5.0, 2.0),
    "fakeram_256x64": (5.0, 2.0),
    "fakeregfile_64x64": (5.0, 2.0),
    "ccu_lane": (2.0, 2.0),
}
PARTITIONS = {"ccu_lane"}
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.001
TOP_MOST_AREA = 44000.0
TOP_PARTITIONS = 4
MOST_CHANNEL = 12.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SUPPLY_LAYER = {"ccu_lane": "M5", "ccu_top": "M9"}

# DEF orientation as a map of a point of the master
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def read_lef(path, masters):
    text = read_text(path)
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
        kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?\s*;", body)
        if not size or not kind:
            raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
        pins = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                continue
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": " ".join(part for part in kind.groups() if part),
            "pins": pins,
        }


def read_registers(paths):
    registers = set()
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)', text, re.S | re.M):
            body = match.group(2)
            if "clock_gating_integrated_cell" in body:
                continue
            if re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
                registers.add(match.group(1))
    if not registers:
        raise CheckError("no register found in the sequential Liberty")
    return registers


def def_section(text, name, path, required=False):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required or re.search(rf"^{name}\s+\d+\s*;", text, re.M):
            raise CheckError(f"{path}: no whole {name} section")
        return []
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: {name} declares {match.group(1)} items and holds {len(statements)}")
    return statements


def read_def(path, masters, placed=True):
    text = read_text(path)
    if not re.search(r"^END\s+DESIGN\s*$", text, re.M):
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        x0, y0 = int(x) / scale, int(y) / scale
        rows.append((x0, y0, x0 + int(count) * int(step) / scale, y0 + 0.27))
    # the flow makes the core the whole die
    if not rows:
        raise CheckError(f"{path}: no rows")
    die = layout["die"]
    outside = [row for row in rows if row[0] < die[0] or row[1] < die[1] or row[2] > die[2] + 1e-6 or row[3] > die[3] + 1e-6]
    if outside:
        raise CheckError(f"{path}: a row at {outside[0][:2]} runs outside the die")
    layout["core"] = die

    components = []
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?(?:\s+\+\s+WEIGHT\s+\d+)?\s+\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)(?:\s+\+.*)?$", re.S)
    unplaced = re.compile(r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?(?:\s+\+\s+UNPLACED)?$")
    for statement in def_section(text, "COMPONENTS", path, required=True):
        match = pattern.match(statement)
        loose = None if match or placed else unplaced.match(statement)
        if loose:
            name, master = loose.groups()
            if master not in masters:
                raise CheckError(f"{path}: no LEF view of {master}")
            view = masters[master]
            if view["class"].startswith("BLOCK"):
                raise CheckError(f"{path}: macro {name} is not placed")
            components.append({"name": name, "master": master, "class": view["class"], "box": None,
                               "area": view["width"] * view["height"], "orient": None, "pin_side": None})
            continue
        if not match:
            raise CheckError(f"{path}: component not placed or not understood: {statement[:80]}")
        name, master, _, x, y, orient = match.groups()
        if master not in masters:
            raise CheckError(f"{path}: no LEF view of {master}")
        if orient not in ORIENTATIONS:
            raise CheckError(f"{path}: orientation {orient} of {name} not understood")
        components.append(placed_box(name, master, int(x) / scale, int(y) / scale, orient, masters))
    layout["components"] = components

    pins = []
    for statement in def_section(text, "PINS", path, required=True):
        name = re.match(r"^-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not name or not place or not shapes or place.group(3) not in ORIENTATIONS:
            raise CheckError(f"{path}: pin not placed or not understood: {statement[:80]}")
        supply = re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement)
        transform = ORIENTATIONS[place.group(3)]
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        points = [transform(int(a) / scale, int(b) / scale) for _, x0, y0, x1, y1 in shapes for a in (x0, x1) for b in (y0, y1)]
        box = (x + min(p[0] for p in points), y + min(p[1] for p in points), x + max(p[0] for p in points), y + max(p[1] for p in points))
        pins.append({"name": name.group(1), "box": box, "supply": bool(supply), "layers": [shape[0] for shape in shapes]})
    layout["pins"] = pins

    blockages = []
    for statement in def_section(text, "BLOCKAGES", path):
        match = re.match(r"^-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$", statement)
        if match:
            blockages.append(tuple(int(value) / scale for value in match.groups()))
        elif not statement.startswith("- LAYER"):
            raise CheckError(f"{path}: blockage not understood: {statement[:80]}")
    layout["blockages"] = blockages

    layout["signal_layers"] = set()
    for statement in def_section(text, "NETS", path):
        layout["signal_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    layout["supply_layers"] = set()
    for statement in def_section(text, "SPECIALNETS", path):
        layout["supply_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return layout


def placed_box(name, master, x, y, orient, masters):
    view = masters[master]
    transform = ORIENTATIONS[orient]
    corners = [transform(cx, cy) for cx in (0, view["width"]) for cy in (0, view["height"])]
    left = min(c[0] for c in corners)
    bottom = min(c[1] for c in corners)
    box = (x, y, x + max(c[0] for c in corners) - left, y + max(c[1] for c in corners) - bottom)
    side = None
    if view["pins"]:
        points = [transform(px, py) for px, py in view["pins"]]
        cx = sum(p[0] for p in points) / len(points) - left + x
        cy = sum(p[1] for p in points) / len(points) - bottom + y
        distances = {"west": cx - box[0], "east": box[2] - cx, "south": cy - box[1], "north": box[3] - cy}
        side = min(distances, key=distances.get)
    return {"name": name, "master": master, "class": view["class"], "box": box, "area": area(box), "orient": orient,
            "pin_side": side}


def overlap(first, second):
    # boxes that only touch do not overlap, whatever the rounding of their edges
    tolerance = 1e-6
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance and
            first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        total += (right - left) * covered
    return total


def covered(box, cover):
    return abs(union_area([clip(part, box) for part in cover if overlap(part, box)]) - area(box)) < 1e-6


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def halo_box(macro, core):
    pin_halo, other_halo = HALOS[macro["master"]]
    grow = {side: other_halo for side in ("west", "east", "south", "north")}
    grow[macro["pin_side"]] = pin_halo
    x0, y0, x1, y1 = macro["box"]
    return clip((x0 - grow["west"], y0 - grow["south"], x1 + grow["east"], y1 + grow["north"]), core)


def pin_side_room(macro, macros, core):
    """Width of rows between a macro's pin-side halo and the next macro's halo or the core edge."""
    x0, y0, x1, y1 = halo_box(macro, core)
    side = macro["pin_side"]
    room = {"east": core[2] - x1, "west": x0 - core[0], "north": core[3] - y1, "south": y0 - core[1]}[side]
    for other in macros:
        if other is macro:
            continue
        u0, v0, u1, v1 = halo_box(other, core)
        across = v0 < y1 and v1 > y0 if side in ("east", "west") else u0 < x1 and u1 > x0
        beyond = {"east": u1 > x1, "west": u0 < x0, "north": v1 > y1, "south": v0 < y0}[side]
        if across and beyond:
            gap = {"east": u0 - x1, "west": x0 - u1, "north": v0 - y1, "south": y0 - v1}[side]
            room = min(room, max(0.0, gap))
    return room


def narrow_strips(macros, core):
    """Strips east or west of a macro's halo too narrow for a tapped row piece (R11)."""
    strips = {}
    halos = {macro["name"]: halo_box(macro, core) for macro in macros}
    for macro in macros:
        x0, y0, x1, y1 = halos[macro["name"]]
        box = macro["box"]
        east, west = (core[2], core[2]), (core[0], core[0])
        for other in macros:
            u0, v0, u1, v1 = halos[other["name"]]
            if other is macro or v0 >= y1 or v1 <= y0:
                continue
            if x1 <= u0 < east[0]:
                east = (u0, other["box"][0])
            if x0 >= u1 > west[0]:
                west = (u1, other["box"][2])
        for side, gap, strip in (("east", east[0] - x1, (box[2], y0, east[1], y1)),
                                 ("west", x0 - west[0], (west[1], y0, box[0], y1))):
            if 1e-6 < gap < LEAST_ROW_WIDTH:
                strips.setdefault(strip, f"{macro['name']} {side} ({gap:.3f} um)")
    return strips


def check(args, report):
    failures = []
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")

    masters = {}
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in HALOS if name not in PARTITIONS]
    lefs += args.lef
    for path in lefs:
        read_lef(path, masters)
    registers = read_registers(sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_SEQ_*_SS_nldm_220123.lib"))))

    floorplan = read_def(args.floorplan, masters, placed=False)
    placed = read_def(args.placed, masters) if args.placed else None
    level = args.level

    # utilization of the partition
    stages = [("floorplan", floorplan)] + ([("placed", placed)] if placed else [])
    for stage, layout in stages:
        core = layout["core"]
        macros = [item for item in layout["components"] if item["class"].startswith("BLOCK")]
        cells = [item for item in layout["components"] if item["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL")]
        reserved = union_area([halo_box(macro, core) for macro in macros])
        utilization = 100.0 * sum(cell["area"] for cell in cells) / (area(core) - reserved)
        report.append(f"{stage}: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, macros and halos {reserved:.1f} um2, "
                      f"utilization {utilization:.1f}%")
        if stage == "floorplan" and level in PARTITIONS and abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
            failures.append(f"floorplan utilization {utilization:.1f}% is not {UTILIZATION_TARGET}% +- {UTILIZATION_TOLERANCE}")

    # The floorplan stage has no placed cells, so the checks that count them are reported as not run.
    # Macros, blockages and pins are fixed at the floorplan and checked on the latest stage given.
    layout = placed or floorplan
    if not placed:
        for name in ("cells inside halos, narrow strips and blockages", "scan flops", "signal and supply wire layers"):
            report.append(f"NOT RUN at the floorplan stage: {name}")
    core = layout["core"]
    die = layout["die"]
    macros = [item for item in layout["components"] if item["class"].startswith("BLOCK")]
    others = [item for item in layout["components"] if not item["class"].startswith("BLOCK")] if placed else []
    middle = (die[0] + die[2]) / 2

    # outline of the top
    if level == "ccu_top":
        width, height = die[2] - die[0], die[3] - die[1]
        report.append(f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2 (at most {TOP_MOST_AREA:.1f}), "
                      f"width {width / height:.5f} times the height (target {TOP_ASPECT:g})")
        if abs(width - TOP_ASPECT * height) > TOP_ASPECT_TOLERANCE:
            failures.append(f"die width {width:.3f} um is not {TOP_ASPECT:g} times its height {height:.3f} um "
                            f"within {TOP_ASPECT_TOLERANCE} um")
        if width * height > TOP_MOST_AREA:
            failures.append(f"die area {width * height:.1f} um2 is over {TOP_MOST_AREA:.1f} um2")

        # partitions in a row, with narrow channels between neighbours
        partitions = sorted((macro for macro in macros if macro["master"] in PARTITIONS), key=lambda macro: macro["box"][0])
        rows = sorted({round(macro["box"][1], 6) for macro in partitions})
        orients = sorted({macro["orient"] for macro in partitions})
        report.append(f"partitions: {len(partitions)} (target {TOP_PARTITIONS}), at y = "
                      f"{', '.join(f'{y:.3f}' for y in rows)} um, orientation {', '.join(orients)}")
        if len(partitions) != TOP_PARTITIONS:
            failures.append(f"{len(partitions)} partitions, not {TOP_PARTITIONS}")
        if len(rows) > 1:
            failures.append(f"partitions stand at {len(rows)} heights, not in a row: y = {', '.join(f'{y:.3f}' for y in rows)} um")
        if len(orients) > 1:
            failures.append(f"partitions have {len(orients)} orientations: {', '.join(orients)}")
        for west, east in zip(partitions, partitions[1:]):
            channel = east["box"][0] - west["box"][2]
            report.append(f"channel between {west['name']} and {east['name']}: {channel:.3f} um (at most {MOST_CHANNEL:g})")
            if channel <= 1e-6:
                failures.append(f"channel between {west['name']} and {east['name']} is {channel:.3f} um, "
                                "the partitions overlap or touch in x")
            elif channel > MOST_CHANNEL + 1e-6:
                failures.append(f"channel between {west['name']} and {east['name']} is {channel:.3f} um, over {MOST_CHANNEL} um")

    # macros: orientation, flush backs, halos, narrow strips
    for macro in macros:
        if macro["master"] not in HALOS:
            failures.append(f"macro {macro['name']} of {macro['master']} has no halo target")
            continue
        x0, _, x1, _ = macro["box"]
        if macro["master"] in PARTITIONS:
            report.append(f"partition {macro['name']} ({macro['orient']}): pins on the {macro['pin_side']}")
            if macro["pin_side"] != "south":
                failures.append(f"partition {macro['name']} ({macro['orient']}) has its pins on the {macro['pin_side']}, not facing the south band")
        else:
            room = pin_side_room(macro, macros, core)
            if room < LEAST_ROW_WIDTH:
                failures.append(f"macro {macro['name']} ({macro['orient']}) has its pins on the {macro['pin_side']}, not facing the logic "
                                f"({room:.3f} um of rows there)")
        if level in PARTITIONS:
            back = {"east": x0 - core[0], "west": core[2] - x1}.get(macro["pin_side"], 0.0)
            if abs(back) > 1e-6:
                failures.append(f"macro {macro['name']} stands {back:.3f} um off the core edge behind it")
        halo = halo_box(macro, core)
        intruders = [cell["name"] for cell in others if overlap(cell["box"], halo)]
        if intruders:
            failures.append(f"{len(intruders)} cells inside the halo of {macro['name']}, first {intruders[0]}")
    for strip, origin in sorted(narrow_strips(macros, core).items()):
        if not covered(strip, layout["blockages"]):
            failures.append(f"narrow strip beside {origin} is not covered by a placement blockage")
        intruders = [cell["name"] for cell in others if overlap(cell["box"], strip)]
        if intruders:
            failures.append(f"{len(intruders)} cells inside the narrow strip beside {origin}, first {intruders[0]}")
        report.append(f"blocked strip beside {origin}")
    for blockage in layout["blockages"]:
        intruders = [cell["name"] for cell in others if overlap(cell["box"], blockage)]
        if intruders:
            failures.append(f"{len(intruders)} cells inside the blockage {blockage}, first {intruders[0]}")

    # pin sides
    def edge(pin):
        box = pin["box"]
        if abs(box[1] - die[1]) < 1e-6:
            return "south"
        if abs(box[3] - die[3]) < 1e-6:
            return "north"
        if abs(box[0] - die[0]) < 1e-6:
            return "west"
        if abs(box[2] - die[2]) < 1e-6:
            return "east"
        return "inside"

    width = die[2] - die[0]
    sides = {}
    halves = {"west": [0, 0], "east": [0, 0]}
    for pin in layout["pins"]:
        if pin["supply"]:
            continue
        name, side, x = pin["name"], edge(pin), (pin["box"][0] + pin["box"][2]) / 2
        if level == "ccu_lane":
            wanted = "south"
            central = name == "clk_core"
            span = 1.0
        elif re.match(r"(edge_|label_|clk_core$|rst_core_n$)", name):
            wanted = "south"
            central = name in ("clk_core", "rst_core_n")
            span = 0.05 * width
            for prefix, half, inside in (("edge_", "west", x < middle), ("label_", "east", x > middle)):
                if name.startswith(prefix):
                    halves[half][0] += inside
                    halves[half][1] += 1
                    if not inside:
                        failures.append(f"pin {name} is not in the {half} half")
        elif re.match(r"(fab_|clk_fab$|rst_fab_n$)", name):
            wanted, central, span = "north", False, 0.0
        elif name.startswith("scan_"):
            wanted, central, span = "west", False, 0.0
        else:
            failures.append(f"pin {name} has no side in the floorplan")
            continue
        count = sides.setdefault(wanted, [0, 0])
        count[0] += side == wanted
        count[1] += 1
        if side != wanted:
            failures.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if central:
            report.append(f"pin {name} at x = {x:.3f} um, {abs(x - middle):.3f} um from the middle (at most {span:.1f})")
            if abs(x - middle) > span:
                failures.append(f"pin {name} at x = {x:.3f} um is not within {span:.1f} um of the middle")
    for wanted, (there, total) in sorted(sides.items()):
        report.append(f"pins for the {wanted} edge: {there} of {total} there")
    if level == "ccu_top":
        for (half, (there, total)), prefix in zip(halves.items(), ("edge_", "label_")):
            report.append(f"{prefix} pins in the {half} half: {there} of {total}")

    # scan
    exempt = []
    for line in read_text(args.scan_exempt).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            exempt.append(line.split()[0])
    scanned = plain = lockups = 0
    for cell in placed["components"] if placed else []:
        if cell["master"] not in registers:
            continue
        if cell["master"].startswith("SDF"):
            scanned += 1
        elif cell["master"].startswith("DLL") and cell["name"].startswith("scan_lockup_"):
            lockups += 1
        elif any(fnmatch.fnmatchcase(cell["name"], pattern) for pattern in exempt):
            plain += 1
        else:
            failures.append(f"register {cell['name']} is a {cell['master']}, not a scan flop")
    if placed:
        report.append(f"registers: {scanned} scan flops, {plain} exempt, {lockups} lockup latches")
        if scanned == 0:
            failures.append("no scan flop in the placed design")

    # routing layers
    limits = tomllib.loads(read_text(f"signoff/{level}.limits.toml"))
    top_layer = limits.get("routing", {}).get("top_layer")
    if top_layer not in LAYERS:
        raise CheckError(f"signoff/{level}.limits.toml states no top routing layer")
    setup = read_text(f"flow/{level}/setup.tcl")
    settings = re.findall(r"^\s*set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)\s*$", setup, re.M)
    if len(settings) != 1:
        failures.append(f"flow/{level}/setup.tcl sets the routing layers {len(settings)} times, not once")
    else:
        _, signal_top, _, clock_top = settings[0]
        report.append(f"routing layers: signal to {signal_top}, clock to {clock_top}, limit {top_layer}")
        if signal_top != top_layer:
            failures.append(f"signals route to {signal_top}, not to the limit {top_layer}")
        if LAYERS.index(clock_top) > LAYERS.index(top_layer):
            failures.append(f"clocks route to {clock_top}, above the limit {top_layer}")
    if not placed:
        return failures
    for layer in placed["signal_layers"]:
        if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(top_layer):
            failures.append(f"a signal wire lies on {layer}, above {top_layer}")
    supply_top = TOP_SUPPLY_LAYER[level]
    for layer in placed["supply_layers"] | {layer for pin in placed["pins"] if pin["supply"] for layer in pin["layers"]}:
        if layer.startswith("M") and layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply_top):
            failures.append(f"a supply wire lies on {layer}, above {supply_top}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ccu_lane", "ccu_top"])
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of the placement stage or later; without it the checks of placed cells "
                        "are not run")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views, such as a partition's abstract")
    parser.add_argument("--scan-exempt", required=True, help="registers left out of scan, one pattern and reason a line")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    report = []
    try:
        failures = check(args, report)
    except CheckError as error:
        failures = [f"cannot check: {error}"]
    except (OSError, ValueError, KeyError) as error:
        failures = [f"cannot check: {type(error).__name__}: {error}"]
    lines = report + [f"FAIL {failure}" for failure in failures[:40]]
    if len(failures) > 40:
        lines.append(f"FAIL and {len(failures) - 40} more")
    stage = "placed" if args.placed else "floorplan stage, placed cells not checked"
    lines.append(f"floorplan check {args.level} ({stage}): {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
