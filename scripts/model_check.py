#!/usr/bin/env python3
# ============================================================
# model_check.py : timing models against flat timing
# ============================================================

import argparse
import csv
import re
import sys
from pathlib import Path

from model_arcs import KINDS, ModelError, read_arcs

ARCS = ["setup", "hold", "output_max", "output_min"]
PORTS = ["all", "functional"]


def model_figures(arcs, skip=None):
    """Worst of each arc by clock, as model_arcs.py picks them over
    all clocks, leaving out the pins that skip matches."""
    found = {}
    for arc in arcs:
        kind = KINDS.get(arc["type"])
        if kind is None or kind.startswith("insertion") or not arc["values"]:
            continue
        if skip and re.match(skip, arc["pin"]):
            continue
        if kind == "clock_to_output":
            kind = "output_min" if arc["early"] else "output_max"
        value = min(arc["values"]) if kind == "output_min" else max(arc["values"])
        key = (kind, arc["clock"])
        if key not in found or (value < found[key][0] if kind == "output_min" else value > found[key][0]):
            found[key] = (value, arc["pin"])
    if not found:
        raise ModelError("no setup, hold or clock-to-output arcs")
    return found


def flat_figures(path, corner):
    """Figures by port set, arc and clock."""
    found = {}
    with open(path, newline="") as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    if not rows:
        raise ModelError(f"{path}: no figures")
    for row in rows:
        if row["corner"] != corner or row["ports"] not in PORTS or row["arc"] not in ARCS:
            raise ModelError(f"{path}: unexpected line {row}")
        found.setdefault(row["ports"], {})[(row["arc"], row["clock"])] = (float(row["ps"]), row["pin"])
    return found


def compare(model, flat, tolerance):
    """Rows of (arc, clock, model, flat, difference, pins, fault) in the
    order of ARCS; an arc on one side only is a fault."""
    rows = []
    for key in sorted(set(model) | set(flat), key=lambda key: (ARCS.index(key[0]), key[1])):
        arc, clock = key
        if key not in model or key not in flat:
            side = "model" if key not in model else "flat timing"
            rows.append((arc, clock, model.get(key, (None,))[0], flat.get(key, (None,))[0], None, "-",
                         f"{arc} on {clock} missing from the {side}"))
            continue
        difference = flat[key][0] - model[key][0]
        pins = model[key][1] if model[key][1] == flat[key][1] else f"{model[key][1]} / {flat[key][1]}"
        fault = None
        if abs(difference) > tolerance + 1e-9:
            fault = f"{arc} on {clock} differs by {difference:+.1f} ps"
        rows.append((arc, clock, model[key][0], flat[key][0], difference, pins, fault))
    return rows


def number(value, sign=""):
    return "-" if value is None else f"{value:{sign}.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare a level's timing models with flat timing of its layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--flat", action="append", required=True, metavar="CORNER=TSV")
    parser.add_argument("--skip", required=True, help="pins that the flat session left out of its functional figures")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = []
    faults = []
    flats = dict(item.split("=", 1) for item in args.flat)
    models = dict(item.split("=", 1) for item in args.model)
    for corner in set(flats) ^ set(models):
        faults.append(f"{corner}: {'no model' if corner in flats else 'no flat figures'}")
    for corner, path in models.items():
        if corner not in flats:
            continue
        try:
            arcs = read_arcs(path)
            flat = flat_figures(flats[corner], corner)
            for ports, skip in zip(PORTS, [None, args.skip]):
                if ports not in flat:
                    raise ModelError(f"{flats[corner]}: no figures for {ports} ports")
                for arc, clock, model, figure, difference, pins, fault in compare(
                        model_figures(arcs, skip), flat[ports], args.tolerance):
                    table.append((args.level, corner, ports, arc, clock, number(model), number(figure),
                                  number(difference, "+"), pins))
                    if fault:
                        faults.append(f"{corner} {ports}: {fault}")
        except (ModelError, OSError, KeyError, ValueError) as error:
            faults.append(f"{corner}: {error}")

    header = ("level", "corner", "ports", "arc", "clock", "model_ps", "flat_ps", "diff_ps", "pin")
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + table]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"{args.level} MODELS MATCH within {args.tolerance:g} ps" if not faults else f"{args.level} MODELS FAIL")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
