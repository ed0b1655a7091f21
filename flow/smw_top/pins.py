#!/usr/bin/env python3
# ============================================================
# pins.py : top pin places by edge and group
# ============================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import Floorplan, WEST_BANDS, SOUTH_ROW, NORTH_ROW  # noqa: E402

PIN_LENGTH = 0.4
LAYER_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
TRACK_STEP = 2
# On every second track the record pins overflowed the global route
# beside the east edge, so they stand on every fourth, along the port
# buffers' boxes, which keep clear of band 7's link.
# Streams that cross a partition on M7 from the south or north edge
# stand on every sixth track. On every second, about 83% of their
# 59 fF was coupling to the neighbours, and the slew at the spine
# reached 504 ps at the slow corner behind the port's driver.
EDGE_TRACK_STEP = {"E": 4, "S": 6, "N": 6}
EDGE_CLEARANCE = 1.0
# A pin on an M7 power strap jogged round it, and a wire beside a strap
# adds to the load on the port's driver, so a pin on M7 and both of its
# neighbour tracks keep the kit's spacing to wide metal (0.072 um) from
# every strap.
STRAP_LAYERS = ["M7"]
STRAP_SPACING = 0.072
PDN_SCRIPT = Path(__file__).resolve().parent / "pdn.tcl"
# The router takes the notch for an obstruction, so a pin that ends on
# its edge breaks the end-of-line spacing, and one 0.048 um back still
# broke the metal spacing on M4 and M6.
NOTCH_SETBACK = 0.2


# ------------------------------------------------------------
# Power straps
# ------------------------------------------------------------

def read_straps(path, layers):
    # Core grid straps as the grid script draws them. Each stripe
    # command lays one strap per supply, the first centred on the
    # offset and the next one width and spacing further on.
    straps = {}
    text = Path(path).read_text()
    for line in re.findall(r"^\s*add_pdn_stripe\s+-grid\s+top\s+(.*)$", text, re.M):
        options = dict(re.findall(r"-(\w+)\s+(\S+)", line))
        if options.get("layer") not in layers:
            continue
        try:
            width, spacing, pitch, offset = (float(options[k]) for k in ("width", "spacing", "pitch", "offset"))
        except (KeyError, ValueError):
            raise SystemExit(f"{path}: no plain numbers for the {options['layer']} straps: {line.strip()}")
        centres = [offset, offset + width + spacing]
        straps[options["layer"]] = (width, pitch, centres)
    missing = sorted(set(layers) - set(straps))
    if missing:
        raise SystemExit(f"{path}: no straps on {', '.join(missing)}")
    return straps


def clear_of_straps(straps, layer, position):
    if layer not in straps:
        return True
    width, pitch, centres = straps[layer]
    reach = (width + LAYER_WIDTH[layer]) / 2 + STRAP_SPACING
    for centre in centres:
        distance = (position - centre) % pitch
        if min(distance, pitch - distance) < reach - 1e-6:
            return False
    return True


# ------------------------------------------------------------
# Sites
# ------------------------------------------------------------

def sites(plan, layers, low, high, track_step=TRACK_STEP, straps=None):
    # Horizontal edges take vertical layers, whose tracks run in x, and
    # the other way round. Beside the straps a site moves up to the
    # next track that is clear with its neighbours, and the count of
    # tracks starts again from there.
    straps = straps or {}
    found = []
    for layer in layers:
        x_offset, x_pitch, y_offset, y_pitch = plan.tracks[layer]
        offset, pitch = (x_offset, x_pitch) if layer in ("M5", "M7") else (y_offset, y_pitch)
        position = offset + pitch * max(0, int((low - offset) / pitch) + 1)
        while position <= high + 1e-6:
            if all(clear_of_straps(straps, layer, position + k * pitch) for k in (-1, 0, 1)):
                found.append((round(position, 3), layer))
                position += pitch * track_step
            else:
                position += pitch
    return sorted(found)


def window(found, count, centre, low, high):
    if count > len(found):
        raise SystemExit(f"pins: {count} pins, {len(found)} sites between {low:.1f} and {high:.1f}")
    start = min(range(len(found) - count + 1), key=lambda i: abs((found[i][0] + found[i + count - 1][0]) / 2 - centre))
    return found[start:start + count]


def bits(plan, prefixes):
    names = []
    for prefix in prefixes:
        group = [(name, width) for name, (direction, width) in plan.ports.items()
                 if name == prefix or (prefix.endswith("_") and name.startswith(prefix))]
        group.sort(key=lambda item: (item[1] > 1, item[0]))
        for name, width in group:
            names += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    if not names:
        raise SystemExit(f"pins: no ports for {prefixes}")
    return names


def ordered(names):
    return sorted(names, key=lambda n: (n.split("[")[0], int(n.split("[")[1][:-1]) if "[" in n else -1))


# ------------------------------------------------------------
# Groups
# ------------------------------------------------------------

def groups(plan):
    spine_low, spine_high = plan.spine_low + EDGE_CLEARANCE, plan.spine_high - EDGE_CLEARANCE
    placed = []

    # Band streams 0, 1 and 4 at the spine's west end, the nearest partition
    # highest so that the streams turn north without crossing
    third = (spine_high - spine_low) / len(WEST_BANDS)
    for k, band in enumerate(sorted(WEST_BANDS, key=lambda b: plan.origin[b][0])):
        high = spine_high - k * third
        placed.append((f"band{band}_", "W", ["M4", "M6"], high - third, high, None))

    # Other streams on the south edge below their partition's band pins,
    # which they reach over the partition on M7
    for band in SOUTH_ROW:
        x, _ = plan.group_x(band, ["band_"])
        low, high = plan.origin[band][0], plan.origin[band][0] + plan.width
        placed.append((f"band{band}_", "S", ["M7"], low, high, x))

    # Record ports at the spine's east end, beside the port buffers
    box_low, box_high = plan.port_buffer_span()
    half = (box_high - box_low) / 2
    placed.append(("rec0_", "E", ["M4", "M6"], box_low + half, box_high - EDGE_CLEARANCE, None))
    placed.append(("rec1_", "E", ["M4", "M6"], box_low + EDGE_CLEARANCE, box_low + half, None))

    # Clock, reset and timestamp on the notch's south inner edge, the clock
    # at the bend; the trigger on its west inner edge, next to the spine
    bend = plan.notch_x + EDGE_CLEARANCE
    placed.append(("clk", "NOTCH_S", ["M5"], bend, bend + 2.0, bend + 1.0))
    placed.append(("rst_n", "NOTCH_S", ["M5"], bend + 2.0, bend + 4.0, bend + 3.0))
    placed.append(("ts_", "NOTCH_S", ["M5", "M7"], bend + 4.0, bend + 20.0, None))
    placed.append(("trig_", "NOTCH_W", ["M4", "M6"], plan.notch_y + EDGE_CLEARANCE, plan.notch_y + 10.0, None))

    # Register port and scan on the north edge, which they reach over
    # the north row on M7. Each partition's own chains stand over its
    # column; those of partitions under the notch, the top's own chains
    # and the scan controls stand at the bend.
    north = sorted(NORTH_ROW, key=lambda b: plan.origin[b][0])
    column = {plan.origin[b][0]: b for b in north}
    partition_scan = set()
    for host in north:
        chains = [n for b in plan.instances if plan.origin[b][0] == plan.origin[host][0]
                  for n in plan.instances[b] if n.startswith("scan_")]
        partition_scan |= set(chains)
        x, _ = plan.group_x(host, ["scan_in", "scan_out"])
        low, high = plan.origin[host][0] + EDGE_CLEARANCE, plan.origin[host][0] + plan.width - EDGE_CLEARANCE
        placed.append((ordered(chains), "N", ["M7"], low, high, x))
    nearest = north[-1]
    low, high = plan.origin[nearest][0] + EDGE_CLEARANCE, plan.origin[nearest][0] + plan.width - EDGE_CLEARANCE
    others = [n for b in plan.instances if plan.origin[b][0] not in column
              for n in plan.instances[b] if n.startswith("scan_")]
    partition_scan |= set(others)
    own = [n for n in bits(plan, ["scan_in", "scan_out"]) if n not in partition_scan]
    placed.append((bits(plan, ["scan_en", "test_mode"]) + ordered(others) + ordered(own), "N", ["M7"], low, high, high))
    placed.append((bits(plan, ["axi_", "reg_clk", "reg_rst_n", "irq"]), "N", ["M7"], low, high, (low + high) / 2))
    return placed


def place(plan):
    commands = []
    used = set()
    taken = set()
    straps = read_straps(PDN_SCRIPT, STRAP_LAYERS)
    for group, edge, layers, low, high, centre in groups(plan):
        names = bits(plan, [group]) if isinstance(group, str) else group
        step = EDGE_TRACK_STEP.get(edge, TRACK_STEP)
        free = [site for site in sites(plan, layers, low, high, step, straps) if (edge,) + site not in taken]
        chosen = window(free, len(names), (low + high) / 2 if centre is None else centre, low, high)
        for name, (position, layer) in zip(names, chosen):
            taken.add((edge, position, layer))
            width = LAYER_WIDTH[layer]
            if edge == "S":
                x, y, size = position, PIN_LENGTH / 2, (width, PIN_LENGTH)
            elif edge == "N":
                x, y, size = position, plan.die_height - PIN_LENGTH / 2, (width, PIN_LENGTH)
            elif edge == "W":
                x, y, size = PIN_LENGTH / 2, position, (PIN_LENGTH, width)
            elif edge == "E":
                x, y, size = plan.die_width - PIN_LENGTH / 2, position, (PIN_LENGTH, width)
            elif edge == "NOTCH_S":
                x, y, size = position, plan.notch_y - NOTCH_SETBACK - PIN_LENGTH / 2, (width, PIN_LENGTH)
            else:
                x, y, size = plan.notch_x - NOTCH_SETBACK - PIN_LENGTH / 2, position, (PIN_LENGTH, width)
            commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                            f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
            used.add(name)
    left = sorted(set(bits(plan, sorted(plan.ports))) - used)
    if left:
        raise SystemExit(f"pins: no edge for {', '.join(left[:5])}")
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    plan = Floorplan(args.lef, args.netlist, args.tracks)
    commands = place(plan)
    Path(args.tcl).write_text("# Written by flow/smw_top/pins.py\n" + "\n".join(commands) + "\n")
    print(f"{len(commands)} pins")


if __name__ == "__main__":
    main()
