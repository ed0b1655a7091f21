#!/usr/bin/env python3
# ============================================================
# ir_map.py : IR drop figures and maps per rail
# ============================================================

import argparse
import csv
import fnmatch
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class MapError(Exception):
    pass


def read_voltages(path, instances=None):
    path = Path(path)
    if not path.is_file():
        raise MapError(f"no voltage file {path}")
    points = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = [name.strip() for name in next(rows, [])]
        if tuple(header) != COLUMNS:
            raise MapError(f"{path}: header is {header}, expected {list(COLUMNS)}")
        for number, row in enumerate(rows, 2):
            try:
                if instances is None or fnmatch.fnmatchcase(row[0], instances):
                    points.append((float(row[3]), float(row[4]), float(row[5])))
            except (ValueError, IndexError):
                raise MapError(f"{path}: cannot read line {number}")
    if not points:
        raise MapError(f"{path}: no pins")
    return points


def drops(points, rail, supply):
    """Drop of each pin in volts, positive toward the worse side."""
    if rail == "VDD":
        return [(x, y, supply - volts) for x, y, volts in points]
    return [(x, y, volts) for x, y, volts in points]


# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------

def colour(share):
    """Blue through green and yellow to red."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, values, worst, columns, block=4):
    """Worst drop in each bin of the layout, north up, each bin a square
    of pixels, with a scale bar below from no drop (blue) to the rail's
    worst (red). Bins without a pin are grey."""
    xs = [x for x, _, _ in values]
    ys = [y for _, y, _ in values]
    left, top = min(xs), max(ys)
    step = max(max(xs) - left, max(ys) - min(ys), 1e-9) / columns
    width = int((max(xs) - left) / step) + 1
    height = int((top - min(ys)) / step) + 1
    bins = [[None] * width for _ in range(height)]
    for x, y, drop in values:
        row, column = int((top - y) / step), int((x - left) / step)
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop
    pixels = []
    for row in bins:
        line = []
        for drop in row:
            shade = (225, 225, 225) if drop is None else colour(drop / worst if worst > 0 else 0.0)
            line += [shade] * block
        pixels += [line] * block
    scale = [colour(column / (width * block - 1)) for column in range(width * block)]
    pixels += [[(255, 255, 255)] * (width * block)] * 4 + [scale] * 12
    write_png(path, width * block, len(pixels), pixels)


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst static drop per rail and level, and a map of each.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER:LIMIT",
                        help="level, the folder of its voltage files and its drop limit in percent")
    parser.add_argument("--supply", type=float, default=0.70, help="supply at the analysed corner, volts")
    parser.add_argument("--partitions", metavar="LEVEL=PATTERN",
                        help="also report the level's drop at the supply pins of these instances")
    parser.add_argument("--bins", type=int, default=150, help="bins along the longer side of a map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{'level':10}{'rail':6}{'pins':>9}{'worst mV':>10}{'worst %':>9}{'99.9th %':>10}{'mean %':>8}{'limit %':>9}"]
    met = True
    try:
        for entry in args.level:
            name, rest = entry.split("=", 1)
            folder, limit = rest.rsplit(":", 1)
            limit = float(limit)
            for rail in RAILS:
                values = drops(read_voltages(Path(folder) / f"{rail}.csv"), rail, args.supply)
                worst = max(drop for _, _, drop in values)
                mean = sum(drop for _, _, drop in values) / len(values)
                ranked = sorted(drop for _, _, drop in values)
                high = ranked[min(len(ranked) - 1, int(0.999 * len(ranked)))]
                share = 100.0 * worst / args.supply
                verdict = share <= limit
                met = met and verdict
                lines.append(f"{name:10}{rail:6}{len(values):>9}{1e3 * worst:>10.2f}{share:>9.3f}"
                             f"{100.0 * high / args.supply:>10.3f}{100.0 * mean / args.supply:>8.3f}{limit:>9.2f}"
                             f"   {'met' if verdict else 'MISSED'}")
                draw(out / f"{name}_{rail}.png", values, worst, args.bins)
                if args.partitions and name == args.partitions.split("=")[0]:
                    pattern = args.partitions.split("=", 1)[1]
                    pins = drops(read_voltages(Path(folder) / f"{rail}.csv", pattern), rail, args.supply)
                    feed = max(drop for _, _, drop in pins)
                    lines.append(f"{'':10}{rail:6} at the partitions' supply pins ({pattern}): worst "
                                 f"{1e3 * feed:.2f} mV, {100.0 * feed / args.supply:.3f}%")
    except (MapError, ValueError) as error:
        print(f"IR FAIL {error}")
        return 2
    (out / "ir.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("IR PASS" if met else "IR FAIL limits missed")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
