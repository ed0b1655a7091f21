#!/usr/bin/env python3
# ============================================================
# floorplan.py : top outline, partition slots and spine cuts
# ============================================================

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

from bumps import PITCH as BUMP_PITCH, grid as bump_grid

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

MASTER = "smw_band"
INSTANCE = re.compile(r"^u_band(\d+)$")

# Bands by row, west to east
SOUTH_ROW = [2, 3, 5, 6, 7]
NORTH_ROW = [0, 1, 4]
WEST_BANDS = [0, 1, 4]

# Record port of each band
PORT_OF_BAND = {band: band // 4 for band in range(8)}

# Channels and margins in um
CHANNEL = 12.0
MARGIN_X = 2.0
MARGIN_Y = 4.0
HALO = 1.0

# Horizontal spine layers and the share of their tracks that buses may use
SPINE_LAYERS = ["M4", "M6"]
TRACK_USE = 0.6

# Each port buffer is fenced at the east end of the spine, beside its
# port's pins, since the port's ready steers its head and slots within
# the cycle. Its stitcher's writes and header cross the spine to it.
PORT_BUFFER = re.compile(r"^u_port_buffer(\d+)(?:$|[./])")
PORT_BUFFER_DENSITY = 0.2
PORT_BUFFER_RTL = Path(__file__).resolve().parents[2] / "rtl" / "smw_port_buffer.sv"
PORT_SIDE = ("clk", "rst_n", "scan_en", "rec_")

# Scan, the clock tree and repair grow the synthesized cell area by
# about a quarter, and the spine's rows are then filled to 53% at most.
AREA_GROWTH = 1.25
UTILIZATION = 0.53

# Partition pins by who drives them along the spine: each partition's own,
# one set per channel, or one set for all
OWN_CONTROL = ["clk", "cfg_valid", "cfg_rdata", "cfg_ack", "scan_in", "scan_out"]
CHANNEL_CONTROL = ["acq_write", "acq_start", "cmd_"]
BROADCAST_CONTROL = ["rst_n", "acq_beat", "cfg_write", "cfg_addr", "cfg_wdata", "scan_en", "test_mode"]

# Partition origins stay on a common multiple of the track pitches of
# the layers that the partition's pins use (M3 and M5: 0.144 um), or
# the router reaches only some of them. Gaps are rounded down and edges
# up, so no channel grows past its width.
GRID = 0.144


def snap_down(value):
    return round(math.floor(value / GRID + 1e-6) * GRID, 3)


def snap_up(value):
    return round(math.ceil(value / GRID - 1e-6) * GRID, 3)


def matches(name, prefixes):
    base = name.split("[")[0]
    return any(base == p or (p.endswith("_") and base.startswith(p)) for p in prefixes)


# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (MASTER, MASTER), text, re.S)
    if not macro:
        raise SystemExit(f"{path}: no MACRO {MASTER}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for start in re.finditer(r"^\s*PIN\s+(\S+)\s*$", body, re.M):
        name = start.group(1)
        end = re.search(r"^\s*END\s+%s\s*$" % re.escape(name), body[start.end():], re.M)
        if not end:
            raise SystemExit(f"{path}: pin {name} has no END")
        pin = body[start.end():start.end() + end.start()]
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)]
        if not rects:
            raise SystemExit(f"{path}: pin {name} has no shape")
        x = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
        y = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
        pins[name] = (x, y)
    return width, height, pins


def pin_edge(width, height, pins):
    distance = {
        "S": max(y for x, y in pins.values()),
        "N": max(height - y for x, y in pins.values()),
        "W": max(x for x, y in pins.values()),
        "E": max(width - x for x, y in pins.values()),
    }
    edge = min(distance, key=distance.get)
    if distance[edge] > 2.0:
        raise SystemExit(f"{MASTER}: signal pins are not on one edge ({distance})")
    return edge


def read_ports(path):
    text = Path(path).read_text()
    module = re.search(r"module\s+smw_top\s*\((.*?)endmodule", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module smw_top")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def stitcher_side_width(path):
    # Ports of the port buffer other than its clock, reset, scan and
    # record port face the stitcher.
    text = Path(path).read_text()
    header = re.search(r"module\s+smw_port_buffer\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{path}: no ports of smw_port_buffer")
    width = 0
    for msb, lsb, name in re.findall(r"(?:input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        if not name.startswith(PORT_SIDE):
            width += abs(int(msb) - int(lsb)) + 1 if msb else 1
    return width


def read_instances(path):
    # Each partition instance with the top's port bits that it takes
    # straight from a pin, which pins.py places next to it
    text = Path(path).read_text()
    found = {}
    for master, name, body in re.findall(r"^\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master != MASTER:
            continue
        match = INSTANCE.match(name.lstrip("\\"))
        if not match:
            raise SystemExit(f"instance {name} of {MASTER} has no band number")
        found[int(match.group(1))] = set(re.findall(r"\b([a-z]\w*\[\d+\])", body))
    return found


def read_cell_area(netlist, lefs, pattern=None):
    # Cell area of the top, with the area of each kept module counted
    # at every instance. With a pattern, the area of instances of the
    # top whose names match it is kept apart, keyed by the first group.
    sizes = {}
    for path in lefs:
        for master, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                Path(path).read_text(), re.S):
            sizes[master] = float(width) * float(height)
    text = Path(netlist).read_text()
    modules = {name: body for name, body in
               re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S)}
    if "smw_top" not in modules:
        raise SystemExit(f"{netlist}: no module smw_top")

    def instances(module):
        return re.findall(r"^\s*(\S+)\s+\\?(\S+)\s*\(", modules[module], re.M)

    def module_area(module):
        area = 0.0
        for master, _ in instances(module):
            if master in sizes and master != MASTER:
                area += sizes[master]
            elif master in modules:
                area += module_area(master)
        return area

    area = {}
    for master, name in instances("smw_top"):
        if master in sizes and master != MASTER:
            cell = sizes[master]
        elif master in modules:
            cell = module_area(master)
        else:
            continue
        match = pattern.match(name) if pattern else None
        key = int(match.group(1)) if match else None
        area[key] = area.get(key, 0.0) + cell
    if not area:
        raise SystemExit(f"{netlist}: no cells of the kit's libraries")
    return area


def read_tracks(path):
    tracks = {}
    for layer, x_offset, x_pitch, y_offset, y_pitch in re.findall(
            r"make_tracks\s+(M\d)\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)\s+-y_offset\s+([\d.]+)\s+-y_pitch\s+([\d.]+)",
            Path(path).read_text()):
        tracks.setdefault(layer, (float(x_offset), float(x_pitch), float(y_offset), float(y_pitch)))
    return tracks


# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

class Floorplan:
    def __init__(self, lef, netlist, tracks, cell_lefs=()):
        self.width, self.height, self.pins = read_abstract(lef)
        self.cell_area = None
        self.port_buffer_area = {}
        if cell_lefs:
            areas = read_cell_area(netlist, cell_lefs, PORT_BUFFER)
            self.cell_area = sum(areas.values())
            self.port_buffer_area = {k: v for k, v in areas.items() if k is not None}
        self.edge = pin_edge(self.width, self.height, self.pins)
        self.ports = read_ports(netlist)
        self.instances = read_instances(netlist)
        self.tracks = read_tracks(tracks)
        missing = sorted(set(SOUTH_ROW + NORTH_ROW) - set(self.instances))
        extra = sorted(set(self.instances) - set(SOUTH_ROW + NORTH_ROW))
        if missing or extra:
            raise SystemExit(f"partitions: missing bands {missing}, unplanned bands {extra}")

        # Spine height first, since the north row and the notch hang on it
        step = snap_down(self.width + CHANNEL)
        self.columns = [snap_down(MARGIN_X) + k * step for k in range(len(SOUTH_ROW))]
        self.die_width = snap_up(self.columns[-1] + self.width + snap_down(MARGIN_X))
        south = snap_down(MARGIN_Y)
        self.spine_low = south + self.height
        self.notch_x = snap_up(self.columns[len(NORTH_ROW) - 1] + self.width + snap_down(CHANNEL))
        self.orient = {}
        self.origin = {}
        for k, band in enumerate(SOUTH_ROW):
            self.place(band, self.columns[k], self.spine_low - self.height, facing="N")
        for k, band in enumerate(NORTH_ROW):
            self.place(band, self.columns[k], 0.0, facing="S")
        self.cuts = self.cut_table()
        self.peak = max(cut["wires"] for cut in self.cuts)
        per_um = sum(1.0 / self.tracks[layer][3] for layer in SPINE_LAYERS)
        self.tracks_per_um = per_um
        self.wire_height = math.ceil(self.peak / (TRACK_USE * per_um))
        # The spine must also hold the grown cell area at the target
        # utilization, net of the halos along both rows.
        self.area_height = 0
        if self.cell_area is not None:
            needed = self.cell_area * AREA_GROWTH / UTILIZATION
            self.area_height = math.ceil(needed / self.die_width + 2 * HALO)
        self.spine_height = max(self.wire_height, self.area_height)
        self.spine_high = snap_up(self.spine_low + self.spine_height)
        for k, band in enumerate(NORTH_ROW):
            self.place(band, self.columns[k], self.spine_high, facing="S")
        self.die_height = snap_up(self.spine_high + self.height + south)
        self.notch_y = self.spine_high

    def place(self, band, x, y, facing):
        # MX turns the pin edge from south to north, so the row that must
        # face the other way keeps R0.
        if self.edge not in ("S", "N"):
            raise SystemExit(f"{MASTER}: pins on edge {self.edge}, rotation is not planned")
        self.orient[band] = "R0" if self.edge == facing else "MX"
        self.origin[band] = (x, y)

    def pin_point(self, band, name):
        x, y = self.pins[name]
        x0, y0 = self.origin[band]
        if self.orient[band] == "MX":
            y = self.height - y
        return x0 + x, y0 + y

    def group_x(self, band, prefixes):
        names = [n for n in self.pins if matches(n, prefixes)]
        if not names:
            raise SystemExit(f"{MASTER}: no pins for {prefixes}")
        return sum(self.pin_point(band, n)[0] for n in names) / len(names), len(names)

    def port_width(self, prefix):
        width = sum(w for name, (d, w) in self.ports.items() if name.startswith(prefix))
        if width == 0:
            raise SystemExit(f"netlist: no ports {prefix}*")
        return width

    @property
    def bend(self):
        return self.notch_x

    # --------------------------------------------------------
    # Spine cuts
    # --------------------------------------------------------

    def buses(self):
        buses = []
        placed = sorted(self.origin)
        link = {b: self.group_x(b, ["link_"]) for b in placed}

        # A stitcher sits at the mean of its links' pins, which evens out
        # its longest links.
        for port in sorted(set(PORT_OF_BAND.values())):
            bands = [b for b in placed if PORT_OF_BAND[b] == port]
            record = stitcher_side_width(PORT_BUFFER_RTL)
            stitcher = sum(link[b][0] for b in bands) / len(bands)
            setattr(self, f"stitcher{port}", stitcher)
            for b in bands:
                buses.append(("link", b, link[b][0], stitcher, link[b][1]))
            buses.append(("record", port, stitcher, self.die_width, record))
            self.record_width = record
            buses.append(("port clock", port, self.bend, self.die_width, 1))

        for b in WEST_BANDS:
            if b in self.origin:
                x, _ = self.group_x(b, ["band_"])
                buses.append(("stream", b, 0.0, x, self.port_width(f"band{b}_")))

        # Control starts at the bend
        for b in placed:
            x, n = self.group_x(b, OWN_CONTROL)
            buses.append(("control", b, self.bend, x, n))
        for channel in sorted({b // 2 for b in placed}):
            bands = [b for b in placed if b // 2 == channel]
            xs = [self.group_x(b, CHANNEL_CONTROL)[0] for b in bands]
            n = self.group_x(bands[0], CHANNEL_CONTROL)[1]
            far = max(xs, key=lambda x: abs(x - self.bend))
            buses.append(("channel", channel, self.bend, far, n))
        xs = [self.group_x(b, BROADCAST_CONTROL)[0] for b in placed]
        n = self.group_x(placed[0], BROADCAST_CONTROL)[1]
        buses.append(("broadcast", "west", self.bend, min(xs), n))
        buses.append(("broadcast", "east", self.bend, max(xs), n))
        return buses

    def cut_table(self):
        buses = self.buses()
        ends = {0.0, self.die_width}
        for _, _, a, b, _ in buses:
            ends |= {round(a, 3), round(b, 3)}
        ends = sorted(ends)
        cuts = []
        for left, right in zip(ends, ends[1:]):
            if right - left < 0.5:
                continue
            x = (left + right) / 2
            crossing = [(kind, key, n) for kind, key, a, b, n in buses if min(a, b) < x < max(a, b)]
            cuts.append({"from": left, "to": right, "wires": sum(n for _, _, n in crossing),
                         "crossing": crossing})
        return cuts

    # --------------------------------------------------------
    # Outputs
    # --------------------------------------------------------

    def polygon(self):
        return [(0.0, 0.0), (self.die_width, 0.0), (self.die_width, self.notch_y),
                (self.notch_x, self.notch_y), (self.notch_x, self.die_height), (0.0, self.die_height)]

    def port_buffer_span(self):
        # Both buffers stay clear of a strip above the south row's pin
        # edge, where band 7's link turns from its pins toward its
        # stitcher.
        link = self.group_x(SOUTH_ROW[-1], ["link_"])[1]
        escape = math.ceil(link / (TRACK_USE * self.tracks_per_um))
        return self.spine_low + HALO + escape, self.spine_high - HALO

    def port_buffer_boxes(self):
        # Each buffer takes the spine's height, so that the writes from
        # its stitcher end along a long edge. rec0's lies at the east
        # end, which its bus reaches last, and rec1's beside it.
        low, high = self.port_buffer_span()
        boxes = {}
        x1 = self.die_width - snap_up(MARGIN_X)
        for port, area in sorted(self.port_buffer_area.items()):
            width = snap_up(area * AREA_GROWTH / PORT_BUFFER_DENSITY / (high - low))
            boxes[port] = (round(x1 - width, 3), low, x1, high)
            x1 = round(x1 - width, 3)
        return boxes

    def write_tcl(self, path):
        flat = " ".join(f"{x:.3f} {y:.3f}" for x, y in self.polygon())
        lines = [
            f"# Written by flow/smw_top/floorplan.py",
            f"set die_polygon   {{{flat}}}",
            f"set spine         {{0.000 {self.spine_low:.3f} {self.die_width:.3f} {self.spine_high:.3f}}}",
            f"set partition_halo {HALO:.3f}",
            f"set partition_master {MASTER}",
            f"set partition_pattern {{{INSTANCE.pattern}}}",
        ]
        _, _, bump_x, bump_y = bump_grid(self.die_width, self.die_height)
        lines.append(f"set bump_origin   {{{bump_x:.3f} {bump_y:.3f}}}")
        lines.append(f"set bump_pitch    {BUMP_PITCH:.3f}")
        for band in sorted(self.origin):
            x, y = self.origin[band]
            lines.append(f"set partition_slot({band}) {{{x:.3f} {y:.3f} {self.orient[band]}}}")
        blocks = [(0.0, 0.0, self.die_width, self.spine_low - HALO),
                  (0.0, self.spine_high + HALO, self.notch_x, self.die_height)]
        for port, box in self.port_buffer_boxes().items():
            lines.append(f"set port_buffer_box({port}) {{" + " ".join(f"{v:.3f}" for v in box) + "}")
        lines.append(f"set port_buffer_pattern {{{PORT_BUFFER.pattern}}}")
        lines.append("set placement_blocks {")
        for box in blocks:
            lines.append("  {" + " ".join(f"{v:.3f}" for v in box) + "}")
        lines.append("}")
        Path(path).write_text("\n".join(lines) + "\n")

    def write_cuts(self, path):
        columns = [("link", "Links"), ("record", "Records"), ("stream", "Streams"),
                   ("control", "Control"), ("channel", "Channels"), ("broadcast", "Broadcast"),
                   ("port clock", "Port clocks")]
        rows = [["From (um)", "To (um)"] + [title for _, title in columns] + ["Wires"]]
        for cut in self.cuts:
            row = [f"{cut['from']:.1f}", f"{cut['to']:.1f}"]
            for kind, _ in columns:
                keys = [str(key) for k, key, _ in cut["crossing"] if k == kind]
                row.append(" ".join(keys) if keys else "..")
            row.append(f"{cut['wires']:,}")
            rows.append(row)
        count = len(rows[0])
        widths = [max(len(r[i]) for r in rows) for i in range(count)]
        rule = "  ".join("=" * w for w in widths)
        def line(r):
            return "  ".join(r[i].ljust(widths[i]) for i in range(count)).rstrip()
        table = [rule, line(rows[0]), rule] + [line(r) for r in rows[1:]] + [rule]
        peak = max(self.cuts, key=lambda c: c["wires"])
        text = [
            ".. Generated by flow/smw_top/floorplan.py; do not edit.",
            "",
            "Spine cuts",
            "==========",
            "",
            "Every vertical cut through the spine is listed from west to east, with the",
            "buses that cross it, named by band, port or channel. Links run from their",
            "partition's pins to their port's stitcher, each stitcher's writes to its",
            f"port buffer at the east edge ({self.record_width:,} wires), the port clocks to that edge,"
            " the band streams 0, 1 and 4 from the west edge, and the",
            "control of each partition from the bend. Broadcast control is counted once",
            "on each side of the bend.",
            "",
            *table,
            "",
            f"The busiest cut, {peak['wires']:,} wires between x = {peak['from']:.1f} and {peak['to']:.1f} um,",
            f"sets the spine. {' and '.join(SPINE_LAYERS)} give {self.tracks_per_um:.2f} tracks per um, or",
            f"{TRACK_USE * self.tracks_per_um:.2f} at {TRACK_USE:.0%} use, so the wires need a spine {self.wire_height} um high.",
            "",
            *([] if self.cell_area is None else [
                f"The synthesized cells of the top cover {self.cell_area:,.0f} um2. Grown by {AREA_GROWTH - 1:.0%} and",
                f"placed at {UTILIZATION:.0%}, they need {self.cell_area * AREA_GROWTH / UTILIZATION:,.0f} um2, a spine {self.area_height} um high over",
                f"the die's width. The spine is {self.spine_height} um high, so its rows are filled to",
                f"{100 * self.cell_area * AREA_GROWTH / (self.die_width * (self.spine_height - 2 * HALO)):.0f}% once the cells have grown.",
                ""]),
            "The resulting outline is below.",
            "",
        ]
        figures = [
            ("bounding box", f"{self.die_width:.1f} x {self.die_height:.1f} um"),
            ("notch", f"{self.die_width - self.notch_x:.1f} x {self.die_height - self.notch_y:.1f} um, from x = {self.notch_x:.1f}, y = {self.notch_y:.1f}"),
            ("partition", f"{self.width:.1f} x {self.height:.1f} um, pins on its {self.edge} edge"),
            ("spine", f"y = {self.spine_low:.1f} to {self.spine_high:.1f} um"),
            ("channels", f"{CHANNEL:.1f} um between partitions and at the notch"),
            ("die-edge margins", f"{MARGIN_X:.1f} um west and east, {MARGIN_Y:.1f} um south and north"),
            ("rec0 stitcher", f"x = {self.stitcher0:.1f} um"),
            ("rec1 stitcher", f"x = {self.stitcher1:.1f} um"),
        ]
        for port, box in self.port_buffer_boxes().items():
            figures.append((f"rec{port} port buffer", f"x = {box[0]:.1f} to {box[2]:.1f}, y = {box[1]:.1f} to {box[3]:.1f} um"))
        w0 = max(len(a) for a, _ in figures)
        w1 = max(len(b) for _, b in figures)
        rule = "=" * w0 + "  " + "=" * w1
        text += [rule, "Item".ljust(w0) + "  Value", rule]
        text += [a.ljust(w0) + "  " + b for a, b in figures]
        text += [rule, ""]
        Path(path).write_text("\n".join(text))


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--cuts")
    parser.add_argument("--cell-lefs", nargs="*", default=[])
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    plan = Floorplan(args.lef, args.netlist, args.tracks, args.cell_lefs)
    with open(args.limits, "rb") as limits:
        goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        sys.exit(f"floorplan: {args.limits} has no single die_area_um2 goal with a maximum")
    box = plan.die_width * plan.die_height
    if box > goals[0]["max"]:
        sys.exit(f"floorplan: box {plan.die_width:.3f} x {plan.die_height:.3f} um is {box:,.0f} um2, "
                 f"over the goal of {goals[0]['max']:,.0f} um2")
    plan.write_tcl(args.tcl)
    if args.cuts:
        plan.write_cuts(args.cuts)
    print(f"box {plan.die_width:.1f} x {plan.die_height:.1f} um, spine {plan.spine_height} um "
          f"(wires {plan.wire_height}, cells {plan.area_height}), "
          f"peak cut {plan.peak} wires, notch from x = {plan.notch_x:.1f}")


if __name__ == "__main__":
    main()
