#!/usr/bin/env python3
# ============================================================
# floorplan.py : band partition outline from synthesized area
# ============================================================

import argparse
import math
import re
import sys
import tomllib

# ------------------------------------------------------------
# Targets and grids (um)
# ------------------------------------------------------------

UTILIZATION   = 0.53
# Growth after the scan swap, for the clock tree, hold buffers and
# repair. Routed runs of one netlist grew 1.184 to 1.212, so 1.23 is
# taken. The swap itself and the taps are counted exactly below, since
# a flat 1.25 for all of it left the routed partition at 54.2%.
GROWTH        = 1.23
TAP_SHARE     = 0.0025  # of the core, at one tap every 25 um
SCAN_TWIN     = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
                 "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}
SRAM_MASTER   = "fakeram7_64x256"
SRAM_COUNT    = 8
SRAM_PER_COL  = 4

ROW_HEIGHT    = 0.27
# Edges sit on multiples of these, so that rows, the SRAMs' M4 pins
# and the top level's tracks all line up.
X_GRID        = 0.432  # sites (0.054), M3 (0.036) and M5 (0.048)
Y_GRID        = 2.16   # rows (0.27) and M4 (0.048)
SRAM_Y_GRID   = 0.048  # M4, the SRAMs' pin layer
CORE_MARGIN_X = 0.864
CORE_MARGIN_Y = 2.16
MACRO_HALO    = 2.0
# Full-width rows below the columns hold the pin registers and let
# wires from the pins pass under the SRAMs.
SOUTH_STRIP   = 4.32
# Abutted SRAMs left the router no legal way to the pins at their top
# edge, so the SRAMs of a column stand apart by ten M4 tracks.
STACK_GAP     = 0.48

PIN_LAYERS    = ("M5", "M3")
TRACK         = {"M3": (0.009, 0.036), "M5": (0.012, 0.048)}


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def netlist_port_bits(path):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    bits = {}
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                bits[match.group(4)] = width
            elif line.startswith("endmodule"):
                break
    return bits


def die_area_goal(path):
    with open(path, "rb") as limits:
        goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        sys.exit(f"floorplan: {path} has no single die_area_um2 goal with a maximum")
    return float(goals[0]["max"])


def snap(x, layer):
    offset, pitch = TRACK[layer]
    return round(offset + round((x - offset) / pitch) * pitch, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    ports = netlist_port_bits(args.netlist)
    if "clk" not in ports:
        sys.exit("floorplan: the netlist has no port clk")
    signal_pins = sum(ports.values()) - 1

    # Areas
    missing = sorted(m for m in masters if m not in sizes)
    if missing:
        sys.exit("floorplan: no LEF size for " + ", ".join(missing))
    srams = masters.get(SRAM_MASTER, 0)
    if srams != SRAM_COUNT:
        sys.exit(f"floorplan: {srams} instances of {SRAM_MASTER}, expected {SRAM_COUNT}")
    sram_w, sram_h = sizes[SRAM_MASTER]
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in masters.items() if m != SRAM_MASTER)
    cells = sum(n for m, n in masters.items() if m != SRAM_MASTER)
    sram_area = srams * sram_w * sram_h

    # Scan flops in place of the plain ones
    scan_area = cell_area
    for master, count in masters.items():
        if not master.startswith("DFF"):
            continue
        flop = re.match(r"^(DFF[HL]QNx\d)_(ASAP7_75t_\w+)$", master)
        if not flop or flop.group(1) not in SCAN_TWIN:
            sys.exit(f"floorplan: {master} has no scan twin")
        twin = f"{SCAN_TWIN[flop.group(1)]}_{flop.group(2)}"
        if twin not in sizes:
            sys.exit(f"floorplan: no LEF size for {twin}")
        scan_area += count * (sizes[twin][0] * sizes[twin][1] - sizes[master][0] * sizes[master][1])
    placed_area = GROWTH * scan_area + sram_area
    core_area = placed_area / (UTILIZATION - TAP_SHARE)

    # Columns of SRAMs set the height
    stack_pitch = up(sram_h + STACK_GAP, SRAM_Y_GRID)
    core_h = up(SOUTH_STRIP + SRAM_PER_COL * stack_pitch, ROW_HEIGHT)
    core_w = up(core_area / core_h, X_GRID)
    die_w = core_w + 2 * CORE_MARGIN_X
    die_h = core_h + 2 * CORE_MARGIN_Y
    area_goal = die_area_goal(args.limits)
    if die_w * die_h > area_goal:
        sys.exit(f"floorplan: outline {die_w:.3f} x {die_h:.3f} um is {die_w * die_h:,.0f} um2, "
                 f"over the goal of {area_goal:,.0f} um2")

    # Columns: west mirrored, east as drawn, pins facing each other
    core_x0, core_y0 = CORE_MARGIN_X, CORE_MARGIN_Y
    sram_y = core_y0 + SOUTH_STRIP
    west_x = core_x0
    east_x = down(core_x0 + core_w - sram_w, X_GRID)
    channel = (west_x + sram_w + MACRO_HALO, east_x - MACRO_HALO)
    if channel[1] - channel[0] < 20.0:
        sys.exit(f"floorplan: datapath channel of {channel[1] - channel[0]:.1f} um is too narrow")

    # Pin slots alternate over two layers. The clock keeps the middle
    # of the edge, with one slot free on either side.
    clock_x = snap(die_w / 2, "M5")
    span = channel[1] - channel[0]
    pitch = span / (signal_pins + 3)
    places = [channel[0] + (j + 0.5) * pitch for j in range(signal_pins + 3)]
    middle = min(range(len(places)), key=lambda j: abs(places[j] - clock_x))
    places = places[:middle - 1] + places[middle + 2:]
    slots = []
    for j, x in enumerate(places[:signal_pins]):
        layer = PIN_LAYERS[j % len(PIN_LAYERS)]
        slots.append((snap(x, layer), layer))
    for layer in PIN_LAYERS:
        xs = [x for x, slot_layer in slots if slot_layer == layer]
        if layer == "M5":
            xs = sorted(xs + [clock_x])
        closest = min(b - a for a, b in zip(xs, xs[1:]))
        if closest < 2 * TRACK[layer][1] - 1e-6:
            sys.exit(f"floorplan: {signal_pins} pins do not fit {span:.1f} um ({layer} at {closest:.3f} um)")

    utilization = placed_area / (core_w * core_h) + TAP_SHARE
    with open(args.out, "w") as out:
        out.write("# Written by flow/smw_band/floorplan.py; do not edit.\n")
        rows = [
            ("synth_cells", cells),
            ("synth_cell_area", f"{cell_area:.1f}"),
            ("scan_cell_area", f"{scan_area:.1f}"),
            ("sram_area", f"{sram_area:.1f}"),
            ("die_width", f"{die_w:.3f}"),
            ("die_height", f"{die_h:.3f}"),
            ("core_x0", f"{core_x0:.3f}"),
            ("core_y0", f"{core_y0:.3f}"),
            ("core_width", f"{core_w:.3f}"),
            ("core_height", f"{core_h:.3f}"),
            ("sram_west_x", f"{west_x:.3f}"),
            ("sram_east_x", f"{east_x:.3f}"),
            ("sram_y", f"{sram_y:.3f}"),
            ("sram_pitch", f"{stack_pitch:.3f}"),
            ("sram_per_column", SRAM_PER_COL),
            ("macro_halo", f"{MACRO_HALO:.3f}"),
            ("pin_x0", f"{channel[0]:.3f}"),
            ("pin_x1", f"{channel[1]:.3f}"),
            ("pin_layers", "{" + " ".join(PIN_LAYERS) + "}"),
            ("clock_pin_x", f"{clock_x:.3f}"),
            ("planned_utilization", f"{utilization:.3f}"),
        ]
        slot_list = " ".join(f"{{{x:.3f} {layer}}}" for x, layer in slots)
        for name, value in rows:
            out.write(f"set {name:<20} {value}\n")
        out.write(f"set pin_slots {{{slot_list}}}\n")
    for name, value in rows:
        print(f"{name:<20} {value}")


if __name__ == "__main__":
    main()
