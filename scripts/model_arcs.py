#!/usr/bin/env python3
# ============================================================
# model_arcs.py : worst arcs of a block's timing models
# ============================================================

import argparse
import re
import sys
from pathlib import Path

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output",
         "max_clock_tree_path": "insertion_max", "min_clock_tree_path": "insertion_min"}


class ModelError(Exception):
    pass


def read_arcs(path):
    """First entry of each arc's tables, at the smallest slews and
    load, by pin and clock. Early clock-to-output groups carry an
    sdf_cond in these models and are kept apart from the late ones."""
    arcs = []
    pin = None
    timing = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin = match.group(1)
            continue
        if text.startswith("timing()"):
            timing = {"pin": pin, "clock": None, "type": None, "early": False, "values": []}
            arcs.append(timing)
            continue
        if timing is None:
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
        if match:
            timing["clock"] = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match:
            timing["type"] = match.group(1)
        if text.startswith("sdf_cond"):
            timing["early"] = True
        match = re.match(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\(', text)
        if match:
            timing["table"] = True
        match = re.match(r'values\("\s*([-0-9.eE+]+)', text)
        if match and timing.get("table"):
            timing["values"].append(float(match.group(1)))
            timing["table"] = False
    if not arcs:
        raise ModelError(f"{path}: no timing groups")
    return arcs


def worst(arcs, skip=None):
    """Worst setup and hold requirement, and the latest and earliest
    clock-to-output, each with its pin."""
    found = {}
    for arc in arcs:
        kind = KINDS.get(arc["type"])
        if kind is None or not arc["values"] or (skip and re.match(skip, arc["pin"])):
            continue
        if kind.startswith("insertion"):
            key, value, better = f"{kind} {arc['pin']}", max(arc["values"]), lambda new, old: new > old
        elif kind == "clock_to_output":
            if arc["early"]:
                key, value, better = "output_min", min(arc["values"]), lambda new, old: new < old
            else:
                key, value, better = "output_max", max(arc["values"]), lambda new, old: new > old
        else:
            key, value, better = kind, max(arc["values"]), lambda new, old: new > old
        if key not in found or better(value, found[key][0]):
            found[key] = (value, arc["pin"], arc["clock"])
    missing = {"setup", "hold", "output_max", "output_min"} - set(found)
    if missing:
        raise ModelError(f"no {', '.join(sorted(missing))} arcs")
    return found


def main():
    parser = argparse.ArgumentParser(description="Worst arcs of a block's timing models, slowest corner first.")
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", help="pins left out, such as the scan controls")
    parser.add_argument("--fast-ratio", type=float, default=0.8,
                        help="the last corner's latest clock-to-output must stay below this share of the first's")
    args = parser.parse_args()

    rows = []
    faults = []
    previous = None
    slowest = None
    try:
        for item in args.model:
            corner, path = item.split("=", 1)
            found = worst(read_arcs(path), args.skip)
            for key in ["setup", "hold", "output_max", "output_min"] + sorted(k for k in found if " " in k):
                value, pin, clock = found[key]
                key = key.split()[0]
                rows.append((corner, key, f"{value:.1f}", pin, clock or "-"))
            latest = found["output_max"][0]
            if previous is not None and latest >= previous[1]:
                faults.append(f"{corner} clock-to-output {latest:.1f} ps is not below {previous[0]}'s "
                              f"{previous[1]:.1f} ps")
            previous = (corner, latest)
            slowest = slowest or previous
        if previous is not None and previous != slowest and previous[1] >= args.fast_ratio * slowest[1]:
            faults.append(f"{previous[0]} clock-to-output {previous[1]:.1f} ps is not below {args.fast_ratio} of "
                          f"{slowest[0]}'s {slowest[1]:.1f} ps")
    except (ModelError, OSError, ValueError) as error:
        faults.append(str(error))

    header = ("corner", "arc", "ps", "pin", "clock")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("MODELS PASS" if not faults else "MODELS FAIL")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
