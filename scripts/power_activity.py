#!/usr/bin/env python3
# ============================================================
# power_activity.py : windowed switching activity of a bench run
# ============================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
from itertools import zip_longest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_sim as ns  # noqa: E402


class ActivityError(Exception):
    pass


# ------------------------------------------------------------
# Window monitor
# ------------------------------------------------------------

# The monitor is bound into the design's top, so that it sees the
# same ports in the RTL and in a netlist.
MONITOR = """`timescale 1ns / 1ps

module power_window (
  input logic clk,
  input logic rst_n,
  input logic rec0_valid,
  input logic rec0_ready,
  input logic rec1_valid,
  input logic rec1_ready
);
  realtime release_ns = -1.0;
  realtime first_ns   = -1.0;
  realtime last_ns    = -1.0;
  realtime edge_ns    = -1.0;
  realtime period_ns  = -1.0;
  longint  beats      = 0;

  always @(posedge rst_n) if (release_ns < 0.0) release_ns = $realtime;

  always @(posedge clk) begin
    if (edge_ns >= 0.0) period_ns = $realtime - edge_ns;
    edge_ns = $realtime;
    if ((rec0_valid === 1'b1 && rec0_ready === 1'b1) || (rec1_valid === 1'b1 && rec1_ready === 1'b1)) begin
      if (first_ns < 0.0) first_ns = $realtime;
      last_ns = $realtime;
      beats++;
    end
  end

  final $display("POWER window release=%0.3f first=%0.3f last=%0.3f end=%0.3f beats=%0d period=%0.3f",
                 release_ns, first_ns, last_ns, $realtime, beats, period_ns);
endmodule

bind {top} power_window u_power_window (.*);
"""

WINDOW_LINE = re.compile(
    r"^POWER window release=(\S+) first=(\S+) last=(\S+) end=(\S+) beats=(\d+) period=(\S+)\s*$", re.M)


def read_window(log, period):
    """The activity window of a run in ns: from the first record beat to
    one cycle after the last, or from the reset release to the end of a
    run that sends no record."""
    found = WINDOW_LINE.findall(log)
    if len(found) != 1:
        raise ActivityError(f"the run printed {len(found)} window lines, expected one")
    release, first, last, end, beats, measured = [float(value) for value in found[0]]
    if abs(measured - period) > 0.01 * period:
        raise ActivityError(f"the core clock ran at {measured:g} ns, not {period:g} ns")
    if release < 0:
        raise ActivityError("the reset was never released")
    if int(beats) == 0:
        return {"from_ns": release, "to_ns": end, "end_ns": end, "beats": 0, "kind": "reset release to end"}
    return {"from_ns": first, "to_ns": last + period, "end_ns": end, "beats": int(beats),
            "kind": "first to last record beat"}


def check_passed(log, name, late_watchdog=False):
    """A run passes when the bench says so. With `late_watchdog`, a run
    whose only fault is its watchdog, expiring after the window has
    closed, is taken too, and the fault is returned for the record."""
    lines = [line for line in log.splitlines() if line.strip()]
    if any(line.startswith("BENCH PASS") for line in lines) and not any("BENCH FAIL" in line for line in lines):
        return None
    faults = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    watchdog = len(faults) == 2 and "watchdog expired" in faults[0] and faults[1].startswith("BENCH FAIL watchdog")
    if late_watchdog and watchdog:
        window = WINDOW_LINE.findall(log)
        if len(window) == 1 and int(window[0][4]) > 0 and float(window[0][2]) < float(window[0][3]):
            return faults[0]
    raise ActivityError(f"{name}: the bench did not pass")


# ------------------------------------------------------------
# SAIF
# ------------------------------------------------------------

COUNT = re.compile(r"\((T0|T1|TX|TZ|TC|IG|TB|DURATION)\s+(\d+)\)")


def difference(later, earlier, out):
    """Writes the counts of SAIF file `later` minus those of `earlier`.
    Both come from one run whose counting started at different times,
    so they list the same nets in the same order, a line each."""
    with open(later) as first, open(earlier) as second, open(out, "w") as result:
        number = 0
        for number, (line, other) in enumerate(zip_longest(first, second), 1):
            if line is None or other is None:
                raise ActivityError(f"SAIF: {later} and {earlier} differ in length")
            if COUNT.sub(r"(\1 #)", line) != COUNT.sub(r"(\1 #)", other):
                raise ActivityError(f"SAIF: line {number} differs between {later} and {earlier}")
            subtract = [int(value) for _, value in COUNT.findall(other)]
            values = iter(subtract)

            def less(match):
                value = int(match[2]) - next(values)
                if value < 0 or (match[1] == "DURATION" and value == 0):
                    raise ActivityError(f"SAIF: line {number} gives {match[1]} {value} in the window")
                return f"({match[1]} {value})"

            result.write(COUNT.sub(less, line))
        if number == 0:
            raise ActivityError(f"SAIF: {later} is empty")


def ticks_per_ns(path):
    with open(path) as saif:
        for line in saif:
            match = re.match(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", line.strip())
            if match:
                scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match[2]]
                return 1.0 / (int(match[1]) * scale)
    raise ActivityError(f"SAIF: {path} has no TIMESCALE")


def scope_nets(path, scopes):
    """Counts of the nets that lie directly in each named scope, such as
    smw_tb/dut, by unescaped net name."""
    found = {scope: {} for scope in scopes}
    stack = []
    in_net = False
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if in_net:
                if text == ")":
                    in_net = False
                    continue
                scope = "/".join(stack)
                if scope in found:
                    name, counts = text[1:].split(None, 1)
                    found[scope][unescape(name)] = counts[:-1].strip()
            elif text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
            elif text == "(NET":
                in_net = True
            elif text == ")" and stack:
                stack.pop()
    return found


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def pin_saif(window_saif, modules, top, root, out):
    """Rewrites a SAIF file of nets as one of cell pins, since the power
    tool annotates pins of cells and takes nothing from a net's name.
    Every pin on a net gets that net's counts."""
    scopes = {}

    def walk(module, path):
        scopes[path] = module
        for instance in modules[module].instances:
            if instance.master in modules:
                walk(instance.master, f"{path}/{instance.name}")

    walk(top, root)
    nets = scope_nets(window_saif, list(scopes))
    header = []
    with open(window_saif) as saif:
        for line in saif:
            if line.startswith("(INSTANCE"):
                break
            header.append(line)
    annotated = 0
    with open(out, "w") as result:
        result.writelines(header)
        parts = root.split("/")
        for part in parts:
            result.write(f"(INSTANCE {escape(part)}\n")

        def emit(module, path):
            nonlocal annotated
            counts = nets[path]
            if not counts:
                raise ActivityError(f"SAIF: no nets in scope {path}")
            ports = [bit for port in modules[module].ports.values() for bit in port.bits()]
            result.write("(NET\n")
            for bit in ports:
                if bit in counts:
                    result.write(f"({escape(bit)} {counts[bit]})\n")
            result.write(")\n")
            for instance in modules[module].instances:
                if instance.master in modules:
                    result.write(f"(INSTANCE {escape(instance.name)}\n")
                    emit(instance.master, f"{path}/{instance.name}")
                    result.write(")\n")
                    continue
                lines = []
                for pin, value in instance.pins.items():
                    bits = ns.connection_bits(value)
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    for name, bit in zip(names, bits):
                        if bit is not None and bit in counts:
                            lines.append(f"({escape(name)} {counts[bit]})\n")
                if lines:
                    annotated += len(lines)
                    result.write(f"(INSTANCE {escape(instance.name)}\n(NET\n")
                    result.writelines(lines)
                    result.write(")\n)\n")

        emit(top, root)
        result.write(")\n" * len(parts) + ")\n")
    return annotated


# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

def run(command, fields, folder, name, timeout, late_watchdog):
    words = shlex.split(command.format(**fields))
    (folder / f"{name}.cmd").write_text(shlex.join(words) + "\n")
    log_path = folder / f"{name}.log"
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=ns.ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ActivityError(f"{name}: no end after {timeout:.0f} s")
        except FileNotFoundError as error:
            raise ActivityError(f"{name}: {error}")
    text = log_path.read_text(errors="replace")
    if done.returncode != 0 and not (late_watchdog and "BENCH FAIL watchdog" in text):
        raise ActivityError(f"{name}: exit {done.returncode}, see {log_path}")
    return text


def file_list(folder, name, sources):
    path = folder / f"{name}.f"
    path.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Activity of one bench run on the layout netlists, as SAIF.")
    parser.add_argument("--test", required=True, help="bench test name, as in +test=NAME")
    parser.add_argument("--design", required=True, help="design description (JSON) of the top")
    parser.add_argument("--netlist", action="append", required=True, help="layout netlist, the top's first")
    parser.add_argument("--bench", action="append", default=[], help="bench source in place of the design's")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--rtl-model", action="append", default=[], help="model of a kit cell that the RTL instantiates")
    parser.add_argument("--simulator", required=True,
                        help="command with {top}, {files}, {plusargs}, {saif}, {scope} and {start}")
    parser.add_argument("--period", type=float, default=1.0, help="core clock period in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--late-watchdog", action="store_true",
                        help="take a run whose watchdog expires after the window has closed")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        top = design["top"]
        bench = design["bench"]
        if args.bench:
            bench["files"] = args.bench
        for path in args.netlist + args.model + args.rtl_model + bench["files"]:
            if not Path(path).is_file():
                raise ActivityError(f"no file {path}")
        monitor = folder / "power_window.sv"
        monitor.write_text(MONITOR.replace("{top}", top))
        plusargs = f"+test={args.test} +period_ns={args.period:g}"
        scope = f"{bench['top']}.dut"
        fields = {"top": bench["top"], "plusargs": plusargs, "scope": scope}

        # Window from the RTL
        rtl = args.model + args.rtl_model + design["files"] + bench["files"] + [monitor]
        fields.update(files=file_list(folder, "rtl", rtl), saif=folder / "rtl.saif", start=0)
        log = run(args.simulator, fields, folder, "rtl", args.timeout, args.late_watchdog)
        fault = check_passed(log, "RTL run", args.late_watchdog)
        window = read_window(log, args.period)
        ticks = ticks_per_ns(folder / "rtl.saif")

        # Netlist runs counting from each end of the window
        modules = ns.read_netlist(args.netlist)
        if top not in modules:
            raise ActivityError(f"the netlists have no module {top}")
        models = ns.model_files(modules, top, args.model, folder)
        package = [path for path in design["files"] if Path(path).name.endswith("_pkg.sv")]
        gates = package + models + args.netlist + bench["files"] + [monitor]
        fields["files"] = file_list(folder, "netlist", gates)
        edges = ("from", "to") if window["to_ns"] < window["end_ns"] else ("from",)
        for edge in edges:
            start = round(window[edge + "_ns"] * ticks)
            fields.update(saif=folder / f"{edge}.saif", start=start)
            log = run(args.simulator, fields, folder, f"netlist_{edge}", args.timeout, args.late_watchdog)
            check_passed(log, f"netlist run counting from {window[edge + '_ns']} ns", args.late_watchdog)
            if read_window(log, args.period) != window:
                raise ActivityError("the netlist run's window differs from the RTL run's")
            if ticks_per_ns(fields["saif"]) != ticks:
                raise ActivityError("the netlist run counts time in other units than the RTL run")

        if len(edges) == 2:
            difference(folder / "from.saif", folder / "to.saif", folder / "nets.saif")
        else:
            (folder / "from.saif").rename(folder / "nets.saif")
        annotated = pin_saif(folder / "nets.saif", modules, top, scope.replace(".", "/"), folder / f"{args.test}.saif")
        for edge in ("rtl", "from", "to", "nets"):
            (folder / f"{edge}.saif").unlink(missing_ok=True)
        window.update(test=args.test, scope=scope.replace(".", "/"), netlists=args.netlist, pins=annotated,
                      fault=fault)
        (folder / f"{args.test}.json").write_text(json.dumps(window, indent=1) + "\n")
    except (ActivityError, ns.NetlistError, KeyError, json.JSONDecodeError) as error:
        print(f"ACTIVITY FAIL {args.test}: {error}")
        return 1
    if fault:
        print(f"ACTIVITY NOTE {args.test}: the bench stopped after the window: {fault}")
    print(f"ACTIVITY {args.test}: {window['from_ns']:.1f} to {window['to_ns']:.1f} ns ({window['kind']}), "
          f"{folder / (args.test + '.saif')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
