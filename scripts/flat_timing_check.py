#!/usr/bin/env python3
# ============================================================
# flat_timing_check.py : judges the flat timing tables
# ============================================================

import argparse
import sys
from pathlib import Path

SUMMARY_HEADER = ["mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
                  "unannotated", "partial", "unloaded", "seconds"]
PATHS_HEADER = ["path", "setup_ps", "setup_endpoint", "hold_ps", "hold_endpoint"]


def number(text, where, faults):
    try:
        return float(text)
    except ValueError:
        faults.append(f"{where}: '{text}' is not a number")
        return None


def read_table(path, header, faults):
    if not path.is_file():
        faults.append(f"{path}: missing")
        return []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        faults.append(f"{path}: header is not {' '.join(header)}")
        return []
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            faults.append(f"{path}:{index}: {len(fields)} fields, expected {len(header)}: {line}")
            continue
        rows.append((f"{path.name}:{index}", dict(zip(header, fields))))
    return rows


def check_summary(summary, modes, corners, faults):
    seen = set()
    for where, row in read_table(summary, SUMMARY_HEADER, faults):
        session = (row["mode"], row["corner"])
        if session in seen:
            faults.append(f"{where}: {row['mode']} {row['corner']} listed twice")
        seen.add(session)
        for field in ("setup_wns", "hold_wns"):
            value = number(row[field], f"{where} {field}", faults)
            if value is not None and value < 0:
                faults.append(f"{where}: {row['mode']} {row['corner']} {field} {value:+.1f} ps")
        for field in ("unannotated", "partial"):
            value = number(row[field], f"{where} {field}", faults)
            if value is not None and value > 0:
                faults.append(f"{where}: {row['mode']} {row['corner']} {value:.0f} {field} drivers")
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in seen:
                faults.append(f"{summary}: no line for {mode} {corner}")


def check_paths(folder, modes, corners, required, faults):
    for mode in modes:
        for corner in corners:
            table = folder / f"{mode}_{corner}_paths.tsv"
            found = set()
            for where, row in read_table(table, PATHS_HEADER, faults):
                name = row["path"]
                found.add(name)
                for field in ("setup_ps", "hold_ps"):
                    if row[field] == "none":
                        if (mode, name) in required:
                            faults.append(f"{where}: {name} has no {field[:-3]} path")
                        continue
                    value = number(row[field], f"{where} {name} {field}", faults)
                    if value is not None and value < 0:
                        faults.append(f"{where}: {name} {field[:-3]} slack {value:+.1f} ps")
            for wanted_mode, name in required:
                if wanted_mode == mode and name not in found and table.is_file():
                    faults.append(f"{table}: no row for {name}")


def main():
    parser = argparse.ArgumentParser(description="Fail flat timing on negative slack, a missing session or path, "
                                                 "or drivers without parasitics.")
    parser.add_argument("--folder", required=True, help="folder with summary.tsv and MODE_CORNER_paths.tsv")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--require", action="append", default=[], metavar="MODE:PATH",
                        help="a named path that must be timed, with both slacks, at every corner of MODE")
    args = parser.parse_args()

    required = set()
    for item in args.require:
        mode, _, name = item.partition(":")
        if not name:
            parser.error(f"--require {item}: expected MODE:PATH")
        required.add((mode, name))

    folder = Path(args.folder)
    faults = []
    check_summary(folder / "summary.tsv", args.modes, args.corners, faults)
    check_paths(folder, args.modes, args.corners, required, faults)
    for fault in faults:
        print(f"flat timing: {fault}")
    print("FLAT TIMING FAIL" if faults else "FLAT TIMING PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
