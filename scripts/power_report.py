#!/usr/bin/env python3
# ============================================================
# power_report.py : hierarchy power by run, level and SRAM
# ============================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_sim as ns  # noqa: E402
from power_activity import escape, unescape  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class ReportError(Exception):
    pass


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------

def read_power(path):
    """Standard-cell power in watts of one report, macros left out."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no power report {path}")
    try:
        groups = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")
    for name in GROUPS:
        entry = groups.get(name)
        if not isinstance(entry, dict) or not all(isinstance(entry.get(key), (int, float))
                                                  for key in ("internal", "switching", "leakage", "total")):
            raise ReportError(f"{path}: group {name} has no internal, switching, leakage and total")
    cells = {key: groups["Total"][key] - groups["Macro"][key] for key in ("internal", "switching", "leakage", "total")}
    return cells


def read_instances(path):
    """Summed total power of a report by instance."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no power report {path}")
    try:
        rows = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")
    if not isinstance(rows, list):
        raise ReportError(f"{path}: not a list of instances")
    total = 0.0
    for row in rows:
        if not isinstance(row, dict) or not isinstance(row.get("total"), (int, float)):
            raise ReportError(f"{path}: an instance has no total")
        total += row["total"]
    return total, len(rows)


def check_annotation(path, tolerance):
    """Share of pins that the activity file left without activity."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no annotation report {path}")
    counts = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit():
            raise ReportError(f"{path}: cannot read line '{line}'")
        counts[words[0]] = int(words[1])
    if "unannotated" not in counts or len(counts) < 2:
        raise ReportError(f"{path}: no annotated and unannotated counts")
    total = sum(counts.values())
    share = counts["unannotated"] / total
    if share > tolerance:
        raise ReportError(f"{path}: {counts['unannotated']} of {total} pins have no activity")
    return counts["unannotated"], total


def sram_rates(saif, scopes, srams, pin):
    """Share of the window in which each SRAM's enable pin is high."""
    wanted = {f"{scope}/{sram}": (scope, sram) for scope in scopes for sram in srams}
    found = {}
    stack = []
    in_net = False
    duration = None
    with open(saif) as lines:
        for line in lines:
            text = line.strip()
            if in_net:
                if text == ")":
                    in_net = False
                    continue
                path = "/".join(stack)
                if path in wanted and text.startswith(f"({escape(pin)} "):
                    counts = dict((key, int(value)) for key, value in re.findall(r"\((T0|T1|TX)\s+(\d+)\)", text))
                    if set(counts) != {"T0", "T1", "TX"}:
                        raise ReportError(f"{saif}: cannot read '{text}'")
                    if counts["TX"] > 0:
                        raise ReportError(f"{saif}: {path}/{pin} is unknown for part of the window")
                    found[wanted[path]] = counts["T1"] / (counts["T0"] + counts["T1"])
            elif text.startswith("(DURATION"):
                duration = text
            elif text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
            elif text == "(NET":
                in_net = True
            elif text == ")" and stack:
                stack.pop()
    if duration is None:
        raise ReportError(f"{saif}: no DURATION")
    missing = [f"{scope}/{sram}" for scope in scopes for sram in srams if (scope, sram) not in found]
    if missing:
        raise ReportError(f"{saif}: no {pin} activity for {len(missing)} SRAMs, such as {missing[0]}")
    return found


def port_rate(saif, scope, prefix, period_ns):
    """Mean toggles per bit and core cycle of the scope's inputs whose
    names begin with `prefix`."""
    rates = []
    stack = []
    in_net = False
    ticks = duration = None
    with open(saif) as lines:
        for line in lines:
            text = line.strip()
            if in_net:
                if text == ")":
                    in_net = False
                elif "/".join(stack) == scope and unescape(text[1:].split(None, 1)[0]).startswith(prefix):
                    toggles = re.search(r"\(TC\s+(\d+)\)", text)
                    if not toggles:
                        raise ReportError(f"{saif}: cannot read '{text}'")
                    rates.append(int(toggles[1]))
            elif text.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(ns|ps|fs)\)", text)
                if not match:
                    raise ReportError(f"{saif}: cannot read '{text}'")
                ticks = int(match[1]) * {"ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match[2]]
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
            elif text == "(NET":
                in_net = True
            elif text == ")" and stack:
                stack.pop()
    if not rates or ticks is None or not duration:
        raise ReportError(f"{saif}: no {prefix} inputs in {scope}")
    cycles = duration * ticks / period_ns
    return sum(rates) / len(rates) / cycles


# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

def run_figures(folder, test, scopes, srams, model, tolerance, stream):
    run = Path(folder) / test
    activity = Path(folder) / "activity" / test
    window_file = activity / f"{test}.json"
    if not window_file.is_file():
        raise ReportError(f"no activity window {window_file}")
    window = json.loads(window_file.read_text())

    check_annotation(run / "top" / "dut.annotation", tolerance)
    top = read_power(run / "top" / "dut.json")
    bands = {}
    for scope in scopes:
        name = scope.rsplit("/", 1)[-1]
        check_annotation(run / "band" / f"{name}.annotation", tolerance)
        bands[name] = read_power(run / "band" / f"{name}.json")

    rates = sram_rates(activity / f"{test}.saif", scopes, srams, model["pin"])
    sram_power = {}
    for (scope, sram), rate in rates.items():
        name = scope.rsplit("/", 1)[-1]
        watts = 1e-3 * (model["access_mw"] * rate + model["idle_mw"] * (1.0 - rate))
        sram_power.setdefault(name, {})[sram] = {"rate": rate, "watts": watts}

    streams = {}
    for level, names in (("top", ["dut"]), ("band", list(bands))):
        files = [run / level / f"{name}_streams{kind}.json" for name in names for kind in ("", "_random")]
        if all(path.is_file() for path in files):
            streams[level] = {"watts": sum(read_instances(path)[0] for path in files[0::2]),
                              "random_watts": sum(read_instances(path)[0] for path in files[1::2]),
                              "cells": read_instances(files[0])[1]}

    band_cells = sum(entry["total"] for entry in bands.values())
    stream_rate = port_rate(activity / f"{test}.saif", stream["scope"], stream["prefix"], stream["period"])
    sram_total = sum(entry["watts"] for band in sram_power.values() for entry in band.values())
    return {
        "test": test,
        "window_ns": [window["from_ns"], window["to_ns"]],
        "window_kind": window["kind"],
        "parasitics": {level: (run / level / "parasitics.txt").read_text().strip() for level in ("top", "band")},
        "top_cells": top,
        "band_cells": bands,
        "srams": sram_power,
        "stream_cells": streams,
        "stream_rate": stream_rate,
        "cells_total": top["total"] + band_cells,
        "band_cells_total": band_cells,
        "sram_total": sram_total,
        "total": top["total"] + band_cells + sram_total,
    }


def milliwatts(value):
    return f"{1e3 * value:8.2f}"


def write_report(figures, limits, out):
    lines = ["Power at the typical corner, in mW", ""]
    tests = list(figures)
    lines.append(f"{'':34}" + "".join(f"{test:>12}" for test in tests))
    rows = [
        ("top standard cells", lambda f: f["top_cells"]["total"]),
        ("partition standard cells, 8", lambda f: f["band_cells_total"]),
        ("standard cells", lambda f: f["cells_total"]),
        ("SRAMs by the model, 64", lambda f: f["sram_total"]),
        ("total", lambda f: f["total"]),
    ]
    for label, value in rows:
        lines.append(f"{label:34}" + "".join(f"{milliwatts(value(figures[test])):>12}" for test in tests))
    for level, label in (("top", "top band-stream cells"), ("band", "partition band-stream cells, 8")):
        if all(level in figures[test]["stream_cells"] for test in tests):
            lines.append(f"{label:34}" +
                         "".join(f"{milliwatts(figures[test]['stream_cells'][level]['watts']):>12}" for test in tests))
    lines.append(f"{'band-stream toggles per bit, cycle':34}" +
                 "".join(f"{figures[test]['stream_rate']:>12.3f}" for test in tests))
    lines.append("")
    lines.append(f"{'partition':12}" + "".join(f"{test + ' cells':>16}{test + ' SRAMs':>16}" for test in tests))
    for name in figures[tests[0]]["band_cells"]:
        row = f"{name:12}"
        for test in tests:
            figure = figures[test]
            row += f"{milliwatts(figure['band_cells'][name]['total']):>16}"
            row += f"{milliwatts(sum(entry['watts'] for entry in figure['srams'][name].values())):>16}"
        lines.append(row)
    lines.append("")
    lines.append("SRAM enable rate (share of cycles selected)")
    for test in tests:
        rates = [entry["rate"] for band in figures[test]["srams"].values() for entry in band.values()]
        lines.append(f"  {test:10} mean {sum(rates) / len(rates):.3f}, lowest {min(rates):.3f}, highest {max(rates):.3f}")
    lines.append("")

    verdicts = []
    full = figures.get("workload")
    if full:
        for test, limit in (("idle", limits["idle"]), ("partial", limits["partial"])):
            if test in figures:
                ratio = 100.0 * figures[test]["cells_total"] / full["cells_total"]
                met = ratio <= limit
                verdicts.append(met)
                lines.append(f"{test + '/full standard-cell power':34}{ratio:6.2f}%   limit {limit:g}%   "
                             f"{'met' if met else 'MISSED'}")
    idle = figures.get("idle")
    if full and idle and len(idle["stream_cells"]) == 2:
        # The full load keeps the bench's samples, which understates it.
        added = sum(entry["random_watts"] - entry["watts"] for entry in idle["stream_cells"].values())
        ratio = 100.0 * (idle["cells_total"] + added) / full["cells_total"]
        lines.append(f"{'idle/full, random band streams':34}{ratio:6.2f}%   (stream cells "
                     f"{1e3 * added:+.2f} mW against the bench's samples)")
    lines.append("")
    for test in tests:
        figure = figures[test]
        lines.append(f"{test}: window {figure['window_ns'][0]:.1f} to {figure['window_ns'][1]:.1f} ns "
                     f"({figure['window_kind']}); top {figure['parasitics']['top']}, "
                     f"partition {figure['parasitics']['band']}")
    Path(out).write_text("\n".join(lines) + "\n")
    return all(verdicts) and len(verdicts) == 2


def write_ir_powers(figure, folder):
    """Instance powers for the grid analysis: each partition instance at
    the top, and the SRAMs of the partition copy that draws most."""
    folder = Path(folder)
    with open(folder / "top_instances.txt", "w") as out:
        for name, cells in figure["band_cells"].items():
            srams = sum(entry["watts"] for entry in figure["srams"][name].values())
            out.write(f"{name} {cells['total'] + srams:.6e}\n")
    heaviest = max(figure["band_cells"], key=lambda name: figure["band_cells"][name]["total"] +
                   sum(entry["watts"] for entry in figure["srams"][name].values()))
    with open(folder / "band_instances.txt", "w") as out:
        for sram, entry in figure["srams"][heaviest].items():
            out.write(f"{sram} {entry['watts']:.6e}\n")
    (folder / "band_scope.txt").write_text(heaviest + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of the hierarchy for each activity run.")
    parser.add_argument("--runs", required=True, help="folder with a subfolder of each run and activity/")
    parser.add_argument("--test", action="append", required=True, help="run name; the first is full load")
    parser.add_argument("--band-netlist", required=True, help="partition netlist, for its SRAM instances")
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--sram-enable", default="ce_in")
    parser.add_argument("--sram-access-mw", type=float, default=5.0, help="SRAM power at one access per cycle")
    parser.add_argument("--sram-idle-mw", type=float, default=0.1, help="SRAM power while deselected")
    parser.add_argument("--scope", action="append", required=True, help="bench scope of each partition copy")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle/full standard-cell power, percent")
    parser.add_argument("--partial-limit", type=float, default=58.0)
    parser.add_argument("--unannotated", type=float, default=0.001, help="largest share of pins without activity")
    parser.add_argument("--stream-prefix", default="band", help="top input prefix of the band streams")
    parser.add_argument("--period", type=float, default=1.0, help="core clock period in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = ns.read_netlist([args.band_netlist])
        srams = sorted(instance.name for module in modules.values() for instance in module.instances
                       if instance.master == args.sram)
        if not srams:
            raise ReportError(f"{args.band_netlist} has no {args.sram}")
        model = {"pin": args.sram_enable, "access_mw": args.sram_access_mw, "idle_mw": args.sram_idle_mw}
        stream = {"scope": args.scope[0].rsplit("/", 1)[0], "prefix": args.stream_prefix, "period": args.period}
        figures = {test: run_figures(args.runs, test, args.scope, srams, model, args.unannotated, stream)
                   for test in args.test}
    except (ReportError, ns.NetlistError, json.JSONDecodeError, KeyError, OSError) as error:
        print(f"POWER FAIL {error}")
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    limits = {"idle": args.idle_limit, "partial": args.partial_limit}
    met = write_report(figures, limits, out / "power.rpt")
    (out / "power.json").write_text(json.dumps(figures, indent=1) + "\n")
    write_ir_powers(figures[args.test[0]], out)
    print((out / "power.rpt").read_text(), end="")
    print("POWER PASS" if met else "POWER FAIL targets missed")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
