#!/usr/bin/env python3
# ============================================================
# stitch_spef.py : flat SPEF of the top and its partitions
# ============================================================

import argparse
import re
import sys
from dataclasses import dataclass, field

HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
UNIT_SCALES = {
    "*T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "*C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "*L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
DIRECTIONS = {"I", "O", "B"}
ATTRIBUTE_WIDTHS = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}
INDEX = re.compile(r"\*(\d+)")


class SpefError(Exception):
    pass


@dataclass
class Net:
    name: str
    total: str
    line: int
    conns: list = field(default_factory=list)
    caps: list = field(default_factory=list)
    resistors: list = field(default_factory=list)


@dataclass
class Spef:
    path: str
    header: list = field(default_factory=list)
    keywords: dict = field(default_factory=dict)
    names: dict = field(default_factory=dict)
    ports: list = field(default_factory=list)

    @property
    def design(self):
        return self.keywords["*DESIGN"].strip('"')

    def unit(self, keyword):
        words = self.keywords[keyword].split()
        return float(words[0]) * UNIT_SCALES[keyword][words[1].upper()]


# ------------------------------------------------------------
# Reader
# ------------------------------------------------------------

def split_node(token):
    """Split NAME:SUFFIX at the last delimiter that no backslash escapes."""
    if token.startswith("*"):
        head, colon, tail = token.partition(":")
        return head, (tail if colon else None)
    position = len(token)
    while True:
        position = token.rfind(":", 0, position)
        if position <= 0:
            return token, None
        if token[position - 1] != "\\":
            return token[:position], token[position + 1:]


def check_value(text, where):
    try:
        float(text)
    except ValueError:
        raise SpefError(f"{where}: value '{text}' is not a number") from None


def check_conn(words, where):
    if len(words) < 3 or words[0] not in ("*P", "*I") or words[2] not in DIRECTIONS:
        raise SpefError(f"{where}: connection not understood: {' '.join(words)}")
    position = 3
    while position < len(words):
        width = ATTRIBUTE_WIDTHS.get(words[position])
        if width is None or position + width >= len(words):
            raise SpefError(f"{where}: connection attribute '{words[position]}' not understood")
        position += width + 1


def read_spef(path):
    """Yield the Spef record at the first *D_NET, then every net in turn."""
    spef = Spef(path)
    section = "header"
    net = None
    number = 0
    with open(path, encoding="ascii") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"

            # Header, name map and ports
            if net is None:
                if keyword == "*D_NET":
                    if section != "nets":
                        missing = HEADER_KEYWORDS - set(spef.keywords)
                        if missing:
                            raise SpefError(f"{where}: header lacks {' '.join(sorted(missing))}")
                        yield spef
                    if len(words) != 3:
                        raise SpefError(f"{where}: *D_NET needs a name and a total capacitance")
                    check_value(words[2], where)
                    net = Net(words[1], words[2], number)
                    section = "net"
                elif section == "nets":
                    raise SpefError(f"{where}: line not understood between nets: {line.strip()}")
                elif keyword == "*NAME_MAP" and section == "header":
                    section = "names"
                elif keyword == "*PORTS" and section in ("header", "names"):
                    section = "ports"
                elif section == "header" and keyword in HEADER_KEYWORDS:
                    value = line.split(None, 1)[1].strip() if len(words) > 1 else ""
                    if keyword in UNIT_SCALES:
                        if len(words) != 3 or words[2].upper() not in UNIT_SCALES[keyword]:
                            raise SpefError(f"{where}: unit not understood: {line.strip()}")
                        check_value(words[1], where)
                    spef.header.append(line.rstrip("\n"))
                    spef.keywords[keyword] = value
                elif section == "names" and len(words) == 2 and INDEX.fullmatch(keyword):
                    if keyword in spef.names:
                        raise SpefError(f"{where}: name index {keyword} given twice")
                    spef.names[keyword] = words[1]
                elif section == "ports" and not keyword.startswith("*") and len(words) >= 2 \
                        and words[1] in DIRECTIONS:
                    spef.ports.append(words)
                else:
                    raise SpefError(f"{where}: line not understood in the {section} section: {line.strip()}")
                continue

            # One net
            if keyword in ("*CONN", "*CAP", "*RES"):
                order = ("net", "*CONN", "*CAP", "*RES")
                if len(words) != 1 or order.index(keyword) <= order.index(section):
                    raise SpefError(f"{where}: {keyword} out of place in net {net.name}")
                section = keyword
            elif keyword == "*END":
                if len(words) != 1:
                    raise SpefError(f"{where}: *END not understood")
                yield net
                net = None
                section = "nets"
            elif section == "*CONN":
                check_conn(words, where)
                net.conns.append(words)
            elif section == "*CAP" and len(words) in (3, 4) and keyword.isdigit():
                check_value(words[-1], where)
                net.caps.append(words)
            elif section == "*RES" and len(words) == 4 and keyword.isdigit():
                check_value(words[-1], where)
                net.resistors.append(words)
            else:
                raise SpefError(f"{where}: line not understood in net {net.name}: {line.strip()}")

    if net is not None:
        raise SpefError(f"{path}:{number}: file ends inside net {net.name}")
    if section != "nets":
        raise SpefError(f"{path}:{number}: file holds no net")


def check_ports(spef, port_tokens):
    for words in spef.ports:
        if words[0] not in port_tokens and spef.names.get(words[0], words[0]) not in port_tokens:
            raise SpefError(f"{spef.path}: port {words[0]} is on no net, so the file may be cut short")


def check_names(spef, net):
    tokens = [words[1] for words in net.conns]
    tokens += [token for words in net.caps + net.resistors for token in words[1:-1]]
    for token in [net.name] + tokens:
        head = split_node(token)[0]
        if head.startswith("*") and head not in spef.names:
            raise SpefError(f"{spef.path}:{net.line}: {token} in net {net.name} is not in the name map")


def node_index(tail):
    return int(tail) if tail is not None and tail.isdigit() else None


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------
# Partition
# ------------------------------------------------------------

class Partition:
    def __init__(self, path):
        reader = read_spef(path)
        self.spef = next(reader)
        self.nets = list(reader)
        self.last_index = max((int(key[1:]) for key in self.spef.names), default=0)

        # Port nets and their highest node
        self.port_net = {}
        self.port_token = {}
        self.highest = {}
        for net in self.nets:
            check_names(self.spef, net)
            ports = [words[1] for words in net.conns if words[0] == "*P"]
            if len(ports) > 1:
                raise SpefError(f"{path}:{net.line}: net {net.name} joins ports {' '.join(ports)}")
            if ports:
                name = plain(self.spef.names.get(ports[0], ports[0]))
                self.port_net[name] = net
                self.port_token[name] = ports[0]
            highest = 0
            for words in net.caps + net.resistors:
                for token in words[1:-1]:
                    head, tail = split_node(token)
                    if head == net.name and node_index(tail) is not None:
                        highest = max(highest, int(tail))
            self.highest[net.name] = highest
        check_ports(self.spef, set(self.port_token.values()))
        self.ports = {plain(self.spef.names.get(words[0], words[0])) for words in self.spef.ports}


class Instance:
    """One place of a partition, with its names moved into the top's name space."""

    def __init__(self, partition, path_name, base, divider, scale_c, scale_r):
        self.partition = partition
        self.prefix = path_name + divider
        self.base = base
        self.scale_c = scale_c
        self.scale_r = scale_r
        self.target = {}
        self.bare = {}

    def place_port(self, port, net_token, offset, junction):
        """Move the port's net into net_token, its port node onto the junction."""
        net = self.partition.port_net.get(port)
        if net is not None:
            self.target[net.name] = (net_token, offset)
            self.bare[self.partition.port_token[port]] = junction

    def net_token(self, token):
        if token.startswith("*"):
            return f"*{int(token[1:]) + self.base}"
        return self.prefix + token

    def node(self, token):
        junction = self.bare.get(token)
        if junction is not None:
            return junction
        head, tail = split_node(token)
        target = self.target.get(head)
        if target is not None:
            if node_index(tail) is None:
                raise SpefError(f"{self.partition.spef.path}: node {token} not understood")
            return f"{target[0]}:{target[1] + int(tail)}"
        if tail is None:
            return self.net_token(head)
        return f"{self.net_token(head)}:{tail}"

    def value(self, text, scale):
        return text if scale == 1.0 else f"{float(text) * scale:.6g}"

    def conns(self, net):
        lines = []
        for words in net.conns:
            if words[0] == "*I":
                lines.append(" ".join(["*I", self.node(words[1])] + words[2:]))
        return lines

    def caps(self, net):
        return [[self.node(token) for token in words[1:-1]] + [self.value(words[-1], self.scale_c)]
                for words in net.caps]

    def resistors(self, net):
        return [[self.node(words[1]), self.node(words[2]), self.value(words[3], self.scale_r)]
                for words in net.resistors]


# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

def write_net(out, name, total, conns, caps, resistors):
    out.write(f"*D_NET {name} {total}\n*CONN\n")
    for line in conns:
        out.write(line + "\n")
    out.write("*CAP\n")
    for number, words in enumerate(caps, 1):
        out.write(f"{number} {' '.join(words)}\n")
    out.write("*RES\n")
    for number, words in enumerate(resistors, 1):
        out.write(f"{number} {' '.join(words)}\n")
    out.write("*END\n\n")


def merge_ground_caps(caps):
    """Sum the ground capacitances that two sides give one node."""
    ground = {}
    coupling = []
    for words in caps:
        if len(words) == 2:
            if words[0] in ground:
                ground[words[0]] = [words[0], f"{float(ground[words[0]][1]) + float(words[1]):.6g}"]
            else:
                ground[words[0]] = words
        else:
            coupling.append(words)
    return list(ground.values()) + coupling


# ------------------------------------------------------------
# Stitching
# ------------------------------------------------------------

def stitch(top_path, partition_paths, output_path):
    partitions = {}
    for path in partition_paths:
        partition = Partition(path)
        if partition.spef.design in partitions:
            raise SpefError(f"{path}: a second parasitic file for {partition.spef.design}")
        partitions[partition.spef.design] = partition

    # Top scan: partition pins, highest nodes, name checks
    reader = read_spef(top_path)
    top = next(reader)
    for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        for partition in partitions.values():
            if partition.spef.keywords[keyword] != top.keywords[keyword]:
                raise SpefError(f"{partition.spef.path}: {keyword} differs from the top's")
    if top.keywords["*DELIMITER"] != ":":
        raise SpefError(f"{top_path}: only the delimiter ':' is handled")

    instance_design = {}
    junctions = {}
    highest = {}
    referenced = set()
    top_ports = set()
    top_nets = 0
    for net in reader:
        top_nets += 1
        check_names(top, net)
        for words in net.conns:
            if words[0] == "*P":
                top_ports.add(words[1])
                continue
            design = words[words.index("*D") + 1] if "*D" in words else None
            if design not in partitions:
                continue
            head, pin = split_node(words[1])
            if pin is None:
                raise SpefError(f"{top_path}:{net.line}: pin {words[1]} not understood")
            if instance_design.setdefault(head, design) != design:
                raise SpefError(f"{top_path}:{net.line}: instance {head} given two designs")
            if plain(pin) not in partitions[design].ports:
                raise SpefError(f"{top_path}:{net.line}: {design} has no port {pin}")
            if words[1] in junctions:
                raise SpefError(f"{top_path}:{net.line}: pin {words[1]} is on two nets")
            junctions[words[1]] = net.name
        top_highest = 0
        for words in net.caps + net.resistors:
            for token in words[1:-1]:
                head, tail = split_node(token)
                if head == net.name:
                    if node_index(tail) is not None:
                        top_highest = max(top_highest, int(tail))
                elif tail is not None and not tail.isdigit():
                    referenced.add(token)
        highest[net.name] = top_highest
    check_ports(top, top_ports)
    if not instance_design:
        raise SpefError(f"{top_path}: no instance of {' '.join(partitions)} found")

    # Partition places in the top's name space
    scale_c = {design: p.spef.unit("*C_UNIT") / top.unit("*C_UNIT") for design, p in partitions.items()}
    scale_r = {design: p.spef.unit("*R_UNIT") / top.unit("*R_UNIT") for design, p in partitions.items()}
    base = max((int(key[1:]) for key in top.names), default=0)
    divider = top.keywords["*DIVIDER"]
    instances = {}
    for token, design in sorted(instance_design.items(), key=lambda item: top.names.get(item[0], item[0])):
        instances[token] = Instance(partitions[design], top.names.get(token, token), base, divider,
                                    scale_c[design], scale_r[design])
        base += partitions[design].last_index

    # Junctions and node offsets of the boundary nets
    junction_node = {}
    boundary = {}
    for pin_token, net_token in junctions.items():
        boundary.setdefault(net_token, []).append(pin_token)
    for net_token, pins in boundary.items():
        following = highest[net_token] + 1
        for pin_token in pins:
            head, pin = split_node(pin_token)
            instance = instances[head]
            junction = f"{net_token}:{following}"
            junction_node[pin_token] = junction
            following += 1
            port_net = instance.partition.port_net.get(plain(pin))
            instance.place_port(plain(pin), net_token, following, junction)
            if port_net is not None:
                following += instance.partition.highest[port_net.name] + 1
    stray = [token for token in referenced if split_node(token)[0] in instances and token not in junction_node]
    if stray:
        raise SpefError(f"{top_path}: partition pins {' '.join(sorted(stray)[:5])} are on no net's *CONN")

    # Ports left open in the top keep their own nets
    for token, instance in instances.items():
        for port, net in instance.partition.port_net.items():
            if net.name not in instance.target:
                own = instance.net_token(net.name)
                instance.target[net.name] = (own, 0)
                instance.bare[instance.partition.port_token[port]] = \
                    f"{own}:{instance.partition.highest[net.name] + 1}"

    with open(output_path, "w", encoding="ascii") as out:
        # Header, name map, ports
        out.write("\n".join(top.header) + "\n\n*NAME_MAP\n")
        for key, name in top.names.items():
            out.write(f"{key} {name}\n")
        for instance in instances.values():
            for key, name in instance.partition.spef.names.items():
                out.write(f"*{int(key[1:]) + instance.base} {instance.prefix}{name}\n")
        out.write("\n*PORTS\n")
        for words in top.ports:
            out.write(" ".join(words) + "\n")
        out.write("\n")

        # Top nets, each boundary net joined to its partition sides
        merged = 0
        reader = read_spef(top_path)
        next(reader)
        for net in reader:
            caps = [[junction_node.get(token, token) for token in words[1:-1]] + [words[-1]] for words in net.caps]
            resistors = [[junction_node.get(words[1], words[1]), junction_node.get(words[2], words[2]), words[3]]
                         for words in net.resistors]
            pins = boundary.get(net.name)
            if not pins:
                write_net(out, net.name, net.total, [" ".join(words) for words in net.conns], caps, resistors)
                continue
            merged += 1
            total = float(net.total)
            conns = [" ".join(words) for words in net.conns if words[1] not in junction_node]
            for pin_token in pins:
                head, pin = split_node(pin_token)
                instance = instances[head]
                port_net = instance.partition.port_net.get(plain(pin))
                if port_net is None:
                    continue
                total += float(port_net.total) * instance.scale_c
                conns += instance.conns(port_net)
                caps += instance.caps(port_net)
                resistors += instance.resistors(port_net)
            write_net(out, net.name, f"{total:.6g}", conns, merge_ground_caps(caps), resistors)

        # Partition nets, once per place
        written = 0
        for instance in instances.values():
            for net in instance.partition.nets:
                target = instance.target.get(net.name)
                if target is not None and target[0] != instance.net_token(net.name):
                    continue
                write_net(out, instance.net_token(net.name), instance.value(net.total, instance.scale_c),
                          instance.conns(net), instance.caps(net), instance.resistors(net))
                written += 1

    names = " ".join(instance.prefix.rstrip(divider) for instance in instances.values())
    print(f"stitched {top_nets} top nets, {merged} of them joined to partition ports, "
          f"and {written} partition nets of {len(instances)} places ({names}) into {output_path}")


def main():
    parser = argparse.ArgumentParser(description="Join the top's and the partitions' parasitics into one flat SPEF.")
    parser.add_argument("--top", required=True, help="top level SPEF")
    parser.add_argument("--partition", required=True, action="append", help="partition SPEF, one per design")
    parser.add_argument("--output", required=True, help="flat SPEF to write")
    arguments = parser.parse_args()
    try:
        stitch(arguments.top, arguments.partition, arguments.output)
    except (SpefError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
