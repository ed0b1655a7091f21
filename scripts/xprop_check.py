#!/usr/bin/env python3
# ============================================================
# xprop_check.py : four-state reset run of a netlist
# ============================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_sim as ns  # noqa: E402
import spare_cells  # noqa: E402

BENCH = ns.ROOT / "tb" / "xprop_tb.sv"
BENCH_TOP = "xprop_tb"


class SetupError(Exception):
    pass


def write_setup(folder, module, clocks, resets, held, data_outputs, reset_cycles, check_cycles):
    """Clocks aligned on their first rising edge, resets asserted low,
    other inputs held, and every output that is not listed as data
    gathered into the control vector."""
    ports = module.ports
    for name in [name for name, _ in clocks] + resets + list(held) + data_outputs:
        if name not in ports:
            raise SetupError(f"{module.name} has no port {name}")

    controls = [port for port in ports.values() if port.direction == "output" and port.name not in data_outputs]
    if not controls:
        raise SetupError(f"{module.name} has no control output")
    names = [bit for port in controls for bit in port.bits()]

    core_period = clocks[0][1]
    lines = [
        f"localparam real CORE_PERIOD  = {core_period};",
        f"localparam int  RESET_CYCLES = {reset_cycles};",
        f"localparam int  CHECK_CYCLES = {check_cycles};",
        f"localparam int  CONTROL_BITS = {len(names)};",
        "localparam string CONTROL_NAMES [CONTROL_BITS] = '{",
        "  " + ",\n  ".join(f'"{name}"' for name in reversed(names)),
        "};",
        "",
        "logic reset_active;",
        "wire [CONTROL_BITS-1:0] control;",
        "",
    ]
    for number, (name, period) in enumerate(clocks):
        signal = "core_clock" if number == 0 else f"clock_{number}"
        lines += [
            f"logic {signal} = 1'b0;",
            "initial begin",
            f"  #({period});",
            "  forever begin",
            f"    {signal} = 1'b1;",
            f"    #({period} / 2.0);",
            f"    {signal} = 1'b0;",
            f"    #({period} / 2.0);",
            "  end",
            "end",
            "",
        ]

    clock_signals = {name: ("core_clock" if number == 0 else f"clock_{number}")
                     for number, (name, _) in enumerate(clocks)}
    ranges = {}
    low = 0
    for port in reversed(controls):
        ranges[port.name] = (low + port.width - 1, low)
        low += port.width
    connections = []
    for port in ports.values():
        if port.direction == "output":
            if port.name in ranges:
                high, low_bit = ranges[port.name]
                value = f"control[{high}:{low_bit}]" if high != low_bit else f"control[{high}]"
            else:
                value = ""
        elif port.name in clock_signals:
            value = clock_signals[port.name]
        elif port.name in resets:
            value = "~reset_active"
        elif port.name in held:
            value = f"{port.width}'d{held[port.name]}"
        else:
            value = f"{port.width}'d0"
        connections.append(f"  .{ns.verilog_name(port.name)}({value})")
    lines += [f"{ns.verilog_name(module.name)} dut (", ",\n".join(connections), ");", ""]
    (folder / "xprop_setup.svh").write_text("\n".join(lines))
    return names


def judge(code, log, names):
    faults = []
    if code is None:
        faults.append("simulation time-out")
    elif code != 0:
        faults.append(f"simulator exit code {code}")
    for match in re.finditer(r"^XPROP UNKNOWN (\S+) from cycle (\d+), in (\d+) of (\d+) cycles", log, re.M):
        faults.append(f"{match.group(1)} unknown from cycle {match.group(2)} after reset, "
                      f"in {match.group(3)} of {match.group(4)} cycles")
    passed = re.search(r"^XPROP PASS (\d+) control bits", log, re.M)
    if not passed:
        faults.append("no pass line in the log")
    elif int(passed.group(1)) != len(names):
        faults.append(f"{passed.group(1)} control bits checked, {len(names)} expected")
    return faults


def spare_lines(modules, top, models):
    """Unused spare cells of each module under the top. Their flops stay
    unknown, since the clock is tied, and no output of theirs is
    connected, so they reach no control output."""
    pins_of = ns.cell_pins(modules, models)
    copies = {top: 1}
    pending = [top]
    while pending:
        name = pending.pop()
        for instance in modules[name].instances:
            if instance.master in modules:
                if instance.master not in copies:
                    pending.append(instance.master)
                copies[instance.master] = copies.get(instance.master, 0) + copies[name]
    lines = []
    for name, count in copies.items():
        states = ns.spare_states(modules, name, pins_of)
        unused = [spare for spare in states if spare.state == spare_cells.UNUSED]
        if unused:
            flops = sum(spare.is_flop for spare in unused)
            lines.append(f"unused spare cells in {name}" + (f", each of {count} copies" if count > 1 else "") +
                         f": {len(unused)}, of which {flops} flops left unknown by their tied clock, "
                         "every output open")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a netlist is unknown after reset.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--clock", action="append", required=True, metavar="PORT:PERIOD_NS",
                        help="clock port and period; the first is the core clock that paces the run")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value; other inputs are held at 0")
    parser.add_argument("--data", action="append", default=[], help="output that carries data, not control")
    parser.add_argument("--reset-cycles", type=int, default=32)
    parser.add_argument("--check-cycles", type=int, default=100)
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.txt", "sim.log"):
        (folder / stale).unlink(missing_ok=True)

    faults = []
    names = []
    spares = []
    try:
        for netlist in args.netlist:
            if not Path(netlist).is_file():
                raise SetupError(f"no netlist {netlist}")
        modules = ns.read_netlist(args.netlist)
        if args.top not in modules:
            raise SetupError(f"no module {args.top} in {', '.join(args.netlist)}")
        clocks = []
        for item in args.clock:
            name, period = item.split(":")
            clocks.append((name, float(period)))
        held = {}
        for item in args.hold:
            name, value = item.split("=")
            held[name] = int(value)
        data_outputs = [word for item in args.data for word in item.split()]
        names = write_setup(folder, modules[args.top], clocks, args.reset, held, data_outputs,
                            args.reset_cycles, args.check_cycles)
        sources = ns.model_files(modules, args.top, args.model, folder) + [Path(n) for n in args.netlist] + [BENCH]
        code, log = ns.run_simulator(args.simulator, BENCH_TOP, sources, folder, folder, args.timeout)
        faults = judge(code, log, names)
        spares = spare_lines(modules, args.top, args.model)
    except (SetupError, ns.NetlistError, OSError, ValueError) as error:
        faults.append(str(error))

    lines = [f"netlist {netlist}" for netlist in args.netlist]
    lines.append(f"control outputs ({len(names)} bits): {' '.join(names)}")
    lines.append(f"data outputs, not checked: {' '.join(word for item in args.data for word in item.split())}")
    lines.append(f"reset held {args.reset_cycles} core cycles, then {args.check_cycles} cycles checked")
    lines += spares
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("XPROP PASS" if not faults else "XPROP FAIL")
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")
    print(f"log {folder / 'sim.log'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
