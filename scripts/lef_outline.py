#!/usr/bin/env python3
# ============================================================
# lef_outline.py : cut a block abstract to its die polygon
# ============================================================

import argparse
import re
import sys
from pathlib import Path


class OutlineError(Exception):
    pass


# ------------------------------------------------------------
# Die polygon
# ------------------------------------------------------------

def read_die_polygon(path):
    """Points of the DEF's DIEAREA in microns. The header ends well
    before the components, so the routed DEF is read only that far."""
    units = None
    text = ""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA") or text:
                text += line
                if ";" in line:
                    break
            if line.lstrip().startswith("COMPONENTS"):
                break
    if units is None or not text:
        raise OutlineError(f"{path}: no UNITS or DIEAREA before the components")
    values = [int(value) for value in re.findall(r"-?\d+", text.split("DIEAREA", 1)[1])]
    points = [(values[index] / units, values[index + 1] / units) for index in range(0, len(values), 2)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            raise OutlineError(f"{path}: die edge ({xa}, {ya}) to ({xb}, {yb}) is not rectilinear")
    return points


def inside(points, x, y):
    """Point strictly inside a rectilinear polygon, by crossings."""
    crossings = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and min(ya, yb) <= y < max(ya, yb) and x < xa:
            crossings += 1
    return crossings % 2 == 1


def outside_area(points, box):
    """True where some part of the box lies outside the polygon. The
    polygon's edge coordinates split the box into cells, whose centres
    are tested one by one."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {x for x, _ in points if x0 < x < x1})
    ys = sorted({y0, y1} | {y for _, y in points if y0 < y < y1})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if xb > xa and yb > ya and not inside(points, (xa + xb) / 2, (ya + yb) / 2):
                return True
    return False


# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

def cut(lef_text, points, macro):
    lines = lef_text.splitlines()
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    flat = " ".join(f"{x:g} {y:g}" for x, y in points)

    size = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.S)
    if size is None:
        raise OutlineError(f"no macro {macro} with a SIZE")
    if abs(float(size.group(1)) - (box[2] - box[0])) > 1e-3 or abs(float(size.group(2)) - (box[3] - box[1])) > 1e-3:
        raise OutlineError(f"macro size {size.group(1)} x {size.group(2)} is not the die's bounding box")

    out = []
    section = None
    pin = None
    replaced = 0
    faults = []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section, pin = "pin", words[1]
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs" and len(words) == 1:
            # Other macros may overlap the bounding box only outside
            # this polygon.
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}  LAYER OVERLAP ;")
            out.append(f"{indent}   POLYGON {flat} ;")
            section = None
        elif words[:1] == ["END"] and section == "pin" and words[1:] == [pin]:
            section = None

        if words[:1] == ["RECT"]:
            rect = tuple(float(value) for value in words[1:5])
            if section == "obs" and all(abs(a - b) < 1e-6 for a, b in zip(rect, box)):
                indent = line[:len(line) - len(line.lstrip())]
                out.append(f"{indent}POLYGON {flat} ;")
                replaced += 1
                continue
            if section in ("obs", "pin") and outside_area(points, rect):
                faults.append(f"{pin if section == 'pin' else 'obstruction'} shape {words[1:5]} leaves the outline")
        out.append(line)

    if replaced == 0:
        raise OutlineError("no obstruction over the bounding box to cut")
    if faults:
        raise OutlineError(f"{len(faults)} shapes outside the outline, such as {'; '.join(faults[:3])}")
    return "\n".join(out) + "\n", replaced


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cut a block abstract to the die polygon of its DEF.")
    parser.add_argument("--lef", required=True, help="abstract over the bounding box")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA gives the outline")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        points = read_die_polygon(args.def_file)
        text, replaced = cut(Path(args.lef).read_text(), points, args.macro)
    except (OutlineError, OSError, ValueError) as error:
        print(f"lef_outline: {error}", file=sys.stderr)
        return 1
    text = text.replace("VERSION 5.8 ;", f"# Outline cut to the die polygon by scripts/lef_outline.py\nVERSION 5.8 ;", 1)
    Path(args.out).write_text(text)
    print(f"{args.macro}: {len(points)} corners, {replaced} obstructions cut, overlap polygon added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
