#!/usr/bin/env python3
# ============================================================
# power_report.py : hierarchy power by run, level and SRAM
# ============================================================

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_sim as ns  # noqa: E402
import spare_cells  # noqa: E402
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


def read_spares(path, states):
    """Leakage in watts of one scope's spare cells, whose states by name
    come from the netlist. The report must list exactly those cells."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no spare cell report {path}")
    try:
        rows = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")
    if not isinstance(rows, list) or not all(isinstance(row, dict) and isinstance(row.get("name"), str)
                                             and isinstance(row.get("leakage"), (int, float)) for row in rows):
        raise ReportError(f"{path}: not a list of instances with a name and leakage")
    found = {row["name"].replace("\\", ""): row["leakage"] for row in rows}
    if set(found) != set(states):
        extra = sorted(set(found) - set(states))
        missing = sorted(set(states) - set(found))
        raise ReportError(f"{path}: {len(found)} spare cells reported, {len(states)} in the netlist"
                          + (f"; not in the netlist: {', '.join(extra[:3])}" if extra else "")
                          + (f"; not reported: {', '.join(missing[:3])}" if missing else ""))
    unused = [name for name, state in states.items() if state == spare_cells.UNUSED]
    return {"cells": len(states), "unused_cells": len(unused),
            "unused_leakage": sum(found[name] for name in unused),
            "other_leakage": sum(value for name, value in found.items() if name not in unused)}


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
    wanted = {"/".join(filter(None, (scope, sram))): (scope, sram) for scope in scopes for sram in srams}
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
    missing = ["/".join(filter(None, (scope, sram))) for scope in scopes for sram in srams if (scope, sram) not in found]
    if missing:
        raise ReportError(f"{saif}: no {pin} activity for {len(missing)} SRAMs, such as {missing[0]}")
    return found


def open_fractions(saif, scopes, pin):
    """Share of the window in which `pin` of each scope is high, which
    for a partition's acq_write is the share in which its band's hold is
    open."""
    return {scope: rate for (scope, _), rate in sram_rates(saif, scopes, [""], pin).items()}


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

def run_figures(folder, test, scopes, srams, model, tolerance, stream, spares):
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

    spare_leakage = {"top": read_spares(run / "top" / "dut_spares.json", spares["top"]),
                     "band": {name: read_spares(run / "band" / f"{name}_spares.json", spares["band"])
                              for name in bands}}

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
        "spares": spare_leakage,
        "cells_total": top["total"] + band_cells,
        "band_cells_total": band_cells,
        "sram_total": sram_total,
        "total": top["total"] + band_cells + sram_total,
    }


def milliwatts(value):
    return f"{1e3 * value:8.2f}"


def spare_rows(figure, partition, top):
    """Leakage of the unused spare cells by level, as (label, cells,
    watts, cell leakage of the same cells' level)."""
    spares = figure["spares"]
    copies = len(spares["band"])
    band_watts = sum(entry["unused_leakage"] for entry in spares["band"].values())
    band_cells = sum(entry["unused_cells"] for entry in spares["band"].values())
    band_leakage = sum(entry["leakage"] for entry in figure["band_cells"].values())
    top_entry = spares["top"]
    return [
        (f"{partition}, one copy (mean)", band_cells / copies, band_watts / copies, band_leakage / copies),
        (f"{partition}, {copies} copies", band_cells, band_watts, band_leakage),
        (top, top_entry["unused_cells"], top_entry["unused_leakage"], figure["top_cells"]["leakage"]),
        ("total", band_cells + top_entry["unused_cells"], band_watts + top_entry["unused_leakage"],
         band_leakage + figure["top_cells"]["leakage"]),
    ]


SPARE_BASIS = ("  report_power -instances on every cell named spare_c* in each scope's TT session, with the\n"
               "  run's activity; the leakage column summed over the unused ones, and the partition's over its\n"
               "  copies. The share is of the standard-cell leakage of the same level, macros left out.")


def spare_lines(figure, test, partition, top):
    lines = [f"Leakage of the unused spare cells at TT, {test} run", "",
             f"{'level':28}{'cells':>8}{'leakage nW':>12}{'share of cell leakage':>24}"]
    for label, count, watts, level in spare_rows(figure, partition, top):
        lines.append(f"{label:28}{count:>8g}{1e9 * watts:>12.2f}{100.0 * watts / level if level else 0.0:>23.3f}%")
    used = sum(entry["cells"] - entry["unused_cells"] for entry in [figure["spares"]["top"]] +
               list(figure["spares"]["band"].values()))
    if used:
        lines.append(f"{used} spare cells wired by a change count as ordinary cells and are not in this table")
    return lines + SPARE_BASIS.splitlines()


def ratios(figures, limits):
    """Standard-cell power of the idle and partial runs against full
    load, as (label, percent, limit, added watts)."""
    found = []
    full = figures.get("workload")
    if full:
        for test in ("idle", "partial"):
            if test in figures:
                found.append((f"{test}/full standard-cell power",
                              100.0 * figures[test]["cells_total"] / full["cells_total"], limits[test], None))
    idle = figures.get("idle")
    if full and idle and len(idle["stream_cells"]) == 2 and len(full["stream_cells"]) == 2:
        # Random samples in both runs, the target's own statistics, and
        # in the idle run alone against the bench's full load
        added = sum(entry["random_watts"] - entry["watts"] for entry in idle["stream_cells"].values())
        full_added = sum(entry["random_watts"] - entry["watts"] for entry in full["stream_cells"].values())
        found.append(("idle/full, streams at 0.5 in both",
                      100.0 * (idle["cells_total"] + added) / (full["cells_total"] + full_added), limits["idle"],
                      (added, full_added)))
        found.append(("idle/full, streams at 0.5 in idle",
                      100.0 * (idle["cells_total"] + added) / full["cells_total"], None, (added, 0.0)))
    return found


def write_report(figures, limits, out, partition, top):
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
    for label, ratio, limit, added in ratios(figures, limits):
        line = f"{label:34}{ratio:6.2f}%   "
        if limit is not None:
            verdicts.append(ratio <= limit)
            line += f"limit {limit:g}%   {'met' if ratio <= limit else 'MISSED'}"
        else:
            line += "not judged"
        if added is not None:
            line += f"   (stream cells {1e3 * added[0]:+.2f} mW idle, {1e3 * added[1]:+.2f} mW full load)"
        lines.append(line)
    lines.append("")
    lines += spare_lines(figures[tests[0]], tests[0], partition, top)
    lines.append("")
    for test in tests:
        figure = figures[test]
        lines.append(f"{test}: window {figure['window_ns'][0]:.1f} to {figure['window_ns'][1]:.1f} ns "
                     f"({figure['window_kind']}); top {figure['parasitics']['top']}, "
                     f"partition {figure['parasitics']['band']}")
    Path(out).write_text("\n".join(lines) + "\n")
    return all(verdicts) and len(verdicts) >= 2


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


# ------------------------------------------------------------
# Summary for the hand-off
# ------------------------------------------------------------

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_json(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")


def write_summary(folder, limits, model, out):
    """One text table and one CSV of the power, cell and IR figures of
    a run folder, with the activity runs behind them."""
    folder = Path(folder)
    figures = read_json(folder / "report" / "power.json")
    cells = read_json(folder / "cells" / "cells.json")
    drops = read_json(folder / "ir" / "ir.json")
    tests = list(figures)
    if "workload" not in tests or drops.get("hierarchy") is None:
        raise ReportError(f"{folder}: no workload run or no hierarchy figures")
    estimate = "estimate, SRAM model"
    rows = []
    verdicts = []

    text = ["Power, cells and static drop of the routed, extracted hierarchy",
            "", f"{'run folder':16}{folder}", f"{'corner':16}TT, typical libraries, {drops['supply_v']:.2f} V"]
    for test in tests[:1]:
        parasitics = figures[test]["parasitics"]
        text.append(f"{'parasitics':16}top {parasitics['top']}, partition {parasitics['band']}")
    inputs = folder / "inputs.sha256"
    if inputs.is_file():
        for line in inputs.read_text().splitlines():
            digest, name = line.split(None, 1)
            if Path(name).suffix in (".def", ".spef", ".v"):
                text.append(f"{'layout input':16}{Path(name).name:12}{digest}")
                rows.append(("input", Path(name).name, "", digest, "sha256", ""))

    text += ["", "Activity runs of the testbench", "",
             f"{'test':10}{'window ns':>22}  {'window':28}{'SAIF':36}SHA-256"]
    for test in tests:
        window = read_json(folder / "activity" / test / f"{test}.json")
        saif = folder / "activity" / test / f"{test}.saif"
        if not saif.is_file():
            raise ReportError(f"no activity file {saif}")
        digest = file_hash(saif)
        span = f"{window['from_ns']:.1f} to {window['to_ns']:.1f}"
        name = saif.relative_to(folder).as_posix()
        text.append(f"{test:10}{span:>22}  {window['kind']:28}{name:36}{digest}")
        if window.get("fault"):
            text.append(f"{'':10}the bench stopped after the window: {window['fault']}")
        rows += [("activity", "window from", test, f"{window['from_ns']:.1f}", "ns", window["kind"]),
                 ("activity", "window to", test, f"{window['to_ns']:.1f}", "ns", window["kind"]),
                 ("activity", "SAIF", test, name, "file", digest)]

    text += ["", "Power at TT in mW", "", f"{'':34}" + "".join(f"{test:>10}" for test in tests)]
    for label, key, basis in (("top standard cells", None, "measured"),
                              ("partition standard cells, 8", "band_cells_total", "measured"),
                              ("standard cells", "cells_total", "measured"),
                              ("SRAMs by the model, 64 *", "sram_total", estimate),
                              ("total *", "total", estimate)):
        values = [figures[test]["top_cells"]["total"] if key is None else figures[test][key] for test in tests]
        text.append(f"{label:34}" + "".join(f"{1e3 * value:>10.2f}" for value in values))
        rows += [("power", label.rstrip(" *"), test, f"{1e3 * value:.2f}", "mW", basis)
                 for test, value in zip(tests, values)]
    text.append("")
    for label, ratio, limit, added in ratios(figures, limits):
        if added is not None:
            note = f"stream cells {1e3 * added[0]:+.2f} mW idle, {1e3 * added[1]:+.2f} mW full load at 0.5"
            basis = "measured, streams at 0.5"
        else:
            note, basis = "", "measured"
        if limit is None:
            text.append(f"{label:34}{ratio:>9.2f}%   not judged   {note}".rstrip())
        else:
            verdicts.append(ratio <= limit)
            text.append(f"{label:34}{ratio:>9.2f}%   at most {limit:g}%   {'met' if ratio <= limit else 'MISSED'}"
                        + (f"   {note}" if note else ""))
        rows.append(("ratio", label, label.split("/")[0], f"{ratio:.2f}", "%", basis))

    copies = cells["copies"]
    counted = {key: cells["top"][key] + copies * cells["partition"][key] for key in ("flops", "gated", "cells", "slvt")}
    gated = cells["figures"]["gated_pct"]
    slvt = cells["figures"]["slvt_pct"]
    judged = {}
    report = folder / "cells" / "cells.rpt"
    for label in ("gated flops", "SLVT cells"):
        found = re.search(rf"^{label}\s+\S+%\s+(at (?:least|most) \S+%)\s+(met|MISSED)$",
                          report.read_text() if report.is_file() else "", re.M)
        if not found:
            raise ReportError(f"{report}: no {label} line")
        judged[label] = f"{found[1]}   {found[2]}"
        verdicts.append(found[2] == "met")
    spare_counts = {key: cells["top"][key] + copies * cells["partition"][key] for key in ("spare_flops", "spare_cells")}
    text += ["", f"Cells of the top and {copies} partition copies", "",
             f"{'gated flops':34}{gated:>9.1f}%   {judged['gated flops']}   "
             f"({counted['gated']:,} of {counted['flops']:,} flops)",
             f"{'SLVT cells':34}{slvt:>9.1f}%   {judged['SLVT cells']}   "
             f"({counted['slvt']:,} of {counted['cells']:,} cells)",
             f"{'unused spare cells':34}{spare_counts['spare_cells']:>10,}   counted apart, "
             f"{spare_counts['spare_flops']:,} of them flops"]
    rows += [("cells", "gated flops", "", f"{gated:.1f}", "%", "measured"),
             ("cells", "SLVT cells", "", f"{slvt:.1f}", "%", "measured"),
             ("cells", "unused spare cells", "", str(spare_counts["spare_cells"]), "cells", "counted apart"),
             ("cells", "unused spare flops", "", str(spare_counts["spare_flops"]), "flops", "counted apart")]

    full = figures[tests[0]]
    if "spares" not in full:
        raise ReportError(f"{folder}: the power report has no spare cell figures")
    text += [""] + spare_lines(full, tests[0], "partition", "top")
    for label, count, watts, level in spare_rows(full, "partition", "top"):
        rows.append(("spares", f"{label} leakage", tests[0], f"{1e9 * watts:.2f}", "nW", "measured"))

    text += ["", "Static drop at the workload's power *", "",
             f"{'level':10}{'rail':6}{'worst mV':>10}{'worst %':>10}{'limit %':>10}"]
    for level, rails in drops["levels"].items():
        for rail in ("VDD", "VSS"):
            entry = rails[rail]
            verdicts.append(entry["met"])
            text.append(f"{level:10}{rail:6}{entry['worst_mv']:>10.3f}{entry['worst_pct']:>10.3f}"
                        f"{rails['limit_pct']:>10.2f}   {'met' if entry['met'] else 'MISSED'}")
            rows.append(("ir", f"{level} {rail} worst", "workload", f"{entry['worst_pct']:.3f}", "%", estimate))
    load, budget = drops["load"], drops["budget_pct"]
    text += ["", f"Sum of both levels' worst drops at {load:g} times full-load power *", "",
             f"{'rail':6}{'sum %':>10}{'x' + format(load, 'g') + ' %':>10}{'limit %':>10}"]
    for rail, entry in drops["hierarchy"].items():
        verdicts.append(entry["met"])
        text.append(f"{rail:6}{entry['sum_pct']:>10.3f}{entry['scaled_pct']:>10.3f}{budget:>10.2f}   "
                    f"{'met' if entry['met'] else 'MISSED'}")
        rows.append(("ir", f"hierarchy {rail} at {load:g} x full load", "workload", f"{entry['scaled_pct']:.3f}", "%",
                     estimate))

    text += ["", f"* An estimate. The SRAMs' power comes from the specification's model ({model['access_mw']:g} mW "
             f"at one", f"  access per cycle, {model['idle_mw']:g} mW deselected) at their enable rates in each "
             "run, and every", "  static drop is taken with those SRAM powers. The standard-cell figures, their",
             "  ratios and the cell shares do not depend on the model."]
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    with open(out / "summary.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(("group", "figure", "run", "value", "unit", "basis"))
        writer.writerows(rows)
    return all(verdicts)


def main():
    parser = argparse.ArgumentParser(description="Power of the hierarchy for each activity run.")
    parser.add_argument("--runs", required=True, help="folder with a subfolder of each run and activity/")
    parser.add_argument("--summary", action="store_true",
                        help="only collect the run folder's power, cell and IR figures into summary files")
    parser.add_argument("--test", action="append", help="run name; the first is full load")
    parser.add_argument("--band-netlist", help="partition netlist, for its SRAM instances and spare cells")
    parser.add_argument("--top-netlist", help="top netlist, for its spare cells")
    parser.add_argument("--top", default="smw_top", help="top module")
    parser.add_argument("--partition", default="smw_band", help="partition module")
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--sram-enable", default="ce_in")
    parser.add_argument("--sram-access-mw", type=float, default=5.0, help="SRAM power at one access per cycle")
    parser.add_argument("--sram-idle-mw", type=float, default=0.1, help="SRAM power while deselected")
    parser.add_argument("--scope", action="append", help="bench scope of each partition copy")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle/full standard-cell power, percent")
    parser.add_argument("--partial-limit", type=float, default=58.0)
    parser.add_argument("--unannotated", type=float, default=0.001, help="largest share of pins without activity")
    parser.add_argument("--stream-prefix", default="band", help="top input prefix of the band streams")
    parser.add_argument("--period", type=float, default=1.0, help="core clock period in ns")
    parser.add_argument("--open-of", metavar="SAIF",
                        help="only write the share of the window in which each scope's --open-pin is high")
    parser.add_argument("--open-pin", default="acq_write")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    limits = {"idle": args.idle_limit, "partial": args.partial_limit}

    if args.open_of:
        if not args.scope:
            parser.error("--open-of needs --scope")
        try:
            shares = open_fractions(args.open_of, args.scope, args.open_pin)
        except (ReportError, OSError) as error:
            print(f"POWER FAIL {error}")
            return 2
        Path(args.out).write_text("".join(f"{scope.rsplit('/', 1)[-1]} {shares[scope]:.6f}\n" for scope in args.scope))
        return 0

    if args.summary:
        try:
            model = {"access_mw": args.sram_access_mw, "idle_mw": args.sram_idle_mw}
            met = write_summary(args.runs, limits, model, args.out)
        except (ReportError, KeyError, ValueError, OSError) as error:
            print(f"SUMMARY FAIL {error}")
            return 2
        print((Path(args.out) / "summary.txt").read_text(), end="")
        print("SUMMARY PASS" if met else "SUMMARY FAIL targets missed")
        return 0 if met else 1
    if not (args.test and args.band_netlist and args.top_netlist and args.scope):
        parser.error("a power report needs --test, --band-netlist, --top-netlist and --scope")

    try:
        modules = ns.read_netlist([args.band_netlist])
        srams = sorted(instance.name for module in modules.values() for instance in module.instances
                       if instance.master == args.sram)
        if not srams:
            raise ReportError(f"{args.band_netlist} has no {args.sram}")
        modules.update(ns.read_netlist([args.top_netlist]))
        for name in (args.top, args.partition):
            if name not in modules:
                raise ReportError(f"the netlists have no module {name}")
        pins_of = ns.cell_pins(modules)
        spares = {level: {spare.name: spare.state for spare in ns.spare_states(modules, name, pins_of)}
                  for level, name in (("top", args.top), ("band", args.partition))}
        model = {"pin": args.sram_enable, "access_mw": args.sram_access_mw, "idle_mw": args.sram_idle_mw}
        stream = {"scope": args.scope[0].rsplit("/", 1)[0], "prefix": args.stream_prefix, "period": args.period}
        figures = {test: run_figures(args.runs, test, args.scope, srams, model, args.unannotated, stream, spares)
                   for test in args.test}
    except (ReportError, ns.NetlistError, json.JSONDecodeError, KeyError, OSError) as error:
        print(f"POWER FAIL {error}")
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    met = write_report(figures, limits, out / "power.rpt", args.partition, args.top)
    (out / "power.json").write_text(json.dumps(figures, indent=1) + "\n")
    write_ir_powers(figures[args.test[0]], out)
    print((out / "power.rpt").read_text(), end="")
    print("POWER PASS" if met else "POWER FAIL targets missed")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
