#!/usr/bin/env python3
"""Pin map of a hardened level by edge and layer, from its abstract LEF."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("north", "east", "south", "west")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# A bus whose pins lie further apart than this along an edge is listed in parts.
CLUSTER_GAP = 50.0


def read_lef(path):
    """Size and pins of the one macro in an abstract LEF."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise SystemExit(f"pin_map: {path} holds more than one macro")
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                pin["shapes"].append((layer, rect))
            elif keyword == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
    if macro is None or size is None:
        raise SystemExit(f"pin_map: {path} has no macro with a size")
    for pin in pins.values():
        if not pin["shapes"]:
            raise SystemExit(f"pin_map: pin {pin['name']} has no shape in {path}")
    return macro, size, pins


def transform(rect, origin, orientation):
    """A pin shape given about its placement point, placed in die coordinates."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orientation.startswith("F"):
            x = -x
        step = orientation[-1]
        if step == "S":
            x, y = -x, -y
        elif step == "E":
            x, y = y, -x
        elif step == "W":
            x, y = -y, x
        turned.append((x + origin[0], y + origin[1]))
    xs = sorted(point[0] for point in turned)
    ys = sorted(point[1] for point in turned)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def_pins(path):
    """Pin shapes of a DEF, in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"pin_map: {path} gives no units")
    scale = float(units.group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"pin_map: {path} has no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place or place.group(3) not in ORIENTATIONS:
            raise SystemExit(f"pin_map: pin {name.group(1)} of {path} is not placed")
        origin = (int(place.group(1)), int(place.group(2)))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
            r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry
        ):
            rect = transform((int(x1), int(y1), int(x2), int(y2)), origin, place.group(3))
            shapes.append((layer, tuple(value / scale for value in rect)))
        pins[name.group(1)] = shapes
    return pins


def edge_of(rect, size):
    """The die edge that a signal pin touches, and its place along that edge."""
    x1, y1, x2, y2 = rect
    width, height = size
    touching = []
    if abs(y2 - height) < 1e-3:
        touching.append(("north", (x1 + x2) / 2))
    if abs(x2 - width) < 1e-3:
        touching.append(("east", (y1 + y2) / 2))
    if abs(y1) < 1e-3:
        touching.append(("south", (x1 + x2) / 2))
    if abs(x1) < 1e-3:
        touching.append(("west", (y1 + y2) / 2))
    if len(touching) != 1:
        return None, None
    return touching[0]


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def index_ranges(indices):
    """[223:0] for one run of indices, [3:0, 8] for several."""
    indices = sorted(indices)
    runs = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            runs.append((start, previous))
            start = index
        previous = index
    runs.append((start, previous))
    if len(runs) == 1:
        low, high = runs[0]
        return f"[{high}:{low}]" if high != low else f"[{low}]"
    return "[" + ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in runs) + "]"


def clusters(members):
    """Pins of one bus on one edge, split where they lie far apart."""
    members = sorted(members, key=lambda member: member[1])
    runs = [[members[0]]]
    for member in members[1:]:
        if member[1] - runs[-1][-1][1] > CLUSTER_GAP:
            runs.append([])
        runs[-1].append(member)
    return runs


def signal_groups(pins, size):
    groups = defaultdict(list)
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise SystemExit(f"pin_map: pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
        layer, rect = pin["shapes"][0]
        edge, place = edge_of(rect, size)
        if edge is None:
            raise SystemExit(f"pin_map: pin {pin['name']} does not lie on exactly one die edge")
        base, index = split_name(pin["name"])
        groups[(base, edge, layer)].append((index, place, pin["direction"]))
    rows = []
    for (base, edge, layer), members in groups.items():
        for cluster in clusters(members):
            directions = sorted({direction for _, _, direction in cluster})
            indices = [index for index, _, _ in cluster if index is not None]
            places = [place for _, place, _ in cluster]
            rows.append(
                {
                    "name": base + (index_ranges(indices) if indices else ""),
                    "edge": edge,
                    "layer": layer,
                    "direction": "/".join(direction.lower() for direction in directions),
                    "pins": len(cluster),
                    "low": min(places),
                    "high": max(places),
                }
            )
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["name"]))
    return rows


def supply_groups(pins, size):
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, rect in pin["shapes"]:
            by_layer[layer].append(rect)
        for layer, rects in sorted(by_layer.items(), key=lambda item: item[0]):
            straps = [rect for rect in rects if rect[3] - rect[1] >= size[1] / 2]
            if straps:
                widths = sorted({round(rect[2] - rect[0], 3) for rect in straps})
                place = (
                    f"{len(straps)} vertical straps {', '.join(f'{width:g}' for width in widths)} um wide, "
                    f"x {min(rect[0] for rect in straps):.3f} to {max(rect[2] for rect in straps):.3f}, "
                    f"y {min(rect[1] for rect in straps):.3f} to {max(rect[3] for rect in straps):.3f}"
                )
                if len(straps) < len(rects):
                    place += f", and {len(rects) - len(straps)} other shapes"
            else:
                edges = sorted(
                    {edge_of(rect, size)[0] or "inside" for rect in rects},
                    key=lambda edge: (EDGES + ("inside",)).index(edge),
                )
                place = "ends of rails or straps at the " + " and ".join(edges) + " edge" + ("s" if len(edges) > 1 else "")
            rows.append({"net": pin["name"], "layer": layer, "shapes": len(rects), "place": place})
    return rows


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def compare(lef_pins, def_pins):
    """Differences between the abstract and the layout, as lines of text."""
    faults = []
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name} is in the LEF only")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name} is in the DEF only")
    for name in sorted(set(lef_pins) & set(def_pins)):
        abstract = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in lef_pins[name]["shapes"])
        layout = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in def_pins[name])
        if abstract != layout:
            missing = len(set(layout) - set(abstract))
            extra = len(set(abstract) - set(layout))
            first = sorted(set(abstract) ^ set(layout))[0]
            faults.append(f"{name}: {missing} DEF shapes missing from the LEF, {extra} LEF shapes not in the DEF, first {first}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--def", dest="layout", help="final DEF, whose pins must match the LEF")
    parser.add_argument("--output", help="file for the tables (default: standard output)")
    arguments = parser.parse_args()

    macro, size, pins = read_lef(arguments.lef)

    signals = signal_groups(pins, size)
    signal_rows = [
        (
            row["name"],
            row["direction"],
            row["edge"],
            row["layer"],
            row["pins"],
            f"{row['low']:.3f}" if row["pins"] == 1 else f"{row['low']:.3f} to {row['high']:.3f}",
        )
        for row in signals
    ]
    supplies = supply_groups(pins, size)
    supply_rows = [(row["net"], row["layer"], row["shapes"], row["place"]) for row in supplies]

    text = [
        f"{macro}, {size[0]:g} x {size[1]:g} um, {len(pins)} pins, from {arguments.lef}",
        "",
        table(("Pins", "Dir", "Edge", "Layer", "Count", "Span (um)"), signal_rows),
        "",
        table(("Net", "Layer", "Shapes", "Shapes are"), supply_rows),
    ]

    status = 0
    if arguments.layout:
        faults = compare(pins, read_def_pins(arguments.layout))
        if faults:
            for fault in faults:
                print(f"pin_map: {fault}", file=sys.stderr)
            print(f"pin_map: FAIL {len(faults)} pins differ between {arguments.lef} and {arguments.layout}", file=sys.stderr)
            status = 1
        else:
            text += ["", f"Every pin shape of {arguments.layout} is in the LEF, and no other."]

    output = "\n".join(text) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)
    return status


if __name__ == "__main__":
    sys.exit(main())
