#!/usr/bin/env python3
# ============================================================
# scan_shift.py : scan chain shift simulation of a netlist
# ============================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_sim as ns  # noqa: E402
import power_activity  # noqa: E402
import spare_cells  # noqa: E402

BENCH = ns.ROOT / "tb" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
ACTIVITY_TICKS_PER_NS = 1000
FLOP = re.compile(r"^(DFF|SDF)")


class ChainError(Exception):
    pass


@dataclass
class Chain:
    index: int
    port: int
    domain: str
    prefix: str = ""
    flops: list = field(default_factory=list)
    polarity: list = field(default_factory=list)
    source: str = ""


# ------------------------------------------------------------
# Chain lists
# ------------------------------------------------------------

def read_chains(path, prefix="", offset=0):
    """Chains of a list written by the stitching step. Each line holds
    chain, domain, position, polarity against scan_in and instance, and
    each chain ends on its scan_out line."""
    chains = {}
    closed = set()
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit() \
                or words[3] not in ("true", "inverted"):
            raise ChainError(f"{path}:{number}: cannot read '{line}'")
        index, domain, position, polarity, name = int(words[0]), words[1], int(words[2]), words[3], words[4]
        if index in closed:
            raise ChainError(f"{path}:{number}: chain {index} goes on after its scan output")
        chain = chains.setdefault(index, Chain(index, offset + index, domain, prefix, source=str(path)))
        if position != len(chain.flops):
            raise ChainError(f"{path}:{number}: chain {index} position {position}, {len(chain.flops)} expected")
        chain.polarity.append(polarity == "inverted")
        name = name.replace("\\", "")
        match = re.fullmatch(r"scan_out\[(\d+)\]", name)
        if match:
            if int(match.group(1)) != index:
                raise ChainError(f"{path}:{number}: chain {index} ends on {name}")
            closed.add(index)
        else:
            chain.flops.append(name)
    if not chains:
        raise ChainError(f"{path}: no chains")
    open_chains = sorted(set(chains) - closed)
    if open_chains:
        raise ChainError(f"{path}: chain {open_chains[0]} has no scan output line")
    empty = [index for index, chain in chains.items() if not chain.flops]
    if empty:
        raise ChainError(f"{path}: chain {empty[0]} holds no flop")
    return [chains[index] for index in sorted(chains)]


# ------------------------------------------------------------
# Bench set-up
# ------------------------------------------------------------

def chain_modules(modules, top, chains):
    """The module that holds each chain, by the chain's prefix."""
    found_modules = {}
    for chain in chains:
        if chain.prefix in found_modules:
            continue
        module = modules[top]
        for part in filter(None, chain.prefix.split(".")):
            found = [instance for instance in module.instances if instance.name == part]
            if not found or found[0].master not in modules:
                raise ChainError(f"no partition instance {chain.prefix} in {top}")
            module = modules[found[0].master]
        found_modules[chain.prefix] = module
    return found_modules


def unchained_flops(chains, tables, spare_flops):
    """Flops of each chained module that no chain lists, or that
    several positions list. Unused spare flops, whose clock is tied,
    belong on no chain and are left out."""
    faults = []
    for prefix, table in tables.items():
        names = [name for chain in chains if chain.prefix == prefix for name in chain.flops]
        listed = set(names)
        if len(listed) != len(names):
            twice = sorted(name for name, count in Counter(names).items() if count > 1)
            faults.append(f"{len(twice)} flops in {prefix or 'the top module'} are listed more than once, "
                          f"such as {', '.join(twice[:3])}")
        flops = sorted(name for name, instance in table.items()
                       if FLOP.match(instance.master) and name not in spare_flops.get(prefix, set()))
        missing = [name for name in flops if name not in listed]
        if missing:
            faults.append(f"{len(missing)} of {len(flops)} flops in {prefix or 'the top module'} are on no chain, "
                          f"such as {', '.join(missing[:3])}")
    return faults


def probe(chain, instance):
    path = ".".join(["dut"] + [ns.verilog_name(part) for part in filter(None, chain.prefix.split("."))]
                    + [ns.verilog_name(instance.name)])
    if "QN" in instance.pins:
        return f"~{path}.QN"
    if "Q" in instance.pins:
        return f"{path}.Q"
    raise ChainError(f"{instance.name} ({instance.master}) has neither Q nor QN connected")


def write_setup(folder, module, chains, clocks, held, tables, toggled=(), watched=()):
    scan_in = module.ports.get("scan_in")
    scan_out = module.ports.get("scan_out")
    if scan_in is None or scan_out is None or scan_in.width != scan_out.width:
        raise ChainError(f"{module.name} has no matching scan_in and scan_out ports")
    width = scan_out.width
    ports = sorted(chain.port for chain in chains)
    if ports != list(range(width)):
        missing = sorted(set(range(width)) - set(ports))
        doubled = sorted({port for port in ports if ports.count(port) > 1})
        raise ChainError(f"scan ports {width}, chains {len(chains)}: no chain on {missing[:8]}, "
                         f"several on {doubled[:8]}")
    for name in clocks:
        if name not in module.ports:
            raise ChainError(f"no clock port {name}")

    longest = max(len(chain.flops) for chain in chains)
    lines = [
        f"localparam int CHAINS     = {len(chains)};",
        f"localparam int SCAN_PORTS = {width};",
        f"localparam int MAX_LENGTH = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain.flops)) for chain in chains) + "};",
        "localparam int PORT   [CHAINS] = '{" + ", ".join(str(chain.port) for chain in chains) + "};",
    ]
    polarities = []
    for chain in chains:
        value = sum(bit << position for position, bit in enumerate(chain.polarity))
        polarities.append(f"{longest + 1}'h{value:x}")
    lines += ["localparam bit [MAX_LENGTH:0] POLARITY [CHAINS] = '{", "  " + ",\n  ".join(polarities), "};", ""]
    lines += ["logic [SCAN_PORTS-1:0] scan_in;", "wire  [SCAN_PORTS-1:0] scan_out;", ""]

    connections = []
    for port in module.ports.values():
        name = ns.verilog_name(port.name)
        if port.name == "scan_in":
            value = "scan_in"
        elif port.name == "scan_out":
            value = "scan_out"
        elif port.direction != "input":
            value = ""
        elif port.name in clocks:
            value = "clock"
        elif port.name in held:
            value = f"{port.width}'d{held[port.name]}"
        elif port.name in toggled:
            value = f"toggle_{port.name}"
        else:
            value = f"{port.width}'d0"
        connections.append(f"  .{name}({value})")
    unknown_held = sorted(set(held) - set(module.ports))
    if unknown_held:
        raise ChainError(f"no input port {unknown_held[0]}")
    lines += toggle_lines([module.ports[name] for name in toggled])
    lines += [f"{ns.verilog_name(module.name)} dut (", ",\n".join(connections), ");", ""]
    lines += watch_lines(watched, longest)
    (folder / "scan_shift_setup.svh").write_text("\n".join(lines))

    probes = ["task automatic sample_held();"]
    for number, chain in enumerate(chains):
        table = tables[chain.prefix]
        for position, name in enumerate(chain.flops):
            instance = table.get(name)
            if instance is None:
                raise ChainError(f"chain {chain.index} of {chain.source}: no instance {name} in the netlist")
            probes.append(f"  held[{number}][{position}] = {probe(chain, instance)};")
    probes += ["endtask", ""]
    (folder / "scan_shift_probes.svh").write_text("\n".join(probes))


# ------------------------------------------------------------
# Toggled inputs and watched pins
# ------------------------------------------------------------

def toggled_ports(module, patterns, clocks, held):
    """Input ports of the level that take random values every cycle."""
    names = []
    for pattern in patterns:
        found = [port.name for port in module.ports.values() if fnmatch.fnmatchcase(port.name, pattern)]
        if not found:
            raise ChainError(f"no port matches --toggle {pattern}")
        for name in found:
            port = module.ports[name]
            if port.direction != "input" or name in ("scan_in", "scan_out") or name in clocks or name in held:
                raise ChainError(f"port {name} cannot be toggled: it is no free data input")
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise ChainError(f"port {name} cannot be toggled: its name needs escaping")
            if name not in names:
                names.append(name)
    return names


def watched_pins(modules, top, items):
    """Pins that must hold a value in every shift cycle, as (name,
    instance path, port, value). A pattern names INSTANCE/PORT of a
    module instance below the level, at any depth, or a port of the
    level itself."""
    ports = []

    def walk(module, path):
        for port in module.ports.values():
            ports.append(("/".join(path + [port.name]), path, port))
        for instance in module.instances:
            if instance.master in modules:
                walk(modules[instance.master], path + [instance.name])

    walk(modules[top], [])
    watched = []
    for item in items:
        pattern, separator, value = item.rpartition("=")
        if not separator or value not in ("0", "1"):
            raise ChainError(f"cannot read --watch {item}: PIN_GLOB=0 or PIN_GLOB=1 expected")
        found = [entry for entry in ports if fnmatch.fnmatchcase(entry[0], pattern)]
        if not found:
            raise ChainError(f"no pin matches --watch {pattern}")
        for name, path, port in found:
            if any(name == other[0] for other in watched):
                raise ChainError(f"pin {name} is watched twice")
            watched.append((name, path, port, int(value)))
    return watched


def watch_bits(watched):
    """Bit names of the watched pins, in the order of the bench's
    vector from bit 0 up."""
    bits = []
    for name, path, port, _ in watched:
        bits += ["/".join(path + [bit]) for bit in port.bits()]
    return bits[::-1]


def toggle_lines(ports):
    if not ports:
        return []
    lines = [f"logic [{port.width - 1}:0] toggle_{port.name};" for port in ports]
    lines += ["", "task automatic toggle_inputs();"]
    for port in ports:
        words = ", ".join(["$urandom"] * ((port.width + 31) // 32))
        lines.append(f"  toggle_{port.name} = {{{words}}};")
    lines += ["endtask", "", "initial toggle_inputs();", "always @(negedge clock) toggle_inputs();", ""]
    return lines


# The pins are sampled a quarter period after each clock edge, since
# the flops change on the rising edge and the toggled inputs on the
# falling one. A bit that differs from its value in either sample
# counts once for the cycle, which runs from one rising edge to the
# next. Toggles are counted between samples from cycle WATCH_FROM on,
# once every chain is full, between known values only, and a last
# sample is taken at the end.
WATCH_BENCH = """
logic [WATCH_BITS-1:0] watch_now;
logic [WATCH_BITS-1:0] watch_last;
int watch_cycle = -1;
int watch_samples;
int watch_cycles_moved;
int watch_last_cycle_moved = -1;
int watch_moved [WATCH_BITS];
int watch_first [WATCH_BITS];
int watch_last_moved [WATCH_BITS];
logic watch_first_value [WATCH_BITS];
int watch_toggles [WATCH_BITS];
int watch_samples_in_window;

SAMPLE

initial begin
  for (int index = 0; index < WATCH_BITS; index++) begin
    watch_first[index] = -1;
    watch_last_moved[index] = -1;
  end
end

function automatic void watch_check();
  bit moved;
  watch_sample();
  watch_samples++;
  if (watch_now !== WATCH_VALUE) begin
    moved = 1'b0;
    for (int index = 0; index < WATCH_BITS; index++) begin
      if (watch_now[index] !== WATCH_VALUE[index]) begin
        moved = 1'b1;
        if (watch_last_moved[index] != watch_cycle) begin
          watch_last_moved[index] = watch_cycle;
          watch_moved[index]++;
        end
        if (watch_first[index] < 0) begin
          watch_first[index] = watch_cycle;
          watch_first_value[index] = watch_now[index];
        end
      end
    end
    if (moved && watch_last_cycle_moved != watch_cycle) begin
      watch_last_cycle_moved = watch_cycle;
      watch_cycles_moved++;
    end
  end
  if (watch_samples_in_window > 0) begin
    for (int index = 0; index < WATCH_BITS; index++) begin
      if (!$isunknown({watch_now[index], watch_last[index]}) && watch_now[index] != watch_last[index]) begin
        watch_toggles[index]++;
      end
    end
  end
  if (watch_cycle >= WATCH_FROM) begin
    watch_samples_in_window++;
  end
  watch_last = watch_now;
endfunction

always @(posedge clock) begin
  watch_cycle++;
  #(PERIOD / 4);
  watch_check();
end

always @(negedge clock) begin
  #(PERIOD / 4);
  watch_check();
end

final begin
  if (watch_cycle >= 0) begin
    watch_check();
  end
  $display("SHIFT WATCH bits %0d cycles %0d from %0d samples %0d moved_cycles %0d",
           WATCH_BITS, watch_cycle + 1, WATCH_FROM, watch_samples, watch_cycles_moved);
  for (int index = 0; index < WATCH_BITS; index++) begin
    if (watch_moved[index] != 0 || watch_toggles[index] != 0) begin
      $display("SHIFT WATCH bit %0d moved %0d first %0d value %b toggles %0d", index, watch_moved[index],
               watch_first[index], watch_first_value[index], watch_toggles[index]);
    end
  end
  $display("SHIFT WATCH END");
end
"""


def watch_lines(watched, longest):
    if not watched:
        return []
    width = sum(port.width for _, _, port, _ in watched)
    value = 0
    for _, _, port, bit in watched:
        value = (value << port.width) | (((1 << port.width) - 1) if bit else 0)
    references = [".".join(["dut"] + [ns.verilog_name(part) for part in path + [port.name]])
                  for _, path, port, _ in watched]
    lines = [f"localparam int WATCH_BITS = {width};",
             f"localparam int WATCH_FROM = {longest};",
             f"localparam bit [WATCH_BITS-1:0] WATCH_VALUE = {width}'h{value:x};"]
    sample = "\n".join(["function automatic void watch_sample();",
                        "  watch_now = {" + ",\n    ".join(references) + "};",
                        "endfunction"])
    return lines + WATCH_BENCH.replace("SAMPLE", sample).splitlines() + [""]


def judge_watch(log, bits, values, saif_toggles=None):
    """Watch table by pin and the faults of the watched pins. Every
    watched bit must hold its value in every sample."""
    head = re.findall(r"^SHIFT WATCH bits (\d+) cycles (\d+) from (\d+) samples (\d+) moved_cycles (\d+)\s*$",
                      log, re.M)
    if len(head) != 1 or not re.search(r"^SHIFT WATCH END", log, re.M):
        return [], ["watched pins: no complete result in the log"], {}
    width, cycles, start, samples, moved_cycles = (int(value) for value in head[0])
    if width != len(bits):
        return [], [f"watched pins: {width} bits in the log, {len(bits)} expected"], {}
    found = {}
    for match in re.finditer(r"^SHIFT WATCH bit (\d+) moved (\d+) first (-?\d+) value (\S) toggles (\d+)", log, re.M):
        found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4), int(match.group(5)))

    groups = {}
    for index, name in reversed(list(enumerate(bits))):
        pin = re.sub(r"\[\d+\]$", "", name)
        moved, first, value, toggles = found.get(index, (0, -1, "-", 0))
        group = groups.setdefault(pin, {"bits": 0, "moved": 0, "toggles": 0, "saif": 0})
        group["bits"] += 1
        group["moved"] += moved > 0
        group["toggles"] += toggles
        if saif_toggles is not None:
            group["saif"] += saif_toggles.get(name, 0)
    rows = [(pin, group["bits"], values[pin], group["moved"], group["toggles"],
             group["saif"] if saif_toggles is not None else "-") for pin, group in groups.items()]

    moved = sorted((first, index, value) for index, (count, first, value, _) in found.items() if count > 0)
    faults = []
    if moved:
        examples = ", ".join(f"{bits[index]} at {value} in cycle {first}" for first, index, value in moved[:5])
        faults.append(f"watch: {len(moved)} of {len(bits)} pins left their value in {moved_cycles} of {cycles} "
                      f"cycles, first {examples}")
    elif moved_cycles:
        faults.append(f"watch: {moved_cycles} cycles moved, but no pin is named in the log")
    figures = {"bits": width, "cycles": cycles, "from": start, "samples": samples, "moved_cycles": moved_cycles,
               "moved_pins": len(moved), "toggles": sum(row[4] for row in rows),
               "saif_toggles": sum(group["saif"] for group in groups.values()) if saif_toggles is not None else None}
    return rows, faults, figures


def watch_summary(rows, figures):
    header = ("watched pin", "bits", "value", "bits moved", "toggles", "toggles by activity")
    lines = table_lines(header, rows)
    lines.append("")
    lines.append(f"watched {figures['bits']} pins in {figures['cycles']} shift cycles "
                 f"({figures['samples']} samples): {figures['moved_pins']} pins left their value, "
                 f"in {figures['moved_cycles']} cycles")
    saif = "" if figures["saif_toggles"] is None else f", {figures['saif_toggles']} by the activity file"
    lines.append(f"toggles on watched pins from cycle {figures['from']} to the end: {figures['toggles']}{saif}")
    return lines


# ------------------------------------------------------------
# Activity
# ------------------------------------------------------------

def activity_start(longest):
    """Start of the activity window in ns: just after the rising edge
    of the cycle in which every chain is full."""
    match = re.search(r"localparam\s+real\s+PERIOD\s*=\s*([0-9.]+)\s*;", BENCH.read_text())
    if not match:
        raise ChainError(f"no clock period in {BENCH}")
    period = float(match.group(1))
    return period, longest * period + period / 2 + period / 10


def write_activity(folder, saif, modules, top):
    """The simulator's activity of nets, rewritten as one of cell pins
    for the power runs."""
    nets = folder / "nets.saif"
    if not nets.is_file():
        raise ChainError("the simulator wrote no activity file")
    if power_activity.ticks_per_ns(nets) != ACTIVITY_TICKS_PER_NS:
        raise ChainError(f"the activity file counts {power_activity.ticks_per_ns(nets):g} ticks a ns, "
                         f"{ACTIVITY_TICKS_PER_NS} expected")
    root = f"{BENCH_TOP}/dut"
    pins = power_activity.pin_saif(nets, modules, top, root, saif)
    nets.unlink()
    return pins, root


def saif_toggles(saif, root, bits):
    """Toggle counts of watched bits in a pin activity file."""
    scopes = {}
    for bit in bits:
        path, _, name = bit.rpartition("/")
        scopes.setdefault("/".join(filter(None, (root, path))), []).append((bit, name))
    nets = power_activity.scope_nets(saif, list(scopes))
    counts = {}
    for scope, names in scopes.items():
        for bit, name in names:
            match = re.search(r"\(TC\s+(\d+)\)", nets[scope].get(name, ""))
            if not match:
                raise ChainError(f"the activity file has no toggle count of {bit}")
            counts[bit] = int(match.group(1))
    return counts


# ------------------------------------------------------------
# Log
# ------------------------------------------------------------

def judge(code, log, chains):
    """Chain verdicts from the log. Every chain must report, with no
    error of any kind, and the run must end with its pass line."""
    faults = []
    if code is None:
        faults.append("simulation time-out")
    elif code != 0:
        faults.append(f"simulator exit code {code}")
    reports = {}
    for match in re.finditer(r"^SCAN CHAIN (\d+) port (\d+) listed (\d+) measured (-?\d+) (\w+) "
                             r"held_errors (\d+) output_errors (\d+) unknown (\d+)", log, re.M):
        number = int(match.group(1))
        if number in reports:
            faults.append(f"chain {number} reported twice")
        reports[number] = match
    details = {}
    for match in re.finditer(r"^SCAN HELD chain (\d+) position (\d+) expected (\S) got (\S)", log, re.M):
        details.setdefault(int(match.group(1)), []).append(match)

    rows = []
    for number, chain in enumerate(chains):
        report = reports.get(number)
        name = f"{chain.prefix + '.' if chain.prefix else ''}chain {chain.index}"
        if report is None:
            faults.append(f"{name}: no result")
            rows.append((name, chain.port, len(chain.flops), "-", "-", "-", "-", "FAIL"))
            continue
        listed, measured, held_errors, output_errors, unknown = (
            int(report.group(3)), int(report.group(4)), int(report.group(6)), int(report.group(7)),
            int(report.group(8)))
        ok = held_errors == 0 and output_errors == 0 and unknown == 0 and measured == listed
        rows.append((name, chain.port, listed, measured if measured >= 0 else "none", held_errors,
                     output_errors, unknown, "pass" if ok else "FAIL"))
        if not ok:
            faults.append(f"{name}: {listed} flops listed, shift delay {measured if measured >= 0 else 'none'}, "
                          f"{held_errors} flops wrong, {output_errors} scan_out bits wrong, {unknown} unknown")
        for detail in details.get(number, []):
            position = int(detail.group(2))
            flop = chain.flops[position] if position < len(chain.flops) else "?"
            faults.append(f"{name} position {position} ({flop}): held {detail.group(4)}, "
                          f"{detail.group(3)} expected")
    if not re.search(r"^SCAN PASS", log, re.M):
        faults.append("no pass line in the log")
    return rows, faults


def spare_note(held_in, spare_flops):
    """Unused spare flops left off the chains, by module."""
    counts = {}
    for prefix, names in spare_flops.items():
        counts.setdefault(held_in[prefix].name, []).append(len(names))
    parts = []
    for name, found in counts.items():
        if len(set(found)) == 1 and len(found) > 1:
            parts.append(f"{found[0]} in each of {len(found)} copies of {name}")
        else:
            parts += [f"{count} in {name}" for count in found]
    total = sum(len(names) for names in spare_flops.values())
    return f"{total} unused spare flops on no chain, as tied: {', '.join(parts)}"


def table_lines(header, rows):
    table = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]


def write_summary(path, rows, faults, netlists, notes=()):
    header = ("chain", "port", "listed", "measured", "held errors", "output errors", "unknown", "result")
    lines = [f"netlist {netlist}" for netlist in netlists]
    lines.append("")
    lines += table_lines(header, rows)
    lines.append("")
    if rows:
        lines.append(f"{len(rows)} chains, {sum(int(row[2]) for row in rows)} flops, "
                     f"longest {max(int(row[2]) for row in rows)}")
    lines += list(notes)
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("SCAN SHIFT PASS" if not faults else "SCAN SHIFT FAIL")
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    return text


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the level's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--nested", action="append", default=[], metavar="INSTANCE:OFFSET:LIST",
                        help="chains of a partition instance, on the level's scan ports from OFFSET")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--clock", action="append", default=[], help="clock port, pulsed at the shift rate")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value; other inputs are held at 0")
    parser.add_argument("--toggle", action="append", default=[], metavar="PORT_GLOB",
                        help="inputs given random values at every falling clock edge")
    parser.add_argument("--watch", action="append", default=[], metavar="PIN_GLOB=VALUE",
                        help="pins, as INSTANCE/PORT, that must hold VALUE in every shift cycle")
    parser.add_argument("--activity", metavar="SAIF",
                        help="activity of the cell pins from the cycle in which every chain is full")
    parser.add_argument("--simulator", required=True,
                        help="command with {top} and {files}, and with --activity {saif}, {scope}, {start} "
                             "and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.txt", "sim.log", "nets.saif"):
        (folder / stale).unlink(missing_ok=True)
    if args.activity:
        Path(args.activity).unlink(missing_ok=True)

    rows, faults, notes = [], [], []
    try:
        for netlist in args.netlist:
            if not Path(netlist).is_file():
                raise ChainError(f"no netlist {netlist}")
        chains = read_chains(args.chains)
        for nested in args.nested:
            instance, offset, path = nested.split(":", 2)
            chains += read_chains(path, instance, int(offset))
        modules = ns.read_netlist(args.netlist)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {', '.join(args.netlist)}")
        held = {}
        for item in args.hold:
            name, value = item.split("=")
            held[name] = int(value)
        held_in = chain_modules(modules, args.top, chains)
        tables = {prefix: {instance.name: instance for instance in module.instances}
                  for prefix, module in held_in.items()}
        clocks = args.clock or ["clk"]
        toggled = toggled_ports(modules[args.top], args.toggle, clocks, held)
        watched = watched_pins(modules, args.top, args.watch)
        write_setup(folder, modules[args.top], chains, clocks, held, tables, toggled, watched)
        if toggled:
            notes.append(f"toggled at random every cycle: {', '.join(toggled)}")
        sources = ns.model_files(modules, args.top, args.model, folder) + [Path(n) for n in args.netlist] + [BENCH]

        command = args.simulator
        if args.activity:
            longest = max(len(chain.flops) for chain in chains)
            period, start = activity_start(longest)
            fields = {"saif": str((folder / "nets.saif").absolute()), "scope": f"{BENCH_TOP}.dut",
                      "start": str(round(start * ACTIVITY_TICKS_PER_NS)), "plusargs": ""}
            for name, value in fields.items():
                command = command.replace("{" + name + "}", value)
        code, log = ns.run_simulator(command, BENCH_TOP, sources, folder, folder, args.timeout)
        rows, faults = judge(code, log, chains)

        counts = None
        if args.activity and code == 0:
            pins, root = write_activity(folder, args.activity, modules, args.top)
            notes.append(f"activity of {pins} cell pins from cycle {longest} ({start:g} ns, period {period:g} ns) "
                         f"to the end, in {args.activity}")
            if watched:
                counts = saif_toggles(args.activity, root, watch_bits(watched))
        elif args.activity:
            faults.append("no activity file, since the simulation failed")
        if watched:
            values = {name: value for name, _, _, value in watched}
            watch_rows, watch_faults, figures = judge_watch(log, watch_bits(watched), values, counts)
            faults += watch_faults
            if watch_rows:
                notes += [""] + watch_summary(watch_rows, figures) + [""]

        pins_of = ns.cell_pins(modules, args.model)
        states = {name: ns.spare_states(modules, name, pins_of) for name in {m.name for m in held_in.values()}}
        spare_flops = {prefix: spare_cells.unused_flops(states[module.name]) for prefix, module in held_in.items()}
        faults += unchained_flops(chains, tables, spare_flops)
        if any(spare_flops.values()):
            notes.append(spare_note(held_in, spare_flops))
        notes += [f"spare flop counted as an ordinary flop, {spare.fault}" for found in states.values()
                  for spare in found if spare.fault and spare.is_flop]
    except (ChainError, ns.NetlistError, OSError, ValueError) as error:
        faults.append(str(error))

    print(write_summary(folder / "summary.txt", rows, faults, args.netlist, notes), end="")
    print(f"log {folder / 'sim.log'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
