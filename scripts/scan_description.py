#!/usr/bin/env python3
# ============================================================
# scan_description.py : scan chains traced through layout netlists
# ============================================================

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_sim as ns  # noqa: E402
import spare_cells  # noqa: E402

FLOP = re.compile(r"^SDF")
ANY_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASS_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


# ------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------

def read_directions(lefs):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    macro = None
    pin = None
    for path in lefs:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
            elif words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
    return directions


def net_name(text):
    return text.replace(" ", "").replace("\\", "")


def pin_bits(name, port, value):
    """(bit name, net) pairs of one instance connection."""
    value = value.strip()
    if value.startswith("{"):
        nets = [net_name(part) for part in value.strip("{} ").split(",")]
    else:
        nets = [net_name(value)] if value else []
    if port is None:
        if len(nets) == 1:
            return [(None, nets[0])]
        return [(f"{name}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
    bits = port.bits()
    if port.msb is None:
        return list(zip(bits, nets))
    if len(nets) != len(bits):
        raise TraceError(f"connection '{value[:40]}' has {len(nets)} nets for {port.name}[{port.msb}:{port.lsb}]")
    return list(zip(bits, nets))


class Level:
    """One module's nets, with the driver and the loads of each."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.nets = {}
        self.instances = {instance.name: instance for instance in module.instances}
        for port in module.ports.values():
            for bit in port.bits():
                self.nets[("port", bit)] = bit
                if port.direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in module.instances:
            sub = modules.get(instance.master)
            for pin, value in instance.pins.items():
                port = sub.ports.get(pin) if sub else None
                if sub is not None:
                    direction = port.direction if port else None
                else:
                    direction = directions.get(instance.master, {}).get(pin)
                for bit, net in pin_bits(pin, port, value):
                    bit = bit or pin
                    if direction is None:
                        raise TraceError(f"no direction for {instance.master}/{pin}")
                    self.nets[(instance.name, bit)] = net
                    if direction == "output":
                        self.drivers[net] = (instance.name, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, bit))

    def master(self, name):
        return self.instances[name].master


# ------------------------------------------------------------
# Tracing
# ------------------------------------------------------------

def chain_sinks(level, net, partitions):
    """Scan sinks reached from a net through buffers and inverters:
    a flop's SI, a scan output port or a partition's scan input. Each
    comes with the inversions on its way."""
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in level.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append((name, pin, inverted))
                continue
            master = level.master(name)
            if FLOP.match(master) and pin == "SI":
                found.append((name, pin, inverted))
            elif name in partitions and pin.startswith("scan_in["):
                found.append((name, pin, inverted))
            elif PASS_CELL.match(master) and pin == "A":
                stack.append((level.nets[(name, "Y")], inverted))
            elif INVERTER.match(master) and pin == "A":
                stack.append((level.nets[(name, "Y")], not inverted))
    return found


def flop_output(level, name):
    instance = level.instances[name]
    if "QN" in instance.pins:
        return level.nets[(name, "QN")], True
    if "Q" in instance.pins:
        return level.nets[(name, "Q")], False
    raise TraceError(f"{name} has neither Q nor QN connected")


def clock_source(level, name, pin):
    """The port or partition pin that clocks a pin, back through
    buffers, inverters and clock gates."""
    net = level.nets[(name, pin)]
    for _ in range(200):
        driver = level.drivers.get(net)
        if driver is None:
            raise TraceError(f"clock net {net} of {name} has no driver")
        source, source_pin = driver
        if source == "port":
            return source_pin
        master = level.master(source)
        if CLOCK_GATE.match(master):
            net = level.nets[(source, "CLK")]
        elif PASS_CELL.match(master) or INVERTER.match(master):
            net = level.nets[(source, "A")]
        else:
            raise TraceError(f"clock of {name} comes from {source} ({master}) pin {source_pin}")
    raise TraceError(f"clock of {name} not traced within 200 cells")


def trace_chain(level, port, partitions, nested):
    """Segments of the chain from scan_in[port]: the level's own flops,
    or a partition's chain, to the scan output that it ends on."""
    net = f"scan_in[{port}]"
    flops = []
    segments = []
    inverted = False
    domains = set()
    for _ in range(100000):
        sinks = chain_sinks(level, net, partitions)
        if len(sinks) != 1:
            names = ", ".join(f"{name}/{pin}" for name, pin, _ in sinks[:4]) or "nothing"
            raise TraceError(f"chain from scan_in[{port}]: net {net} reaches {names}")
        name, pin, flipped = sinks[0]
        inverted ^= flipped
        if name == "port":
            return {"scan_out": pin, "flops": flops, "segments": segments, "inverted": inverted, "domains": domains}
        if name in partitions:
            index = int(pin[len("scan_in["):-1])
            inner = nested[index]
            segments.append((name, index, inner))
            flops.extend(f"{name}.{flop}" for flop in inner["flops"])
            inverted ^= inner["inverted"]
            domains.add(clock_source(level, name, "clk"))
            net = level.nets[(name, f"scan_out[{index}]")]
            if inner["scan_out"] != f"scan_out[{index}]":
                raise TraceError(f"{name} chain {index} ends on {inner['scan_out']}")
            continue
        flops.append(name)
        domains.add(clock_source(level, name, "CLK"))
        net, flipped = flop_output(level, name)
        inverted ^= flipped
    raise TraceError(f"chain from scan_in[{port}] does not end")


def trace_level(level, partitions, nested):
    width = level.module.ports["scan_in"].width
    if level.module.ports["scan_out"].width != width:
        raise TraceError("scan_in and scan_out differ in width")
    chains = []
    for port in range(width):
        chain = trace_chain(level, port, partitions, nested)
        chain["scan_in"] = f"scan_in[{port}]"
        chains.append(chain)
    ends = sorted(chain["scan_out"] for chain in chains)
    if len(set(ends)) != width:
        raise TraceError("two chains end on one scan output")
    return chains


def unchained_flops(modules, name, chains, directions):
    """Flops of a module on none of its chains, and the number of
    unused spare flops among them, which a tied clock keeps off the
    chains by design."""
    def pins_of(master):
        if master in modules:
            return {port.name: port.direction for port in modules[master].ports.values()}
        return directions.get(master)

    spares = spare_cells.unused_flops(ns.spare_states(modules, name, pins_of))
    chained = {flop for chain in chains for flop in chain["flops"]}
    flops = [instance.name for instance in modules[name].instances if ANY_FLOP.match(instance.master)]
    missing = sorted(flop for flop in flops if flop not in chained and flop not in spares)
    return missing, len(spares)


def check_stitch_list(chains, path, label):
    """Lengths against the list that the stitching step wrote."""
    lengths = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not words[4].startswith("scan_out"):
            lengths[int(words[0])] = lengths.get(int(words[0]), 0) + 1
    faults = []
    for index, listed in lengths.items():
        traced = len(chains[index]["flops"]) if index < len(chains) else None
        if traced != listed:
            faults.append(f"{label} chain {index}: {listed} flops listed, {traced} traced")
    return faults


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a layout netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--partition", help="module hardened on its own, traced first and entered by its ports")
    parser.add_argument("--lef", action="append", default=[], help="cell abstracts, for pin directions")
    parser.add_argument("--stitch-list", action="append", default=[], metavar="MODULE=FILE",
                        help="chain list of the stitching step, checked against the traced lengths")
    parser.add_argument("--mode-sdc", action="append", default=[], metavar="MODE=SDC",
                        help="written constraints of a mode, whose clock periods and held ports are listed")
    parser.add_argument("--hold", action="append", default=[], metavar="MODE:PORT=VALUE",
                        help="a further port that the tester holds in a mode")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--settings", help="test-mode settings, one line a mode and port")
    args = parser.parse_args()

    try:
        modules = ns.read_netlist(args.netlist)
        directions = read_directions(args.lef)
        nested = {}
        partition_chains = []
        if args.partition:
            band = Level(modules[args.partition], modules, directions)
            partition_chains = trace_level(band, set(), {})
            nested = {index: chain for index, chain in enumerate(partition_chains)}
        top = Level(modules[args.top], modules, directions)
        partitions = {name for name, instance in top.instances.items() if instance.master == args.partition}
        top_chains = trace_level(top, partitions, nested)
        faults = []
        for item in args.stitch_list:
            module, path = item.split("=", 1)
            faults += check_stitch_list(partition_chains if module == args.partition else top_chains, path, module)
        spare_counts = {}
        for level, chains in ((args.top, top_chains), (args.partition, partition_chains)):
            if not level:
                continue
            missing, spare_counts[level] = unchained_flops(modules, level, chains, directions)
            if missing:
                faults.append(f"{len(missing)} flops of {level} on no chain, such as {', '.join(missing[:3])}")
        if faults:
            raise TraceError("; ".join(faults[:4]))
    except (TraceError, ns.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan_description: {error}", file=sys.stderr)
        return 1

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "scan_in", "scan_out", "flops", "clock", "polarity", "through", "first_flop",
                         "last_flop"])
        for level, chains in ((args.top, top_chains), (args.partition, partition_chains)):
            for chain in chains:
                if not level:
                    continue
                through = " ".join(f"{name}.scan_in[{index}]" for name, index, _ in chain["segments"])
                writer.writerow([level, chain["scan_in"], chain["scan_out"], len(chain["flops"]),
                                 " ".join(sorted(chain["domains"])), "inverted" if chain["inverted"] else "true",
                                 through or "-", chain["flops"][0], chain["flops"][-1]])

    if args.settings:
        rows = []
        for item in args.mode_sdc:
            mode, path = item.split("=", 1)
            text = Path(path).read_text()
            clocks = re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text)
            held = re.findall(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", text)
            if not clocks:
                print(f"scan_description: no clocks in {path}", file=sys.stderr)
                return 1
            rows += [(mode, clock, f"clock, period {float(period) / 1000:g} ns", path) for clock, period in clocks]
            rows += [(mode, port.strip(), f"held at {value}", "case analysis") for value, port in held]
            for item in args.hold:
                hold_mode, rest = item.split(":", 1)
                port, value = rest.split("=")
                if hold_mode != mode:
                    continue
                if port not in modules[args.top].ports:
                    print(f"scan_description: no port {port} in {args.top}", file=sys.stderr)
                    return 1
                rows.append((mode, port, f"held at {value}", "tester"))
        header = ("mode", "port", "setting", "source")
        table = [header] + [(mode, port, setting, Path(source).name) for mode, port, setting, source in rows]
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
        Path(args.settings).write_text("\n".join(lines) + "\n")

    mixed = [chain["scan_in"] for chain in top_chains if len(chain["domains"]) != 1]
    longest = max(len(chain["flops"]) for chain in top_chains)
    print(f"{args.top}: {len(top_chains)} chains, {sum(len(chain['flops']) for chain in top_chains)} flops, "
          f"longest {longest}" + (f"; {len(mixed)} chains mix clocks" if mixed else "")
          + f"; {spare_counts[args.top]} unused spare flops on no chain, as tied")
    if partition_chains:
        print(f"{args.partition}: {len(partition_chains)} chains, "
              f"{sum(len(chain['flops']) for chain in partition_chains)} flops"
              f"; {spare_counts[args.partition]} unused spare flops on no chain, as tied")
    return 1 if mixed else 0


if __name__ == "__main__":
    sys.exit(main())
