#!/usr/bin/env python3
# ============================================================
# cell_figures.py : gated flops, SLVT, utilization and channels
# ============================================================

import argparse
import fnmatch
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_sim as ns  # noqa: E402
from check_floorplan import Design, Library, box  # noqa: E402
import spare_cells  # noqa: E402


class FigureError(Exception):
    pass


FLOP_PATTERNS = ("DFF*", "SDF*", "ASYNC_DFF*")
GATE_PATTERNS = ("ICG*",)
PHYSICAL_PATTERNS = ("TAPCELL*", "FILLER*", "DECAP*")
SLVT_SUFFIX = "_SL"
OUTPUT_PINS = ("Y", "GCLK")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------

def loads_by_net(module):
    loads = defaultdict(list)
    for instance in module.instances:
        for pin, value in instance.pins.items():
            for bit in ns.connection_bits(value):
                if bit is not None:
                    loads[bit].append((instance, pin))
    return loads


def gated_flops(modules, level, clocks, root_gates, spares=frozenset()):
    """Flops of one level by the gates on their clock path. A flop is
    gated when a clock gate that is not a root gate drives it, directly
    or through buffers and inverters. Unused spare flops are counted
    apart."""
    module = modules[level]
    loads = loads_by_net(module)
    flops = {instance.name for instance in module.instances
             if matches(instance.master, FLOP_PATTERNS) and instance.name not in spares}
    spare_flops = sum(matches(instance.master, FLOP_PATTERNS) for instance in module.instances
                      if instance.name in spares)
    gated = set()
    reached = set()
    for clock in clocks:
        if clock not in module.ports:
            raise FigureError(f"{level} has no clock port {clock}")
        pending = [(clock, False)]
        seen = set()
        while pending:
            net, behind_gate = pending.pop()
            if (net, behind_gate) in seen:
                continue
            seen.add((net, behind_gate))
            for instance, pin in loads.get(net, []):
                master = instance.master
                if matches(master, FLOP_PATTERNS):
                    if pin == "CLK":
                        reached.add(instance.name)
                        if behind_gate:
                            gated.add(instance.name)
                    continue
                if master in modules or pin in OUTPUT_PINS:
                    continue
                is_gate = matches(master, GATE_PATTERNS)
                if is_gate and pin != "CLK":
                    continue
                unit_gate = is_gate and not matches(instance.name, root_gates)
                for output in OUTPUT_PINS:
                    if output in instance.pins:
                        for bit in ns.connection_bits(instance.pins[output]):
                            if bit is not None:
                                pending.append((bit, behind_gate or unit_gate))
    ungated = sorted(flops - gated)
    return {"flops": len(flops), "gated": len(gated & flops), "unclocked": len(flops - reached), "ungated": ungated,
            "spare_flops": spare_flops}


# ------------------------------------------------------------
# Cells
# ------------------------------------------------------------

def cell_counts(modules, level, spares=frozenset()):
    cells = slvt = spare_count = 0
    for instance in modules[level].instances:
        master = instance.master
        if master in modules or matches(master, PHYSICAL_PATTERNS) or not instance.pins:
            continue
        if master.startswith("fakeram"):
            continue
        if instance.name in spares:
            spare_count += 1
            continue
        cells += 1
        slvt += master.endswith(SLVT_SUFFIX)
    return {"cells": cells, "slvt": slvt, "spare_cells": spare_count}


def band_streams(modules, level, partition, prefixes, held=None):
    """Pins of a level that carry the band streams from its input ports,
    as lines 'NAME PIN BAND'. Buffers, inverters and delay cells up to the
    partitions' pins count with every pin (PIN '*'), the first registers
    with their D pin. An AND gate that an input port drives is the band's
    hold. What lies ahead of a hold sees the samples as they arrive
    (BAND '-'), and its output and all behind it move only while band
    BAND is open. A level without holds, such as the partition, gives
    all its lines the BAND `held`."""
    module = modules[level]
    loads = loads_by_net(module)
    found = set()
    pending = []
    for port in module.ports.values():
        prefix = next((prefix for prefix in prefixes if port.name.startswith(prefix)), None)
        if port.direction != "input" or prefix is None:
            continue
        number = port.name[len(prefix):].split("_", 1)[0]
        pending += [(bit, number, held) for bit in port.bits()]
    if not pending:
        raise FigureError(f"{level} has no input with a prefix {', '.join(prefixes)}")
    seen = set()
    while pending:
        net, number, band = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        kind = band or "-"
        for instance, pin in loads.get(net, []):
            if instance.master == partition or pin in OUTPUT_PINS:
                continue
            if matches(instance.master, FLOP_PATTERNS) and pin == "D":
                found.add(f"{instance.name} D {kind}")
                continue
            if band is None and held is None and number.isdigit() and instance.master.startswith("AND"):
                found.add(f"{instance.name} {pin} -")
                found.add(f"{instance.name} Y {number}")
                pending += [(bit, number, number) for bit in ns.connection_bits(instance.pins.get("Y", ""))
                            if bit is not None]
                continue
            if not instance.master.startswith(("BUF", "INV", "HB")):
                continue
            found.add(f"{instance.name} * {kind}")
            pending += [(bit, number, band) for bit in ns.connection_bits(instance.pins.get("Y", ""))
                        if bit is not None]
    return sorted(found)


# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

def utilization(design, library):
    if not design.rows:
        raise FigureError("the partition DEF has no rows")
    area = 0.0
    for entry in design.components.values():
        if matches(entry["master"], ("FILLER*", "DECAP*")):
            continue
        if entry["master"] not in library.macros:
            raise FigureError(f"no LEF for {entry['master']}")
        width, height = library.macros[entry["master"]]["size"]
        area += width * height
    xs, ys, tops = [], [], []
    for words in design.rows:
        if words[1] not in library.sites:
            raise FigureError(f"no LEF for site {words[1]}")
        x, y = design.um(words[2]), design.um(words[3])
        count, step = int(words[6]), design.um(words[10])
        xs += [x, x + count * step]
        ys.append(y)
        tops.append(y + library.sites[words[1]][1])
    core = (max(xs) - min(xs)) * (max(tops) - min(ys))
    return {"cell_and_macro_um2": area, "core_um2": core, "utilization_pct": 100.0 * area / core}


def channels(design, library, partition):
    """Every gap beside a partition: to its neighbour in the row and to
    the die edge. The side facing the spine is the top's placement
    region and is left out."""
    names = [name for name, entry in design.components.items() if entry["master"] == partition and entry["at"]]
    if not names:
        raise FigureError(f"no placed instance of {partition}")
    boxes = {name: box(design, library, name) for name in names}
    middle = sum((b[1] + b[3]) / 2 for b in boxes.values()) / len(boxes)
    gaps = []
    for south in (True, False):
        row = sorted((b, name) for name, b in boxes.items() if ((b[1] + b[3]) / 2 < middle) == south)
        if not row:
            continue
        span = design.span_at((row[0][0][1] + row[0][0][3]) / 2)
        gaps.append((f"{'west edge'} to {row[0][1]}", row[0][0][0] - span[0]))
        for (a, first), (b, second) in zip(row, row[1:]):
            gaps.append((f"{first} to {second}", b[0] - a[2]))
        gaps.append((f"{row[-1][1]} to east edge", span[1] - row[-1][0][2]))
        for b, name in row:
            low, high = design.height_at((b[0] + b[2]) / 2)
            gaps.append((f"{name} to {'south' if south else 'north'} edge", b[1] - low if south else high - b[3]))
    return gaps


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Gated flops, SLVT cells, utilization and channels of the hierarchy.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--band-netlist", required=True)
    parser.add_argument("--top", default="smw_top")
    parser.add_argument("--partition", default="smw_band")
    parser.add_argument("--top-clock", action="append", default=[], help="clock port of the top")
    parser.add_argument("--band-clock", action="append", default=[], help="clock port of the partition")
    parser.add_argument("--root-gate", action="append", default=[], help="instance pattern of a root gate")
    parser.add_argument("--stream-prefix", action="append", default=[], help="top input prefix of a band stream")
    parser.add_argument("--band-stream-prefix", action="append", default=[],
                        help="partition input prefix of its band stream")
    parser.add_argument("--band-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gated-limit", type=float, default=92.0)
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--utilization-target", type=float, default=53.0)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.top_netlist, args.band_netlist, args.band_def, args.top_def] + args.lef:
            if not Path(path).is_file():
                raise FigureError(f"no file {path}")
        modules = ns.read_netlist([args.top_netlist])
        modules.update(ns.read_netlist([args.band_netlist]))
        for name in (args.top, args.partition):
            if name not in modules:
                raise FigureError(f"the netlists have no module {name}")
        copies = sum(instance.master == args.partition for instance in modules[args.top].instances)
        if copies == 0:
            raise FigureError(f"{args.top} has no instance of {args.partition}")

        pins_of = ns.cell_pins(modules)
        top_spares = ns.spare_states(modules, args.top, pins_of)
        band_spares = ns.spare_states(modules, args.partition, pins_of)
        top_unused = spare_cells.unused_names(top_spares)
        band_unused = spare_cells.unused_names(band_spares)
        top_flops = gated_flops(modules, args.top, args.top_clock, args.root_gate, top_unused)
        band_flops = gated_flops(modules, args.partition, args.band_clock, args.root_gate, band_unused)
        top_cells = cell_counts(modules, args.top, top_unused)
        band_cells = cell_counts(modules, args.partition, band_unused)
        spare_faults = [spare.fault for spare in top_spares + band_spares if spare.fault]
        streams = band_streams(modules, args.top, args.partition, args.stream_prefix) if args.stream_prefix else []
        holds = {line.split()[2] for line in streams if line.split()[1] == "Y" and line.split()[2] != "-"}
        band_inputs = (band_streams(modules, args.partition, None, args.band_stream_prefix,
                                    held="own" if holds else "-")
                       if args.band_stream_prefix else [])

        library = Library()
        for path in args.lef:
            library.read(path)
        band_use = utilization(Design(args.band_def), library)
        gaps = channels(Design(args.top_def), library, args.partition)
    except (FigureError, ns.NetlistError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"CELLS FAIL {error}")
        return 2

    flops = top_flops["flops"] + copies * band_flops["flops"]
    gated = top_flops["gated"] + copies * band_flops["gated"]
    cells = top_cells["cells"] + copies * band_cells["cells"]
    slvt = top_cells["slvt"] + copies * band_cells["slvt"]
    widest = max(gaps, key=lambda gap: gap[1])
    figures = {
        "gated_pct": 100.0 * gated / flops,
        "slvt_pct": 100.0 * slvt / cells,
        "utilization_pct": band_use["utilization_pct"],
        "widest_channel_um": widest[1],
    }
    verdicts = {
        "gated_pct": figures["gated_pct"] >= args.gated_limit,
        "slvt_pct": figures["slvt_pct"] <= args.slvt_limit,
        "widest_channel_um": widest[1] <= args.channel_limit + 1e-6,
    }

    lines = [f"{'level':10}{'flops':>10}{'gated':>10}{'share':>9}{'unclocked':>11}{'cells':>10}{'SLVT':>8}{'share':>9}"]
    for label, flop, cell, count in (("top", top_flops, top_cells, 1), (args.partition, band_flops, band_cells, 1),
                                     ("overall", {"flops": flops, "gated": gated, "unclocked": top_flops["unclocked"] +
                                                  copies * band_flops["unclocked"]},
                                      {"cells": cells, "slvt": slvt}, copies)):
        lines.append(f"{label:10}{flop['flops']:>10}{flop['gated']:>10}{100.0 * flop['gated'] / max(flop['flops'], 1):>8.1f}%"
                     f"{flop['unclocked']:>11}{cell['cells']:>10}{cell['slvt']:>8}"
                     f"{100.0 * cell['slvt'] / max(cell['cells'], 1):>8.1f}%")
    lines.append(f"overall counts the top and {copies} partition copies")
    spare_flops = top_flops["spare_flops"] + copies * band_flops["spare_flops"]
    spare_count = top_cells["spare_cells"] + copies * band_cells["spare_cells"]
    lines.append(f"unused spare cells, counted apart: {top_cells['spare_cells']} in the top, "
                 f"{band_cells['spare_cells']} in {args.partition}, {spare_count} overall, "
                 f"of which {spare_flops} flops")
    lines.append("  A spare cell (spare_cNNN_KIND) is unused while every input lies on a net that tie cells alone")
    lines.append("  drive and no output is connected. Its flops are left out of the flop, gated and unclocked")
    lines.append("  counts, and its cells out of the cell and SLVT counts. A spare that a change has wired")
    lines.append("  counts as an ordinary cell.")
    lines += [f"  counted as ordinary: {fault}" for fault in spare_faults]
    for label, flop in (("top", top_flops), (args.partition, band_flops)):
        if flop["ungated"]:
            lines.append(f"ungated in {label}: {', '.join(flop['ungated'][:6])}"
                         + (f" and {len(flop['ungated']) - 6} more" if len(flop["ungated"]) > 6 else ""))
    lines.append("")
    lines.append(f"gated flops   {figures['gated_pct']:6.1f}%   at least {args.gated_limit:g}%   "
                 f"{'met' if verdicts['gated_pct'] else 'MISSED'}")
    lines.append(f"SLVT cells    {figures['slvt_pct']:6.1f}%   at most {args.slvt_limit:g}%    "
                 f"{'met' if verdicts['slvt_pct'] else 'MISSED'}")
    lines.append(f"partition utilization {band_use['utilization_pct']:.1f}% "
                 f"({band_use['cell_and_macro_um2']:.0f} of {band_use['core_um2']:.0f} um2), "
                 f"target {args.utilization_target:g}%")
    lines.append("")
    lines.append("top channels, um")
    for name, width in gaps:
        lines.append(f"  {name:28}{width:8.2f}")
    lines.append(f"widest channel {widest[1]:.2f} um ({widest[0]}), at most {args.channel_limit:g} um   "
                 f"{'met' if verdicts['widest_channel_um'] else 'MISSED'}")
    for label, cells in (("the top", streams), (args.partition, band_inputs)):
        if cells:
            pins = [line.split() for line in cells]
            registers = sum(pin == "D" for _, pin, _ in pins)
            gates = sum(pin == "Y" for _, pin, _ in pins)
            buffers = sum(pin == "*" for _, pin, _ in pins)
            lines.append(f"band-stream cells in {label}: {buffers} buffers and inverters, {gates} hold gates, "
                         f"{registers} registers")
    if streams:
        lines.append(f"bands held at the top's pins: {', '.join(sorted(holds)) or 'none'}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.rpt").write_text("\n".join(lines) + "\n")
    (out / "cells.json").write_text(json.dumps({"figures": figures, "top": top_flops | top_cells,
                                                "partition": band_flops | band_cells, "copies": copies,
                                                "utilization": band_use, "channels": gaps}, indent=1) + "\n")
    (out / "stream_cells.txt").write_text("".join(f"{name}\n" for name in streams))
    (out / "partition_stream_cells.txt").write_text("".join(f"{name}\n" for name in band_inputs))
    print("\n".join(lines))
    met = all(verdicts.values())
    print("CELLS PASS" if met else "CELLS FAIL targets missed")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
