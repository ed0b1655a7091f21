#!/usr/bin/env python3
# ============================================================
# shift_power.py : scan shift power and band toggles by run
# ============================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_activity import ticks_per_ns  # noqa: E402
from power_report import ReportError, check_annotation, read_power  # noqa: E402

LEVELS = (("top", "dut", "top cells"), ("band", "u_band0", "u_band0 cells"))


def window(saif):
    """Length of the activity window in ns."""
    with open(saif) as text:
        for line in text:
            match = re.match(r"\(DURATION\s+(\d+)\)", line.strip())
            if match:
                return int(match.group(1)) / ticks_per_ns(saif)
            if line.startswith("(INSTANCE"):
                break
    raise ReportError(f"{saif}: no DURATION")


def run_figures(folder):
    summary = (folder / "summary.txt").read_text()
    toggles = re.search(r"^toggles on watched pins from cycle (\d+) to the end: (\d+), (\d+) by the activity file",
                        summary, re.M)
    watched = re.search(r"^watched (\d+) pins in (\d+) shift cycles", summary, re.M)
    if not toggles or not watched:
        raise ReportError(f"{folder}/summary.txt: no watched pins and toggles")
    if toggles.group(2) != toggles.group(3):
        raise ReportError(f"{folder}: the bench counts {toggles.group(2)} toggles, the activity file "
                          f"{toggles.group(3)}")
    figures = {"verdict": "pass" if "SCAN SHIFT PASS" in summary else "fail", "pins": int(watched.group(1)),
               "cycles": int(watched.group(2)), "from": int(toggles.group(1)), "toggles": int(toggles.group(2)),
               "window_ns": window(folder / "shift.saif")}
    for level, scope, _ in LEVELS:
        report = folder / "power" / level
        check_annotation(report / f"{scope}.annotation", 0.0)
        figures[level] = read_power(report / f"{scope}.json")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Band-pin toggles and typical power of scan shift runs.")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        runs = {}
        for item in args.run:
            name, _, folder = item.partition("=")
            runs[name] = run_figures(Path(folder))
    except (ReportError, OSError) as error:
        print(f"SHIFT POWER FAIL {error}")
        return 1

    names = list(runs)
    rows = [("", *names)]
    rows.append(("watch result", *(runs[name]["verdict"] for name in names)))
    rows.append(("watched pins", *(str(runs[name]["pins"]) for name in names)))
    rows.append(("shift cycles", *(str(runs[name]["cycles"]) for name in names)))
    rows.append(("window from cycle", *(str(runs[name]["from"]) for name in names)))
    rows.append(("window, ns", *(f"{runs[name]['window_ns']:.0f}" for name in names)))
    rows.append(("band pin toggles", *(str(runs[name]["toggles"]) for name in names)))
    for level, _, label in LEVELS:
        for part in ("internal", "switching", "leakage", "total"):
            rows.append((f"{label}, {part} mW", *(f"{runs[name][level][part] * 1e3:.3f}" for name in names)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    lines.append("Standard cells at the typical corner, macros and partitions left out, from each run's shift")
    lines.append("activity with the extracted parasitics of its layout.")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
