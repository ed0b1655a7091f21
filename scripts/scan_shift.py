#!/usr/bin/env python3
# ============================================================
# scan_shift.py : scan chain shift simulation of a netlist
# ============================================================

import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_sim as ns  # noqa: E402
import spare_cells  # noqa: E402

BENCH = ns.ROOT / "tb" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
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


def write_setup(folder, module, chains, clocks, held, tables):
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
        else:
            value = f"{port.width}'d0"
        connections.append(f"  .{name}({value})")
    unknown_held = sorted(set(held) - set(module.ports))
    if unknown_held:
        raise ChainError(f"no input port {unknown_held[0]}")
    lines += [f"{ns.verilog_name(module.name)} dut (", ",\n".join(connections), ");", ""]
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


def write_summary(path, rows, faults, netlists, notes=()):
    header = ("chain", "port", "listed", "measured", "held errors", "output errors", "unknown", "result")
    table = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = [f"netlist {netlist}" for netlist in netlists]
    lines.append("")
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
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
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.txt", "sim.log"):
        (folder / stale).unlink(missing_ok=True)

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
        write_setup(folder, modules[args.top], chains, args.clock or ["clk"], held, tables)
        sources = ns.model_files(modules, args.top, args.model, folder) + [Path(n) for n in args.netlist] + [BENCH]
        code, log = ns.run_simulator(args.simulator, BENCH_TOP, sources, folder, folder, args.timeout)
        rows, faults = judge(code, log, chains)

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
