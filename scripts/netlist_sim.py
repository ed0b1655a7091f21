# ============================================================
# netlist_sim.py : netlist reading and gate-level run helpers
# ============================================================

import os
import re
import shlex
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

import spare_cells

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
RVT_SUFFIX = "_ASAP7_75t_R"
OTHER_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


class NetlistError(Exception):
    pass


@dataclass
class Port:
    name: str
    direction: str
    msb: int = None
    lsb: int = None

    @property
    def width(self):
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1

    def bits(self):
        if self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{self.name}[{index}]" for index in range(self.msb, self.lsb + step, step)]


@dataclass
class Instance:
    master: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)


# ------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain_name(token):
    """An escaped identifier without its backslash."""
    return token[1:] if token.startswith("\\") else token


def read_statement(tokens, start):
    end = start
    depth = 0
    while end < len(tokens):
        if tokens[end] in "({":
            depth += 1
        elif tokens[end] in ")}":
            depth -= 1
        elif tokens[end] == ";" and depth == 0:
            return tokens[start:end], end + 1
        end += 1
    raise NetlistError(f"statement from '{' '.join(tokens[start:start + 6])}' has no end")


def parse_range(words):
    if len(words) >= 5 and words[0] == "[" and words[2] == ":" and words[4] == "]":
        return int(words[1]), int(words[3]), words[5:]
    return None, None, words


def parse_instance(words):
    master = words[0]
    rest = words[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, word in enumerate(rest[1:], 1):
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                rest = rest[index + 1:]
                break
    if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
        raise NetlistError(f"cannot read statement '{' '.join(words[:8])}'")
    name = plain_name(rest[0])
    pins = {}
    body = rest[2:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError(f"instance {name}: ordered connections are not read")
        pin = body[index + 1]
        depth = 0
        value = []
        cursor = index + 2
        while True:
            word = body[cursor]
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                break
            if cursor > index + 2:
                value.append(word)
            cursor += 1
        pins[pin] = " ".join(value)
        index = cursor + 1
    return Instance(master, name, pins)


def read_netlist(paths):
    """Modules of structural Verilog files. Any statement that is not a
    port, wire, assign or named-pin instance is an error."""
    modules = {}
    for path in paths:
        tokens = tokens_of(Path(path).read_text())
        cursor = 0
        module = None
        while cursor < len(tokens):
            if tokens[cursor] == "endmodule":
                if module is None:
                    raise NetlistError(f"{path}: endmodule outside a module")
                modules[module.name] = module
                module = None
                cursor += 1
                continue
            words, cursor = read_statement(tokens, cursor)
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                module = Module(plain_name(words[1]))
            elif module is None:
                raise NetlistError(f"{path}: '{' '.join(words[:6])}' outside a module")
            elif keyword in ("input", "output", "inout"):
                msb, lsb, names = parse_range(words[1:])
                if names and names[0] in ("wire", "logic", "reg"):
                    msb, lsb, names = parse_range(names[1:])
                for name in names:
                    if name != ",":
                        module.ports[plain_name(name)] = Port(plain_name(name), keyword, msb, lsb)
            elif keyword in ("wire", "assign", "supply0", "supply1", "tri"):
                continue
            else:
                module.instances.append(parse_instance(words))
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def connection_bits(value):
    """Bit names of a pin connection, most significant first; None for a
    constant bit."""
    text = value.replace(" ", "")
    if text.startswith("{") and text.endswith("}"):
        parts = split_top(text[1:-1])
    else:
        parts = [text]
    bits = []
    for part in parts:
        if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", part):
            width = int(part.split("'")[0] or 1)
            bits += [None] * width
        elif part:
            bits.append(part.lstrip("\\"))
    return bits


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += char == "{"
        depth -= char == "}"
        if char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


# ------------------------------------------------------------
# Cell models
# ------------------------------------------------------------

def kit_model_files():
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        raise NetlistError(f"no cell models in {KIT_MODELS}")
    return files


def module_headers(paths):
    """Port declarations of each module in plain Verilog model files."""
    headers = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            name, order, body = match.groups()
            declarations = re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M)
            headers[name] = ([word.strip() for word in order.split(",") if word.strip()], declarations)
    return headers


def model_files(modules, top, extra_models, folder):
    """Kit models, the project's own models, and a file of wrappers that
    give the LVT and SLVT cells the function of their RVT twins."""
    kit = kit_model_files()
    headers = module_headers(kit)
    own = set()
    for path in extra_models:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

    used = set()
    connected = set()
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for instance in modules[name].instances:
            if instance.master in modules:
                pending.append(instance.master)
            else:
                used.add(instance.master)
                if instance.pins:
                    connected.add(instance.master)

    wrappers = []
    missing = []
    for master in sorted(used):
        if master in headers or master in own:
            continue
        if master not in connected:
            # Taps, fillers and decaps have no pins and no model.
            wrappers.append(f"module {master} ();\nendmodule\n")
            continue
        twin = None
        for suffix in OTHER_SUFFIXES:
            if master.endswith(suffix):
                twin = master[: -len(suffix)] + RVT_SUFFIX
        if twin not in headers:
            missing.append(master)
            continue
        order, declarations = headers[twin]
        lines = [f"module {master} ({', '.join(order)});"]
        lines += [f"  {direction} {names.strip()};" for direction, names in declarations]
        connections = ", ".join(f".{pin}({pin})" for pin in order)
        lines += [f"  {twin} rvt ({connections});", "endmodule", ""]
        wrappers.append("\n".join(lines))
    if missing:
        raise NetlistError(f"no model for {len(missing)} cells, such as {', '.join(missing[:5])}")

    wrapper_file = Path(folder) / "vt_wrappers.v"
    wrapper_file.write_text("`timescale 1ns / 1ps\n\n" + "\n".join(wrappers))
    return kit + [Path(path) for path in extra_models] + [wrapper_file]


# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

def cell_pins(modules, extra_models=()):
    """A function giving the signal pins of a master by direction, from
    the kit's models (LVT and SLVT cells through their RVT twins), the
    given models and the netlists' own modules."""
    table = {}
    for name, (_, declarations) in module_headers(kit_model_files() + [Path(path) for path in extra_models]).items():
        pins = {}
        for direction, names in declarations:
            for pin in names.split(","):
                pins[pin.strip()] = direction
        table[name] = pins

    def pins_of(master):
        if master in modules:
            return {port.name: port.direction for port in modules[master].ports.values()}
        if master in table:
            return table[master]
        for suffix in OTHER_SUFFIXES:
            if master.endswith(suffix):
                return table.get(master[: -len(suffix)] + RVT_SUFFIX)
        return None

    return pins_of


def spare_states(modules, name, pins_of):
    """The spare cells of one module, each with its state."""
    module = modules[name]
    cells = {}
    for instance in module.instances:
        connected = {}
        for pin, value in instance.pins.items():
            bits = connection_bits(value)
            if len(bits) == 1:
                connected[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connected[f"{pin}[{len(bits) - 1 - index}]"] = bit
        cells[instance.name] = (instance.master, connected)
    outside = {bit for port in module.ports.values() for bit in port.bits()}
    return spare_cells.classify(cells, pins_of, outside)


# ------------------------------------------------------------
# Simulator run
# ------------------------------------------------------------

def run_simulator(command, top, sources, include_dir, folder, timeout):
    """Runs the simulator command, in which {top} and {files} stand for
    the bench's module and the list of sources. Returns the exit code,
    or None after a time-out, and the log's text."""
    folder = Path(folder)
    file_list = folder / "files.f"
    lines = [f"+incdir+{Path(include_dir).resolve()}"] + [str(Path(source).resolve()) for source in sources]
    file_list.write_text("\n".join(lines) + "\n")
    words = [word.format(top=top, files=file_list) for word in shlex.split(command)]
    (folder / "command.sh").write_text(shlex.join(words) + "\n")
    log_path = folder / "sim.log"
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = None
        except FileNotFoundError as error:
            log.write(f"{error}\n")
            code = 127
    return code, log_path.read_text(errors="replace")


def verilog_name(name):
    """A hierarchical name part, escaped where it is no plain identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "
