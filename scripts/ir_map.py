#!/usr/bin/env python3
# ============================================================
# ir_map.py : IR drop figures and maps per rail
# ============================================================

import argparse
import csv
import fnmatch
import json
import math
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class MapError(Exception):
    pass


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------

def read_voltages(path, instances=None):
    """Pins of one rail as (x, y, volts, instance)."""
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
                    points.append((float(row[3]), float(row[4]), float(row[5]), row[0]))
            except (ValueError, IndexError):
                raise MapError(f"{path}: cannot read line {number}")
    if not points:
        raise MapError(f"{path}: no pins")
    return points


def read_sources(path):
    """Feed points of one rail as (x, y, size) in um."""
    path = Path(path)
    if not path.is_file():
        raise MapError(f"no source file {path}")
    sources = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        try:
            x, y, size, _ = [float(word) for word in line.split(",")]
        except ValueError:
            raise MapError(f"{path}: cannot read line {number}")
        sources.append((x, y, size))
    if not sources:
        raise MapError(f"{path}: no sources")
    return sources


def read_layout(path):
    """Die outline as a list of corners, and the blocks placed in it as
    (name, master, x0, y0, x1, y1)."""
    path = Path(path)
    if not path.is_file():
        raise MapError(f"no layout file {path}")
    die, blocks = None, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words and words[0] == "die" and len(words) >= 9 and len(words) % 2 == 1:
                values = [float(word) for word in words[1:]]
                die = list(zip(values[0::2], values[1::2]))
            elif words and words[0] == "block" and len(words) == 7:
                blocks.append((words[1], words[2], *[float(word) for word in words[3:]]))
            elif words:
                raise ValueError
        except ValueError:
            raise MapError(f"{path}: cannot read line {number}")
    if die is None:
        raise MapError(f"{path}: no die outline")
    return die, blocks


def drops(points, rail, supply):
    """Drop of each pin in volts, positive toward the worse side."""
    if rail == "VDD":
        return [(x, y, supply - volts, name) for x, y, volts, name in points]
    return [(x, y, volts, name) for x, y, volts, name in points]


def inside(polygon, x, y):
    crossings = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings = not crossings
    return crossings


# ------------------------------------------------------------
# Canvas and lettering
# ------------------------------------------------------------

# 5 x 7 glyphs, one hex byte a row from the top, bit 4 leftmost, and an
# eighth row for descenders
GLYPHS = {
    ' ': "00 00 00 00 00 00 00", '.': "00 00 00 00 00 0C 0C", ',': "00 00 00 00 0C 04 08",
    ':': "00 0C 0C 00 0C 0C 00", '-': "00 00 00 1F 00 00 00", '_': "00 00 00 00 00 00 1F",
    '%': "18 19 02 04 08 13 03", '(': "02 04 08 08 08 04 02", ')': "08 04 02 02 02 04 08",
    '/': "00 01 02 04 08 10 00", '=': "00 00 1F 00 1F 00 00", '+': "00 04 04 1F 04 04 00",
    '[': "0E 08 08 08 08 08 0E", ']': "0E 02 02 02 02 02 0E", '*': "00 04 15 0E 15 04 00",
    '<': "02 04 08 10 08 04 02", '>': "08 04 02 01 02 04 08", '#': "0A 0A 1F 0A 1F 0A 0A",
    "'": "0C 04 08 00 00 00 00", '0': "0E 11 13 15 19 11 0E", '1': "04 0C 04 04 04 04 0E",
    '2': "0E 11 01 02 04 08 1F", '3': "1F 02 04 02 01 11 0E", '4': "02 06 0A 12 1F 02 02",
    '5': "1F 10 1E 01 01 11 0E", '6': "06 08 10 1E 11 11 0E", '7': "1F 01 02 04 08 08 08",
    '8': "0E 11 11 0E 11 11 0E", '9': "0E 11 11 0F 01 02 0C", 'A': "0E 11 11 11 1F 11 11",
    'B': "1E 11 11 1E 11 11 1E", 'C': "0E 11 10 10 10 11 0E", 'D': "1C 12 11 11 11 12 1C",
    'E': "1F 10 10 1E 10 10 1F", 'F': "1F 10 10 1E 10 10 10", 'G': "0E 11 10 17 11 11 0F",
    'H': "11 11 11 1F 11 11 11", 'I': "0E 04 04 04 04 04 0E", 'J': "07 02 02 02 02 12 0C",
    'K': "11 12 14 18 14 12 11", 'L': "10 10 10 10 10 10 1F", 'M': "11 1B 15 15 11 11 11",
    'N': "11 11 19 15 13 11 11", 'O': "0E 11 11 11 11 11 0E", 'P': "1E 11 11 1E 10 10 10",
    'Q': "0E 11 11 11 15 12 0D", 'R': "1E 11 11 1E 14 12 11", 'S': "0F 10 10 0E 01 01 1E",
    'T': "1F 04 04 04 04 04 04", 'U': "11 11 11 11 11 11 0E", 'V': "11 11 11 11 11 0A 04",
    'W': "11 11 11 15 15 15 0A", 'X': "11 11 0A 04 0A 11 11", 'Y': "11 11 11 0A 04 04 04",
    'Z': "1F 01 02 04 08 10 1F", 'a': "00 00 0E 01 0F 11 0F", 'b': "10 10 16 19 11 11 1E",
    'c': "00 00 0E 10 10 11 0E", 'd': "01 01 0D 13 11 11 0F", 'e': "00 00 0E 11 1F 10 0E",
    'f': "06 09 08 1C 08 08 08", 'g': "00 00 0F 11 11 0F 01 0E", 'h': "10 10 16 19 11 11 11",
    'i': "04 00 0C 04 04 04 0E", 'j': "02 00 06 02 02 02 12 0C", 'k': "10 10 12 14 18 14 12",
    'l': "0C 04 04 04 04 04 0E", 'm': "00 00 1A 15 15 11 11", 'n': "00 00 16 19 11 11 11",
    'o': "00 00 0E 11 11 11 0E", 'p': "00 00 1E 11 11 1E 10 10", 'q': "00 00 0F 11 11 0F 01 01",
    'r': "00 00 16 19 10 10 10", 's': "00 00 0E 10 0E 01 1E", 't': "08 08 1C 08 08 09 06",
    'u': "00 00 11 11 11 13 0D", 'v': "00 00 11 11 11 0A 04", 'w': "00 00 11 11 15 15 0A",
    'x': "00 00 11 0A 04 0A 11", 'y': "00 00 11 11 11 0F 01 0E", 'z': "00 00 1F 02 04 08 1F",
}

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (215, 215, 215)
OUTSIDE = (255, 255, 255)
OUTLINE = (60, 60, 60)
TEXT_SCALE = 2
ADVANCE = 6 * TEXT_SCALE
LINE = 10 * TEXT_SCALE


class Canvas:
    def __init__(self, width, height, background=WHITE):
        self.width, self.height = width, height
        self.data = bytearray(bytes(background) * (width * height))

    def dot(self, x, y, shade):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = 3 * (y * self.width + x)
            self.data[index:index + 3] = bytes(shade)

    def box(self, x0, y0, x1, y1, shade):
        """Filled rectangle, corners included."""
        x0, x1 = max(0, min(x0, x1)), min(self.width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height - 1, max(y0, y1))
        if x0 > x1 or y0 > y1:
            return
        row = bytes(shade) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            index = 3 * (y * self.width + x0)
            self.data[index:index + len(row)] = row

    def frame(self, x0, y0, x1, y1, shade, thickness=1):
        for step in range(thickness):
            self.box(x0 + step, y0 + step, x1 - step, y0 + step, shade)
            self.box(x0 + step, y1 - step, x1 - step, y1 - step, shade)
            self.box(x0 + step, y0 + step, x0 + step, y1 - step, shade)
            self.box(x1 - step, y0 + step, x1 - step, y1 - step, shade)

    def ring(self, x, y, radius, shade, thickness=2):
        for dy in range(-radius - 1, radius + 2):
            for dx in range(-radius - 1, radius + 2):
                if radius - thickness < math.hypot(dx, dy) <= radius:
                    self.dot(x + dx, y + dy, shade)

    def text(self, x, y, words, shade=BLACK, halo=None):
        """Lettering with its top left corner at x, y."""
        if halo:
            for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1), (-1, -1), (1, 1), (-1, 1), (1, -1)):
                self.text(x + dx, y + dy, words, halo)
        for position, letter in enumerate(words):
            glyph = GLYPHS.get(letter, GLYPHS["#"])
            for row, byte in enumerate(glyph.split()):
                bits = int(byte, 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        left = x + position * ADVANCE + column * TEXT_SCALE
                        top = y + row * TEXT_SCALE
                        self.box(left, top, left + TEXT_SCALE - 1, top + TEXT_SCALE - 1, shade)

    def png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.data[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                               + chunk(b"IEND", b""))


def text_width(words):
    return len(words) * ADVANCE - TEXT_SCALE


# ------------------------------------------------------------
# Map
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


def tick_step(span, wanted=6):
    raw = span / wanted
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1.0, 2.0, 2.5, 5.0, 10.0):
        if raw <= factor * power:
            return factor * power
    return 10.0 * power


def tick_label(value, step):
    decimals = 0
    while abs(step * 10 ** decimals - round(step * 10 ** decimals)) > 1e-6:
        decimals += 1
    return f"{value:.{decimals}f}"


PLOT_WIDTH = 680
PLOT_HEIGHT = 560
LEFT = 64
WIDTH = 780


def draw(path, map_data):
    """Worst drop in each bin, north up, with the level's feed points,
    blocks and worst pin drawn over it and a scale in mV below."""
    values, sources, (die, blocks) = map_data["values"], map_data["sources"], map_data["layout"]
    worst, limit_mv, labels = map_data["worst"], map_data["limit_mv"], map_data["block_labels"]
    xs, ys = [x for x, _ in die], [y for _, y in die]
    x_low, x_high, y_low, y_high = min(xs), max(xs), min(ys), max(ys)
    scale = min(PLOT_WIDTH / (x_high - x_low), PLOT_HEIGHT / (y_high - y_low))
    plot_width, plot_height = round((x_high - x_low) * scale), round((y_high - y_low) * scale)
    top = 4 * LINE + 16
    bar_top = top + plot_height + 2 * LINE + 6
    height = bar_top + 16 + 2 * LINE + 8
    canvas = Canvas(WIDTH, height)

    def pixel(x, y):
        return LEFT + round((x - x_low) * scale), top + round((y_high - y) * scale)

    # Bins of at least a pixel. A macro's pins are left out, since the
    # analysis reports each macro at one point.
    step = max(map_data["bin_um"], 1.0 / scale)
    columns, rows = int((x_high - x_low) / step) + 1, int((y_high - y_low) / step) + 1
    bins = [[None] * columns for _ in range(rows)]
    macros = {block[0] for block in blocks}
    for x, y, drop, name in values:
        if name in macros:
            continue
        row, column = int((y - y_low) / step), int((x - x_low) / step)
        if 0 <= row < rows and 0 <= column < columns and (bins[row][column] is None or drop > bins[row][column]):
            bins[row][column] = drop
    scale_mv = max(limit_mv, 1e3 * worst)
    shades = [[(colour(1e3 * drop / scale_mv) if drop is not None else
                EMPTY if inside(die, x_low + (column + 0.5) * step, y_low + (row + 0.5) * step) else OUTSIDE)
               for column, drop in enumerate(line)] for row, line in enumerate(bins)]
    for py in range(plot_height):
        row = min(rows - 1, int((y_high - (py + 0.5) / scale - y_low) / step))
        line = shades[row]
        data = b"".join(bytes(line[min(columns - 1, int((px + 0.5) / scale / step))]) for px in range(plot_width))
        index = 3 * ((top + py) * WIDTH + LEFT)
        canvas.data[index:index + len(data)] = data

    # Die outline and blocks
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        (px0, py0), (px1, py1) = pixel(x0, y0), pixel(x1, y1)
        canvas.box(px0, py0, px1, py1, BLACK)
    for name, _, x0, y0, x1, y1 in blocks:
        (px0, py1), (px1, py0) = pixel(x0, y0), pixel(x1, y1)
        canvas.frame(px0, py0, px1, py1, OUTLINE, 2 if name in labels else 1)

    # Feed points
    for x, y, size in sources:
        px, py = pixel(x, y)
        half = max(2, round(size * scale / 2))
        if half > 3:
            canvas.frame(px - half, py - half, px + half, py + half, WHITE, 1)
            canvas.frame(px - half + 1, py - half + 1, px + half - 1, py + half - 1, BLACK, 2)
        else:
            canvas.box(px - 2, py - 2, px + 2, py + 2, WHITE)
            canvas.box(px - 1, py - 1, px + 1, py + 1, BLACK)
    for name, _, x0, y0, x1, y1 in blocks:
        if name in labels:
            (px0, py1), (px1, py0) = pixel(x0, y0), pixel(x1, y1)
            for number, words in enumerate((name, labels[name])):
                canvas.text((px0 + px1 - text_width(words)) // 2, (py0 + py1) // 2 - LINE + number * LINE, words,
                            BLACK, halo=WHITE)

    # Worst pin
    wx, wy = pixel(map_data["worst_x"], map_data["worst_y"])
    canvas.ring(wx, wy, 11, WHITE, 5)
    canvas.ring(wx, wy, 10, BLACK, 3)
    tag = f"{1e3 * worst:.2f} mV"
    tag_x = wx + 16 if wx + 16 + text_width(tag) < WIDTH - 4 else wx - 16 - text_width(tag)
    tag_y = wy - 7 if wy < top + plot_height - 24 else wy - 30
    canvas.text(tag_x, tag_y, tag, BLACK, halo=WHITE)

    # Axes in um
    spacing = tick_step(max(x_high - x_low, y_high - y_low))
    value = math.ceil(x_low / spacing) * spacing
    while value <= x_high + 1e-6:
        px, py = pixel(value, y_low)
        canvas.box(px, py, px, py + 4, BLACK)
        words = tick_label(value, spacing)
        canvas.text(min(WIDTH - text_width(words) - 2, max(0, px - text_width(words) // 2)), py + 7, words)
        value += spacing
    value = math.ceil(y_low / spacing) * spacing
    while value <= y_high + 1e-6:
        px, py = pixel(x_low, value)
        canvas.box(px - 4, py, px, py, BLACK)
        words = tick_label(value, spacing)
        canvas.text(px - 7 - text_width(words), max(top, py - 7), words)
        value += spacing

    # Title and legend
    for number, words in enumerate(map_data["title"]):
        canvas.text(8, 6 + number * LINE, words)
    legend_y = 6 + 3 * LINE
    if max(size for _, _, size in sources) * scale > 6:
        canvas.frame(8, legend_y, 21, legend_y + 13, BLACK, 2)
    else:
        canvas.box(12, legend_y + 4, 16, legend_y + 8, BLACK)
    canvas.text(28, legend_y, map_data["source_label"])
    position = 28 + text_width(map_data["source_label"]) + 24
    canvas.ring(position + 7, legend_y + 7, 7, BLACK, 2)
    canvas.text(position + 20, legend_y, "worst pin")
    position += 20 + text_width("worst pin") + 24
    canvas.box(position, legend_y, position + 13, legend_y + 13, EMPTY)
    canvas.text(position + 20, legend_y, "no cell pin")
    canvas.text(WIDTH - 8 - text_width("axes in um"), legend_y, "axes in um")

    # Scale
    bar_width = WIDTH - LEFT - 2 * 16 - text_width("mV")
    for column in range(bar_width):
        canvas.box(LEFT + column, bar_top, LEFT + column, bar_top + 15, colour(column / (bar_width - 1)))
    canvas.frame(LEFT - 1, bar_top - 1, LEFT + bar_width, bar_top + 16, BLACK)
    canvas.text(LEFT + bar_width + 12, bar_top + 1, "mV")
    canvas.text(8, bar_top - LINE - 2, map_data["scale_label"])
    spacing = tick_step(scale_mv)
    value = 0.0
    while value <= scale_mv + 1e-9:
        px = LEFT + round(value / scale_mv * (bar_width - 1))
        canvas.box(px, bar_top + 16, px, bar_top + 20, BLACK)
        words = tick_label(value, spacing)
        canvas.text(max(0, px - text_width(words) // 2), bar_top + 23, words)
        value += spacing
    px = LEFT + round(limit_mv / scale_mv * (bar_width - 1))
    canvas.box(px - 1, bar_top - 4, px + 1, bar_top + 19, BLACK)
    canvas.text(min(WIDTH - text_width("limit") - 2, px - text_width("limit") // 2), bar_top - LINE - 2, "limit")
    canvas.png(path)


# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

def rail_figures(values, supply):
    worst = max(values, key=lambda value: value[2])
    ranked = sorted(drop for _, _, drop, _ in values)
    return {
        "pins": len(values),
        "worst_mv": 1e3 * worst[2],
        "worst_pct": 100.0 * worst[2] / supply,
        "high_pct": 100.0 * ranked[min(len(ranked) - 1, int(0.999 * len(ranked)))] / supply,
        "mean_pct": 100.0 * sum(ranked) / len(ranked) / supply,
        "worst_at": [worst[0], worst[1]],
        "worst_instance": worst[3],
    }


def hierarchy_table(levels, names, budget, load):
    """The top's and the partition's worst drop of each rail, added and
    scaled from the workload's power to `load` times it."""
    lines = [f"Hierarchy at {load:g} times full-load power, limit {budget:g}% per rail",
             f"{'rail':6}{names[0] + ' %':>14}{names[1] + ' %':>14}{'sum %':>10}{'x' + format(load, 'g') + ' %':>10}"
             f"{'limit %':>9}"]
    rows = {}
    for rail in RAILS:
        parts = [levels[name][rail]["worst_pct"] for name in names]
        total = sum(parts)
        scaled = load * total
        met = scaled <= budget
        rows[rail] = {"levels": dict(zip(names, parts)), "sum_pct": total, "scaled_pct": scaled,
                      "budget_pct": budget, "met": met}
        lines.append(f"{rail:6}{parts[0]:>14.3f}{parts[1]:>14.3f}{total:>10.3f}{scaled:>10.3f}{budget:>9.2f}"
                     f"   {'met' if met else 'MISSED'}")
    return lines, rows


def main():
    parser = argparse.ArgumentParser(description="Worst static drop per rail and level, and a map of each.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER:LIMIT",
                        help="level, the folder of its voltage, source and layout files and its drop limit in percent")
    parser.add_argument("--supply", type=float, default=0.70, help="supply at the analysed corner, volts")
    parser.add_argument("--partitions", metavar="LEVEL=PATTERN",
                        help="also report the level's drop at the supply pins of these instances")
    parser.add_argument("--hierarchy", metavar="TOP,PARTITION",
                        help="add the worst drops of these two levels and judge the sum")
    parser.add_argument("--budget", type=float, default=3.0, help="limit of the sum, percent of the supply")
    parser.add_argument("--load", type=float, default=1.25, help="power, relative to the workload's, of the budget")
    parser.add_argument("--bin", type=float, default=1.5, help="side of a map's bins in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{'level':10}{'rail':6}{'pins':>9}{'worst mV':>10}{'worst %':>9}{'99.9th %':>10}{'mean %':>8}"
             f"{'limit %':>9}"]
    met = True
    levels = {}
    feeds = {}
    try:
        partition_level, pattern = args.partitions.split("=", 1) if args.partitions else (None, None)
        for entry in args.level:
            name, rest = entry.split("=", 1)
            folder, limit = rest.rsplit(":", 1)
            folder, limit = Path(folder), float(limit)
            layout = read_layout(folder / "layout.txt")
            levels[name] = {"limit_pct": limit}
            for rail in RAILS:
                values = drops(read_voltages(folder / f"{rail}.csv"), rail, args.supply)
                figures = rail_figures(values, args.supply)
                verdict = figures["worst_pct"] <= limit
                met = met and verdict
                levels[name][rail] = dict(figures, met=verdict)
                lines.append(f"{name:10}{rail:6}{figures['pins']:>9}{figures['worst_mv']:>10.3f}"
                             f"{figures['worst_pct']:>9.3f}{figures['high_pct']:>10.3f}{figures['mean_pct']:>8.3f}"
                             f"{limit:>9.2f}   {'met' if verdict else 'MISSED'}")
                labels = {}
                if name == partition_level:
                    pins = [value for value in values if fnmatch.fnmatchcase(value[3], pattern)]
                    if not pins:
                        raise MapError(f"{folder / (rail + '.csv')}: no pins of {pattern}")
                    for _, _, drop, instance in pins:
                        labels[instance] = max(labels.get(instance, 0.0), drop)
                    feed = max(labels.values())
                    feeds.setdefault(name, {})[rail] = 100.0 * feed / args.supply
                    lines.append(f"{'':10}{rail:6} at the partitions' supply pins ({pattern}): worst "
                                 f"{1e3 * feed:.2f} mV, {100.0 * feed / args.supply:.3f}%")
                    labels = {instance: f"{1e3 * drop:.2f} mV" for instance, drop in labels.items()}
                sources = read_sources(folder / f"{rail}.vsrc")
                size = max(source[2] for source in sources)
                fed = f"bump, {size:g} um" if size >= 5.0 else "feed from the top"
                x, y = figures["worst_at"]
                title = [f"{name} {rail} static drop at full load, {args.supply:.2f} V",
                         f"worst {figures['worst_mv']:.3f} mV ({figures['worst_pct']:.3f}%), limit {limit:g}% "
                         f"{'met' if verdict else 'MISSED'}",
                         f"at {x:.1f}, {y:.1f} um, {figures['worst_instance']}"[:62]]
                draw(out / f"{name}_{rail}.png", {
                    "values": values, "sources": sources, "layout": layout,
                    "worst": figures["worst_mv"] / 1e3, "worst_x": x, "worst_y": y,
                    "limit_mv": 10.0 * limit * args.supply, "block_labels": labels, "bin_um": args.bin,
                    "title": title, "source_label": f"{rail} {fed}",
                    "scale_label": f"drop, limit {limit:g}% = {10.0 * limit * args.supply:.2f} mV"})
        table = []
        hierarchy = None
        if args.hierarchy:
            names = args.hierarchy.split(",")
            if len(names) != 2 or any(name not in levels for name in names):
                raise MapError(f"--hierarchy {args.hierarchy} does not name two of the levels")
            table, hierarchy = hierarchy_table(levels, names, args.budget, args.load)
            met = met and all(row["met"] for row in hierarchy.values())
    except (MapError, ValueError) as error:
        print(f"IR FAIL {error}")
        return 2
    if table:
        lines += [""] + table
    (out / "ir.rpt").write_text("\n".join(lines) + "\n")
    (out / "ir.json").write_text(json.dumps({"supply_v": args.supply, "levels": levels, "feeds": feeds,
                                             "hierarchy": hierarchy, "budget_pct": args.budget,
                                             "load": args.load}, indent=1) + "\n")
    print("\n".join(lines))
    print("IR PASS" if met else "IR FAIL limits missed")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
