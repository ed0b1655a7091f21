# ============================================================
# test_stitch_spef.py : parasitics stitched across the hierarchy
# ============================================================

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "stitch_spef.py"

spec = importlib.util.spec_from_file_location("stitch_spef", SCRIPT)
stitch_spef = importlib.util.module_from_spec(spec)
spec.loader.exec_module(stitch_spef)


# ------------------------------------------------------------
# Synthetic views
# ------------------------------------------------------------

def header(design, cap_unit="PF", res_unit="OHM"):
    return f"""*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "test"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 {cap_unit}
*R_UNIT 1 {res_unit}
*L_UNIT 1 HENRY
"""


# A flop takes din and drives an inverter, whose output is dout. The
# flop's output wire couples to the dout wire.
PARTITION_BODY = """
*NAME_MAP
*1 ff
*2 din
*3 dout
*4 inv
*5 n1

*PORTS
din I
dout O

*D_NET *2 {c3}
*CONN
*P din I
*I *1:D I *D DFF
*CAP
1 din {c1}
2 *2:1 {c1}
3 *1:D {c1}
*RES
1 din *2:1 {r10}
2 *2:1 *1:D {r20}
*END

*D_NET *5 {c2}
*CONN
*I *1:Q O *D DFF
*I *4:A I *D INV
*CAP
1 *5:1 {c1}
2 *5:1 *3:1 {c1}
*RES
1 *1:Q *5:1 {r10}
2 *5:1 *4:A {r10}
*END

*D_NET *3 {c2}
*CONN
*P dout O
*I *4:Y O *D INV
*CAP
1 *3:1 {c1}
2 dout {c1}
*RES
1 *4:Y *3:1 {r10}
2 *3:1 dout {r20}
*END
"""

# One buffer feeds din of both places, u_part0 drives a top load and
# u_part1 drives the top's own output port.
TOP_BODY = """
*NAME_MAP
*1 u_part0
*2 u_part1
*3 buf_in
*4 net_a
*5 load
*6 net_b
*7 net_c

*PORTS
din I
dout O

*D_NET din 0.002
*CONN
*P din I
*I *3:A I *D BUF
*CAP
1 din 0.001
2 *3:A 0.001
*RES
1 din *3:A 3
*END

*D_NET *4 0.004
*CONN
*I *3:Y O *D BUF
*I *1:din I *D tiny_part
*I *2:din I *D tiny_part
*CAP
1 *4:1 0.0015
2 *1:din 0.001
3 *2:din 0.001
4 *4:1 *1:dout 0.0005
*RES
1 *3:Y *4:1 4
2 *4:1 *1:din 6
3 *4:1 *2:din 6
*END

*D_NET *6 0.002
*CONN
*I *1:dout O *D tiny_part
*I *5:A I *D BUF
*CAP
1 *1:dout 0.001
2 *6:1 0.001
*RES
1 *1:dout *6:1 9
2 *6:1 *5:A 9
*END

*D_NET *7 0.001
*CONN
*I *2:dout O *D tiny_part
*P dout O
*CAP
1 *2:dout 0.0005
2 dout 0.0005
*RES
1 *2:dout dout 2
*END
"""


def partition_text(cap_unit="PF", res_unit="OHM"):
    cap = {"PF": 1.0, "FF": 1000.0}[cap_unit]
    res = {"OHM": 1.0, "KOHM": 0.001}[res_unit]
    values = {"c1": 0.001 * cap, "c2": 0.002 * cap, "c3": 0.003 * cap, "r10": 10 * res, "r20": 20 * res}
    return header("tiny_part", cap_unit, res_unit) + PARTITION_BODY.format(**{k: f"{v:g}" for k, v in values.items()})


def top_text():
    return header("tiny_top") + TOP_BODY


def run_stitch(tmp_path, partition=None, top=None):
    (tmp_path / "top.spef").write_text(top if top is not None else top_text())
    (tmp_path / "part.spef").write_text(partition if partition is not None else partition_text())
    output = tmp_path / "flat.spef"
    done = subprocess.run(
        [sys.executable, str(SCRIPT), "--top", str(tmp_path / "top.spef"),
         "--partition", str(tmp_path / "part.spef"), "--output", str(output)],
        capture_output=True, text=True)
    return done, output


def load(output):
    reader = stitch_spef.read_spef(str(output))
    spef = next(reader)
    return spef, {net.name: net for net in reader}


def node_name(spef, token):
    head, tail = stitch_spef.split_node(token)
    head = spef.names.get(head, head)
    return head if tail is None else f"{head}:{tail}"


# ------------------------------------------------------------
# Good pair
# ------------------------------------------------------------

def test_every_net_is_written_once(tmp_path):
    done, output = run_stitch(tmp_path)
    assert done.returncode == 0, done.stderr
    spef, nets = load(output)
    names = sorted(node_name(spef, net) for net in nets)
    # The ports' own nets are folded into the top nets they meet.
    assert names == ["din", "net_a", "net_b", "net_c", "u_part0/n1", "u_part1/n1"]
    assert len(spef.names) == len(set(spef.names.values()))


def test_names_resolve_and_no_node_sits_on_a_partition_pin(tmp_path):
    _, output = run_stitch(tmp_path)
    spef, nets = load(output)
    for net in nets.values():
        tokens = [words[1] for words in net.conns]
        tokens += [token for words in net.caps + net.resistors for token in words[1:-1]]
        for token in tokens:
            head, tail = stitch_spef.split_node(token)
            assert not head.startswith("*") or head in spef.names, token
            assert not node_name(spef, token).startswith(("u_part0:", "u_part1:")), token
        assert not any("tiny_part" in words for words in net.conns)


@pytest.mark.parametrize("net, driver, loads", [
    ("net_a", "buf_in:Y", ["u_part0/ff:D", "u_part1/ff:D"]),
    ("net_b", "u_part0/inv:Y", ["load:A"]),
    ("net_c", "u_part1/inv:Y", ["dout"]),
])
def test_boundary_net_is_one_network(tmp_path, net, driver, loads):
    _, output = run_stitch(tmp_path)
    spef, nets = load(output)
    found = next(n for n in nets.values() if node_name(spef, n.name) == net)
    pins = {node_name(spef, words[1]) for words in found.conns}
    assert pins == {driver, *loads}

    # Every pin joins the driver through resistors.
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            node = parent[node]
        return node

    for words in found.resistors:
        parent[root(node_name(spef, words[1]))] = root(node_name(spef, words[2]))
    assert {root(pin) for pin in pins} == {root(driver)}


def test_boundary_net_adds_both_sides(tmp_path):
    _, output = run_stitch(tmp_path)
    spef, nets = load(output)
    net_a = next(n for n in nets.values() if node_name(spef, n.name) == "net_a")
    assert float(net_a.total) == pytest.approx(0.004 + 2 * 0.003)
    assert sum(float(words[-1]) for words in net_a.caps) == pytest.approx(0.004 + 2 * 0.003)
    # The junction carries the top's pin capacitance and the partition's port capacitance.
    junctions = [words for words in net_a.caps if len(words) == 3 and float(words[2]) == pytest.approx(0.002)]
    assert len(junctions) == 2


def test_coupling_follows_the_moved_nodes(tmp_path):
    _, output = run_stitch(tmp_path)
    spef, nets = load(output)
    by_name = {node_name(spef, net.name): net for net in nets.values()}
    coupling = [words for words in by_name["net_a"].caps if len(words) == 4]
    assert [node_name(spef, coupling[0][2]).split(":")[0]] == ["net_b"]
    for place, target in (("u_part0", "net_b"), ("u_part1", "net_c")):
        coupling = [words for words in by_name[f"{place}/n1"].caps if len(words) == 4]
        other = node_name(spef, coupling[0][2])
        assert other.split(":")[0] == target
        # The partner node lies on the boundary net's own network.
        target_nodes = {node_name(spef, token) for words in by_name[target].resistors for token in words[1:3]}
        assert other in target_nodes


def test_partition_units_are_converted(tmp_path):
    _, output = run_stitch(tmp_path)
    spef, nets = load(output)
    reference = {node_name(spef, n.name): n for n in nets.values()}
    done, output = run_stitch(tmp_path, partition=partition_text("FF", "KOHM"))
    assert done.returncode == 0, done.stderr
    spef, nets = load(output)
    converted = {node_name(spef, n.name): n for n in nets.values()}
    for name, net in reference.items():
        assert float(converted[name].total) == pytest.approx(float(net.total))
        for kept, moved in zip(net.caps + net.resistors, converted[name].caps + converted[name].resistors):
            assert float(moved[-1]) == pytest.approx(float(kept[-1]))


# ------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------

def cut_inside_last_net(text):
    return text[:text.rindex("*RES")]


def cut_after_second_net(text):
    return text[:text.rindex("*D_NET")]


@pytest.mark.parametrize("side, change, words", [
    ("partition", cut_inside_last_net, "ends inside net"),
    ("top", cut_inside_last_net, "ends inside net"),
    ("partition", cut_after_second_net, "cut short"),
    ("partition", lambda text: text.replace("2 *3:1 dout", "2 *3:1 dout ohm"), "not understood"),
    ("partition", lambda text: text.replace("1 *3:1 0.001", "1 *3:1 0.001.5"), "not a number"),
    ("partition", lambda text: text.replace("*C_UNIT 1 PF", "*C_UNIT 1 AF"), "unit not understood"),
    ("partition", lambda text: text.replace("*DIVIDER /", "*DIVIDER ."), "*DIVIDER differs"),
    ("partition", lambda text: text.replace("*END\n", "*INDUC\n*END\n", 1), "not understood"),
    ("top", lambda text: text.replace("*2:dout O *D", "*2:dclk O *D"), "has no port dclk"),
    ("top", lambda text: text.replace("*CAP\n1 *4:1", "*CAP\n1 *9:1"), "not in the name map"),
    ("top", lambda text: text.replace("tiny_part", "other_part"), "no instance of tiny_part"),
])
def test_bad_input_fails(tmp_path, side, change, words):
    if side == "partition":
        done, output = run_stitch(tmp_path, partition=change(partition_text()))
    else:
        done, output = run_stitch(tmp_path, top=change(top_text()))
    assert done.returncode == 1
    assert words in done.stderr, done.stderr
    assert not output.exists()
