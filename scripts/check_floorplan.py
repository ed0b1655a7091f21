#!/usr/bin/env python3
# ============================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import spare_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

# Utilization counts cells, taps and macros over the core. A placed
# design still lacks the tree, hold buffers and repair, so it may lie
# under the target, never over it.
UTILIZATION_TOLERANCE = 0.02
MAX_CHAIN_FLOPS = 600
CHANNEL_WIDTH = 12.0
PIN_TOLERANCE = 1.0

TARGETS = {
    "smw_band": {
        "utilization": 0.53,
        "max_layer": "M6",
        "max_supply_layer": "M6",
        "pin_edges": [("*", "south")],
        "pins_face": "columns",
        "macro": "fakeram7_64x256",
        "macro_count": 8,
        "chains": "BAND_SCAN_CHAINS",
        "lefs": ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram7_64x256.lef"],
    },
    "smw_top": {
        "utilization": None,
        "max_layer": "M7",
        "max_supply_layer": "M9",
        "pin_edges": [
            ("clk", "notch_south"), ("rst_n", "notch_south"), ("ts_*", "notch_south"),
            ("trig_*", "notch_west"),
            ("band0_*", "west"), ("band1_*", "west"), ("band4_*", "west"),
            ("band2_*", "south"), ("band3_*", "south"), ("band5_*", "south"),
            ("band6_*", "south"), ("band7_*", "south"),
            ("rec0_*", "east"), ("rec1_*", "east"),
            ("axi_*", "north"), ("reg_clk", "north"), ("reg_rst_n", "north"), ("irq", "north"),
            ("scan_*", "north"), ("test_mode", "north"),
        ],
        "pins_face": "rows",
        "macro": "smw_band",
        "macro_count": 8,
        "chains": "TOP_SCAN_CHAINS + 8 * BAND_SCAN_CHAINS",
        "lefs": ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram7_64x256.lef", str(ROOT / "build/smw_band/views/smw_band.lef")],
    },
}

# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------

class Library:
    def __init__(self):
        self.layers = []
        self.macros = {}
        self.sites = {}

    def read(self, path):
        text = re.sub(r"#.*", "", Path(path).read_text())
        for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+(\w+)", text, re.M):
            if kind == "ROUTING" and name not in self.layers:
                self.layers.append(name)
        for name, width, height in re.findall(r"^\s*SITE\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            self.sites.setdefault(name, (float(width), float(height)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            directions = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if direction:
                    directions[pin] = direction[1].lower()
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            self.macros[name] = {
                "size": (float(size[1]), float(size[2])) if size else None,
                "class": kind[1] if kind else "",
                "pins": pins,
                "directions": directions,
            }

    def pins_of(self, master):
        """Signal pins of a master by direction, or None."""
        macro = self.macros.get(master)
        return macro["directions"] if macro else None

    def rank(self, layer):
        return self.layers.index(layer) if layer in self.layers else None

    def pin_edge(self, master):
        """The edge of the macro, in its own frame, that holds most of its signal pins."""
        width, height = self.macros[master]["size"]
        votes = defaultdict(int)
        for x, y in self.macros[master]["pins"].values():
            distance = {"west": x, "east": width - x, "south": y, "north": height - y}
            votes[min(distance, key=distance.get)] += 1
        return max(votes, key=votes.get) if votes else None


# DEF orientation of an edge: where each edge of the master lands.
TURNS = {
    "N":  {"north": "north", "south": "south", "east": "east", "west": "west"},
    "S":  {"north": "south", "south": "north", "east": "west", "west": "east"},
    "FN": {"north": "north", "south": "south", "east": "west", "west": "east"},
    "FS": {"north": "south", "south": "north", "east": "east", "west": "west"},
    "W":  {"north": "west", "west": "south", "south": "east", "east": "north"},
    "E":  {"north": "east", "east": "south", "south": "west", "west": "north"},
    "FW": {"north": "east", "east": "north", "south": "west", "west": "south"},
    "FE": {"north": "west", "west": "north", "south": "east", "east": "south"},
}

# ------------------------------------------------------------
# DEF
# ------------------------------------------------------------

class DefError(ValueError):
    pass


COMPONENT_KEYS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
                  "EEQMASTER", "PROPERTY", "MASKSHIFT"}


def component_fault(words):
    if len(words) < 3:
        return "no name and master"
    for j, word in enumerate(words):
        if word != "+":
            continue
        key = words[j + 1] if j + 1 < len(words) else ""
        if key not in COMPONENT_KEYS:
            return f"unknown keyword '{key}'"
        if key in ("PLACED", "FIXED", "COVER"):
            place = words[j + 2:j + 7]
            if (len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in TURNS
                    or not all(re.fullmatch(r"-?\d+", value) for value in place[1:3])):
                return f"no location and orientation after {key}"
    return None


def net_fault(words):
    head = words[2:words.index("+")] if "+" in words else words[2:]
    if len(words) < 2 or len(head) % 4 or any(head[j] != "(" or head[j + 3] != ")" for j in range(0, len(head), 4)):
        return "connections are not all ( INSTANCE PIN ) pairs"
    return None


def statements(text, section, check=None):
    """Statements of a section as word lists. With `check`, a function
    that names the fault of a statement, every part of the section must
    be a statement that it passes, and their number must be the one
    declared."""
    match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        if check:
            raise DefError(f"no {section} section")
        return []
    if not check:
        return [part.split() for part in match.group(2).split(";") if part.strip().startswith("-")]
    found = []
    offset = match.start(2)
    for part in match.group(2).split(";"):
        words = part.split()
        fault = None
        if words:
            fault = "not a statement" if words[0] != "-" else check(words)
        if fault:
            line = text.count("\n", 0, offset + len(part) - len(part.lstrip())) + 1
            raise DefError(f"line {line}: cannot read '{' '.join(words[:12])}': {fault}")
        if words:
            found.append(words)
        offset += len(part) + 1
    if len(found) != int(match.group(1)):
        raise DefError(f"{section} declares {match.group(1)} statements and holds {len(found)}")
    return found


def points(words):
    found, j = [], 0
    while j < len(words):
        if words[j] == "(" and j + 3 < len(words) and words[j + 3] == ")":
            found.append((words[j + 1], words[j + 2]))
            j += 4
        else:
            j += 1
    return found


class Design:
    def __init__(self, path, strict=False):
        text = re.sub(r"#.*", "", Path(path).read_text())
        name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.name = name[1] if name else None
        unit = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not unit:
            raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
        self.dbu = float(unit[1])
        area = re.search(r"DIEAREA\s+(.*?);", text, re.S)
        if not area:
            raise SystemExit(f"{path}: no DIEAREA")
        corners = [(self.um(x), self.um(y)) for x, y in points(area[1].split())]
        if len(corners) == 2:
            (x0, y0), (x1, y1) = corners
            corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = corners

        rows = [line.split() for line in re.findall(r"^\s*ROW\s+([^;]*);", text, re.M)]
        self.rows = rows
        self.components = {}
        for words in statements(text, "COMPONENTS", component_fault if strict else None):
            entry = {"master": words[2], "status": None, "at": None, "orient": None}
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    j = words.index(key)
                    entry["status"] = key
                    entry["at"] = (self.um(words[j + 2]), self.um(words[j + 3]))
                    entry["orient"] = words[j + 5]
            self.components[words[1]] = entry

        self.pins = {}
        for words in statements(text, "PINS", (lambda words: None) if strict else None):
            entry = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "at": None}
            for j, word in enumerate(words):
                if word == "+" and j + 1 < len(words):
                    key = words[j + 1]
                    if key == "NET":
                        entry["net"] = words[j + 2]
                    elif key == "DIRECTION":
                        entry["direction"] = words[j + 2]
                    elif key == "USE":
                        entry["use"] = words[j + 2]
                    elif key == "LAYER":
                        entry["layers"].append(words[j + 2])
                    elif key in ("PLACED", "FIXED", "COVER") and entry["at"] is None:
                        entry["at"] = (self.um(words[j + 3]), self.um(words[j + 4]))
            self.pins[words[1]] = entry

        self.nets = {}
        self.wire_layers = defaultdict(set)
        for words in statements(text, "NETS", net_fault if strict else None):
            head = words[2:words.index("+")] if "+" in words else words[2:]
            self.nets[words[1]] = points(head)
            for j, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    self.wire_layers[words[j + 1]].add(words[1])
        self.supply_layers = defaultdict(set)
        for words in statements(text, "SPECIALNETS"):
            for j, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    self.supply_layers[words[j + 1]].add(words[1])

    def um(self, value):
        return float(value) / self.dbu

    def edges(self):
        """The die's boundary segments, each named by where it lies."""
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        named = []
        for (x0, y0), (x1, y1) in zip(self.die, self.die[1:] + self.die[:1]):
            if x0 == x1:
                name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch_west"
            else:
                name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch_south"
            named.append((name, (x0, y0), (x1, y1)))
        return named

    def edge_of(self, point):
        best = None
        for name, (x0, y0), (x1, y1) in self.edges():
            x = min(max(point[0], min(x0, x1)), max(x0, x1))
            y = min(max(point[1], min(y0, y1)), max(y0, y1))
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best[0]:
                best = (distance, name)
        return best[1] if best and best[0] <= PIN_TOLERANCE else None

    def span_at(self, y):
        """The die's x extent on the horizontal line at y."""
        crossings = sorted(x0 for _, (x0, y0), (x1, y1) in self.edges()
                           if x0 == x1 and min(y0, y1) <= y <= max(y0, y1))
        return (crossings[0], crossings[-1]) if crossings else None

    def height_at(self, x):
        crossings = sorted(y0 for _, (x0, y0), (x1, y1) in self.edges()
                           if y0 == y1 and min(x0, x1) <= x <= max(x0, x1))
        return (crossings[0], crossings[-1]) if crossings else None


# ------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------

def read_settings(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].split()
            if len(words) >= 3 and words[0] == "set":
                values[words[1]] = " ".join(words[2:]).strip("{}")
            if words[:1] == ["set_routing_layers"] and "-signal" in words:
                span = words[words.index("-signal") + 1]
                values["max_routing_layer"] = span.split("-")[-1]
    return values


def package_value(expression):
    text = (ROOT / "rtl/smw_pkg.sv").read_text()
    names = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    for name in re.findall(r"[A-Z_]+", expression):
        if name not in names:
            raise SystemExit(f"rtl/smw_pkg.sv has no {name}")
    return eval(re.sub(r"[A-Z_]+", lambda match: names[match[0]], expression))


# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

def layout_spares(design, library):
    """The spare cells of a layout, each with its state."""
    cells = {name: (entry["master"], {}) for name, entry in design.components.items()}
    outside = set()
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                outside.add(net)
            elif instance in cells:
                cells[instance][1][pin] = net
    return spare_cells.classify(cells, library.pins_of, outside)


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def skip(self, name, text):
        print(f"SKIP  {name:<16} {text}")
        self.skipped += 1

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box(design, library, name):
    entry = design.components[name]
    width, height = library.macros[entry["master"]]["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = entry["at"]
    return x, y, x + width, y + height


def check_utilization(report, design, library, target, settings, routed):
    if target is None:
        report.skip("utilization", "the top has no utilization target; its channels are checked instead")
        return
    if not design.rows:
        report.item("utilization", False, "cannot measure: the DEF has no rows")
        return
    area = sum(library.macros[entry["master"]]["size"][0] * library.macros[entry["master"]]["size"][1]
               for entry in design.components.values())
    xs, ys, tops = [], [], []
    for words in design.rows:
        if words[1] not in library.sites:
            report.item("utilization", False, f"cannot measure: no LEF for site {words[1]}")
            return
        x, y = design.um(words[2]), design.um(words[3])
        count, step = int(words[6]), design.um(words[10])
        xs += [x, x + count * step]
        ys.append(y)
        tops.append(y + library.sites[words[1]][1])
    core = (max(xs) - min(xs)) * (max(tops) - min(ys))
    measured = area / core
    planned = settings.get("planned_utilization")
    text = f"{100 * measured:.1f}% of the core, target {100 * target:.0f}%"
    ok = measured <= target + UTILIZATION_TOLERANCE
    if routed:
        ok = abs(measured - target) <= UTILIZATION_TOLERANCE
    if planned is None:
        ok, text = False, text + "; the flow's settings give no planned_utilization"
    elif abs(float(planned) - target) > UTILIZATION_TOLERANCE / 2:
        ok, text = False, text + f"; the flow plans {100 * float(planned):.1f}%"
    report.item("utilization", ok, text)


def check_keepouts(report, design, library, macro, settings):
    halo = settings.get("macro_halo", settings.get("partition_halo"))
    if halo is None:
        report.item("keepouts", False, "the flow's settings give no macro_halo or partition_halo")
        return
    halo = float(halo)
    macros = [name for name, entry in design.components.items() if entry["master"] == macro]
    inside = []
    for name in macros:
        x0, y0, x1, y1 = box(design, library, name)
        x0, y0, x1, y1 = x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3
        for other, entry in design.components.items():
            kind = library.macros.get(entry["master"], {}).get("class")
            if other in macros or kind == "BLOCK" or entry["at"] is None or kind.startswith("COVER"):
                continue
            u0, v0, u1, v1 = box(design, library, other)
            if u0 < x1 and x0 < u1 and v0 < y1 and y0 < v1:
                inside.append(other)
    report.item("keepouts", halo > 0 and not inside,
                f"{len(inside)} cells inside the {halo:g} um halo of {len(macros)} macros" + (f", such as {', '.join(inside[:3])}" if inside else ""))


def check_pin_sides(report, design, rules):
    wrong, unplaced, loose = [], [], []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        wanted = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(base, pattern)), None)
        if wanted is None:
            loose.append(name)
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        found = design.edge_of(pin["at"])
        if found != wanted:
            wrong.append(f"{name} on {found or 'no edge'}, not {wanted}")
    ok = not (wrong or unplaced or loose)
    text = f"{len(design.pins)} pins"
    for what, names in (("on the wrong edge", wrong), ("unplaced", unplaced), ("in no edge rule", loose)):
        if names:
            text += f"; {len(names)} {what}: {', '.join(names[:3])}"
    report.item("pin_sides", ok, text if not ok else text + ", each on its edge")


def check_orientation(report, design, library, macro, count, facing):
    names = [name for name, entry in design.components.items() if entry["master"] == macro]
    if macro not in library.macros:
        report.item("orientation", False, f"no LEF for {macro}")
        return
    if len(names) != count:
        report.item("orientation", False, f"{len(names)} instances of {macro}, {count} planned")
        return
    unplaced = [name for name in names if design.components[name]["at"] is None]
    if unplaced:
        report.item("orientation", False, f"{len(unplaced)} of {count} x {macro} unplaced, such as {unplaced[0]}")
        return
    own = library.pin_edge(macro)
    boxes = {name: box(design, library, name) for name in names}
    wrong = []
    if facing == "columns":
        middle = sum((b[0] + b[2]) / 2 for b in boxes.values()) / len(boxes)
        for name, (x0, y0, x1, y1) in boxes.items():
            wanted = "east" if (x0 + x1) / 2 < middle else "west"
            edge = TURNS[design.components[name]["orient"]][own]
            if edge != wanted:
                wrong.append(f"{name} ({design.components[name]['orient']}) faces {edge}")
        west = sum(1 for b in boxes.values() if (b[0] + b[2]) / 2 < middle)
        if west != count // 2:
            wrong.append(f"{west} of {count} in the west column")
    else:
        middle = sum((b[1] + b[3]) / 2 for b in boxes.values()) / len(boxes)
        for name, (x0, y0, x1, y1) in boxes.items():
            wanted = "north" if (y0 + y1) / 2 < middle else "south"
            edge = TURNS[design.components[name]["orient"]][own]
            if edge != wanted:
                wrong.append(f"{name} ({design.components[name]['orient']}) faces {edge}")
    report.item("orientation", not wrong, f"{count} x {macro}, pins on their {own} edge" +
                (f"; {len(wrong)} wrong: {', '.join(wrong[:3])}" if wrong else ", each facing the datapath"))


def check_channels(report, design, library, macro):
    names = [name for name, entry in design.components.items() if entry["master"] == macro and entry["at"]]
    if not names:
        report.item("channels", False, f"no placed instance of {macro}")
        return
    boxes = sorted((box(design, library, name), name) for name in names)
    middle = sum((b[1] + b[3]) / 2 for b, _ in boxes) / len(boxes)
    widest = []
    for south in (True, False):
        row = sorted(b for b, _ in boxes if ((b[1] + b[3]) / 2 < middle) == south)
        if not row:
            continue
        span = design.span_at((row[0][1] + row[0][3]) / 2)
        gaps = [row[0][0] - span[0]] + [b[0] - a[2] for a, b in zip(row, row[1:])] + [span[1] - row[-1][2]]
        for b in row:
            low, high = design.height_at((b[0] + b[2]) / 2)
            gaps.append(b[1] - low if south else high - b[3])
        widest.append(max(gaps))
    report.item("channels", max(widest) <= CHANNEL_WIDTH + 1e-6,
                f"widest channel {max(widest):.1f} um, at most {CHANNEL_WIDTH:g} um")


def check_layers(report, design, library, settings, max_layer, max_supply):
    if not library.layers:
        report.item("layers", False, "the technology LEF names no routing layer")
        return
    problems = []
    flow_layer = settings.get("max_routing_layer")
    if flow_layer is None:
        problems.append("the flow's settings give no max_routing_layer or set_routing_layers -signal")
    elif library.rank(flow_layer) is None or library.rank(flow_layer) > library.rank(max_layer):
        problems.append(f"the flow routes to {flow_layer}")
    top = library.rank(max_layer)
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            if library.rank(layer) is None or library.rank(layer) > top:
                problems.append(f"pin {name} on {layer}")
    for layer, nets in design.wire_layers.items():
        if library.rank(layer) is not None and library.rank(layer) > top:
            problems.append(f"{len(nets)} signal nets on {layer}")
    for layer, nets in design.supply_layers.items():
        if library.rank(layer) is not None and library.rank(layer) > library.rank(max_supply):
            problems.append(f"supply on {layer}")
    report.item("layers", not problems, f"signals up to {max_layer}, supplies up to {max_supply}" +
                (f"; {len(problems)} faults: {'; '.join(problems[:3])}" if problems else ""))


def check_chains(report, design, library, expected):
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                loads[net].append(("PIN", pin))
            else:
                pins_of[instance][pin] = net
                loads[net].append((instance, pin))

    def master(instance):
        return design.components.get(instance, {}).get("master", "")

    def is_flop(instance):
        return re.match(r"S?DFF|SDF", master(instance)) is not None

    def next_stage(net, depth=0):
        """The chain's next scan input, block pin or scan output behind net, through buffers."""
        found = [(instance, pin) for instance, pin in loads[net]
                 if (pin == "SI" and master(instance).startswith("SDF"))
                 or (instance == "PIN" and pin.startswith("scan_out"))
                 or (library.macros.get(master(instance), {}).get("class") == "BLOCK" and pin.startswith("scan_in"))]
        if found or depth > 4:
            return found
        for instance, pin in loads[net]:
            if pin == "A" and re.match(r"(BUF|INV|HB)", master(instance)) and "Y" in pins_of[instance]:
                found += next_stage(pins_of[instance]["Y"], depth + 1)
        return found

    inputs = sorted((name for name in design.pins if name.startswith("scan_in")), key=lambda n: int(re.sub(r"\D", "", n) or 0))
    outputs = [name for name in design.pins if name.startswith("scan_out")]
    faults, lengths, chained = [], [], set()
    for port in inputs:
        net, flops, seen = design.pins[port]["net"], 0, set()
        while True:
            found = next_stage(net) if net else []
            if len(found) != 1:
                faults.append(f"{port} " + (f"forks at net {net}" if found else f"stops at net {net}"))
                break
            instance, pin = found[0]
            if instance == "PIN":
                lengths.append(flops)
                break
            if instance in seen:
                faults.append(f"{port} loops at {instance}")
                break
            seen.add(instance)
            if pin == "SI":
                flops += 1
                chained.add(instance)
                net = pins_of[instance].get("QN", pins_of[instance].get("Q"))
            else:
                net = pins_of[instance].get(pin.replace("scan_in", "scan_out"))
    # Unused spare flops have a tied clock and belong on no chain.
    spares = spare_cells.unused_flops(layout_spares(design, library))
    flops = [name for name in design.components if is_flop(name) and name not in spares]
    unchained = [name for name in flops if name not in chained]
    longest = max(lengths, default=0)
    ok = (not faults and not unchained and len(inputs) == len(outputs) == expected == len(lengths) and longest <= MAX_CHAIN_FLOPS)
    text = f"{len(lengths)} chains of {len(inputs)} scan inputs and {len(outputs)} outputs, {expected} planned; longest {longest} flops"
    if faults:
        text += f"; {len(faults)} broken: {', '.join(faults[:3])}"
    if unchained:
        text += f"; {len(unchained)} of {len(flops)} flops in no chain, such as {unchained[0]}"
    if spares:
        text += f"; {len(spares)} unused spare flops left out"
    report.item("chains", ok, text)


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", action="append", default=[], help="flow Tcl files with set NAME VALUE lines")
    parser.add_argument("--lef", action="append", default=[], help="LEF in place of the kit's and the level's own")
    parser.add_argument("--routed", action="store_true", help="hold utilization to the target itself, not below it")
    parser.add_argument("--only", help="comma-separated checks to run; the others are reported as skipped")
    args = parser.parse_args()

    target = TARGETS[args.level]
    library = Library()
    for path in args.lef or [name if os.path.isabs(name) else KIT_LEF / name for name in target["lefs"]]:
        if not Path(path).exists():
            sys.exit(f"FAIL  no such LEF: {path}")
        library.read(path)
    for path in args.settings:
        if not Path(path).exists():
            sys.exit(f"FAIL  no such settings file: {path}")
    settings = read_settings(args.settings)
    design = Design(args.def_file)

    report = Report()
    unknown = sorted({entry["master"] for entry in design.components.values()} - library.macros.keys())
    report.item("views", not unknown, f"{len(design.components)} instances" +
                (f"; no LEF for {', '.join(unknown[:5])}" if unknown else ", each master in the LEFs"))
    design.components = {name: entry for name, entry in design.components.items() if entry["master"] not in unknown}
    checks = {
        "utilization": lambda: check_utilization(report, design, library, target["utilization"], settings, args.routed),
        "keepouts": lambda: check_keepouts(report, design, library, target["macro"], settings),
        "pin_sides": lambda: check_pin_sides(report, design, target["pin_edges"]),
        "orientation": lambda: check_orientation(report, design, library, target["macro"], target["macro_count"], target["pins_face"]),
        "channels": lambda: check_channels(report, design, library, target["macro"]),
        "layers": lambda: check_layers(report, design, library, settings, target["max_layer"], target["max_supply_layer"]),
        "chains": lambda: check_chains(report, design, library, package_value(target["chains"])),
    }
    if args.level != "smw_top":
        del checks["channels"]
    chosen = args.only.split(",") if args.only else list(checks)
    unknown = [name for name in chosen if name not in checks]
    if unknown:
        sys.exit(f"FAIL  no such check: {', '.join(unknown)}")
    for name, run in checks.items():
        if name in chosen:
            run()
        else:
            report.skip(name, "left out by --only")
    print(f"{report.passed} passed, {report.failed} failed, {report.skipped} skipped")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
