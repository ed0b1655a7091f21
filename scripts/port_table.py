#!/usr/bin/env python3
# ============================================================
# port_table.py : pins of a block abstract by edge
# ============================================================

import argparse
import csv
import re
import sys
from pathlib import Path


class PortError(Exception):
    pass


# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

def read_abstract(path, macro):
    """Signal pins with their direction, layers and shapes, and the
    outline: the overlap polygon where there is one, else the size."""
    text = Path(path).read_text()
    start = text.find(f"MACRO {macro}\n")
    if start < 0:
        raise PortError(f"{path}: no macro {macro}")
    body = text[start:text.index(f"END {macro}\n", start)]
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    outline = [(0.0, 0.0), (float(size.group(1)), 0.0), (float(size.group(1)), float(size.group(2))),
               (0.0, float(size.group(2)))]

    pins = {}
    pin = None
    layer = None
    in_overlap = False
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
        elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
            if pin["use"] == "SIGNAL":
                pins[pin["name"]] = pin
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            in_overlap = layer == "OVERLAP"
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] == "POLYGON" and in_overlap:
            values = [float(value) for value in words[1:] if value != ";"]
            outline = list(zip(values[0::2], values[1::2]))
    if not pins:
        raise PortError(f"{path}: macro {macro} has no signal pins")
    return pins, outline


# ------------------------------------------------------------
# Edges
# ------------------------------------------------------------

def name_edges(outline):
    """Each edge with its name. An edge on the bounding box is named by
    its side; an inner edge of a notch is named by the notch's side
    that it forms."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    area = sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]))
    clockwise = area < 0
    edges = []
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        dx, dy = xb - xa, yb - ya
        normal = (dy, -dx) if not clockwise else (-dy, dx)
        if dx == 0:
            side = "east" if normal[0] > 0 else "west"
            outer = xa == (max(xs) if side == "east" else min(xs))
            name = side if outer else f"notch {'west' if side == 'east' else 'east'}"
        else:
            side = "north" if normal[1] > 0 else "south"
            outer = ya == (max(ys) if side == "north" else min(ys))
            name = side if outer else f"notch {'south' if side == 'north' else 'north'}"
        edges.append((name, (xa, ya), (xb, yb)))
    return edges


def place(pin, edges):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    x = sum((shape[1] + shape[3]) / 2 for shape in pin["shapes"]) / len(pin["shapes"])
    y = sum((shape[2] + shape[4]) / 2 for shape in pin["shapes"]) / len(pin["shapes"])
    best = None
    for name, (xa, ya), (xb, yb) in edges:
        if xa == xb:
            distance = abs(x - xa) if min(ya, yb) <= y <= max(ya, yb) else float("inf")
            along = y
        else:
            distance = abs(y - ya) if min(xa, xb) <= x <= max(xa, xb) else float("inf")
            along = x
        if best is None or distance < best[1]:
            best = (name, distance, along)
    if best[1] > 2.0:
        raise PortError(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) is {best[1]:.2f} um from the nearest edge")
    return best[0], best[2], x, y, layers


# ------------------------------------------------------------
# Tables
# ------------------------------------------------------------

def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def group_name(name, groups):
    for pattern in groups:
        match = re.match(pattern, name)
        if match:
            return match.group(0)
    return bus_name(name)


def rst_table(rows):
    header = ("Ports", "Direction", "Edge", "Pins", "Layers", "From (um)", "To (um)")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="List the pins of a block abstract by edge.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--csv", required=True, help="one line a pin")
    parser.add_argument("--rst", help="pins grouped by port group and edge, as a table")
    parser.add_argument("--group", action="append", default=[], metavar="REGEX",
                        help="pins whose name starts with a match form one group")
    args = parser.parse_args()

    try:
        pins, outline = read_abstract(args.lef, args.macro)
        edges = name_edges(outline)
        placed = [(name, pin, *place(pin, edges)) for name, pin in pins.items()]
    except (PortError, OSError, ValueError) as error:
        print(f"port_table: {error}", file=sys.stderr)
        return 1

    edge_order = [name for name, _, _ in edges]
    placed.sort(key=lambda item: (edge_order.index(item[2]), item[3]))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "x_um", "y_um", "layers"])
        for name, pin, edge, _, x, y, layers in placed:
            writer.writerow([name, pin["direction"], edge, f"{x:.3f}", f"{y:.3f}", " ".join(layers)])

    groups = {}
    for name, pin, edge, along, _, _, layers in placed:
        key = (group_name(name, args.group), pin["direction"], edge)
        entry = groups.setdefault(key, {"pins": 0, "layers": set(), "from": along, "to": along})
        entry["pins"] += 1
        entry["layers"] |= set(layers)
        entry["from"] = min(entry["from"], along)
        entry["to"] = max(entry["to"], along)
    rows = []
    for (group, direction, edge), entry in sorted(groups.items(), key=lambda item: (edge_order.index(item[0][2]),
                                                                                      item[1]["from"])):
        rows.append((f"``{group}``", direction, edge, str(entry["pins"]), ", ".join(sorted(entry["layers"])),
                     f"{entry['from']:.1f}", f"{entry['to']:.1f}"))
    text = rst_table(rows)
    if args.rst:
        Path(args.rst).write_text(text)
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
