# ============================================================
# test_gate_checks.py : scan shift and reset runs on a small netlist
# ============================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
NETLIST = CASES / "scan_tiny.v"
CHAINS = CASES / "scan_tiny_chains.txt"
SCAN_ARGS = "--clock clk --hold scan_en=1 --hold test_mode=1"
XPROP_ARGS = "--clock clk:1.0 --reset rst_n --data 'data_out scan_out'"


def run(target, folder, netlist=NETLIST, chains=CHAINS, extra=""):
    arguments = SCAN_ARGS if target == "scan-check" else XPROP_ARGS
    done = subprocess.run(
        ["make", "-s", "--no-print-directory", "-C", str(ROOT), target, "GATE_TOP=scan_tiny",
         f"GATE_NETLIST={netlist}", f"GATE_CHAINS={chains}", f"GATE_OUT={folder}",
         f"GATE_ARGS={arguments} {extra}"],
        capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout + done.stderr


def edited(tmp_path, name, text, changes):
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return path


# ------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------

def test_chains_shift(tmp_path):
    code, output = run("scan-check", tmp_path / "run")
    assert code == 0, output
    assert re.search(r"^chain 0\s+0\s+4\s+4\s+0\s+0\s+0\s+pass", output, re.M), output
    assert re.search(r"^chain 1\s+1\s+3\s+3\s+0\s+0\s+0\s+pass", output, re.M), output
    assert "SCAN SHIFT PASS" in output


def test_swapped_flops_fail(tmp_path):
    # data_reg[0] and data_reg[1] trade places; the chain keeps its
    # length and its output, so only the flops show the fault.
    netlist = edited(tmp_path, "swapped.v", NETLIST.read_text(), [
        (".D(data_in[0]), .SE(scan_en), .SI(valid_n)", ".D(data_in[0]), .SE(scan_en), .SI(data1_n)"),
        (".D(data_in[1]), .SE(scan_en), .SI(data0_n)", ".D(data_in[1]), .SE(scan_en), .SI(valid_n)"),
        (".SE(scan_en), .SI(data1_n), .QN(spare_n)", ".SE(scan_en), .SI(data0_n), .QN(spare_n)"),
    ])
    code, output = run("scan-check", tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert re.search(r"^chain 0\s+0\s+4\s+4\s+2\s+0\s+0\s+FAIL", output, re.M), output
    assert "position 1 (data_reg[0]$_DFF_P_)" in output
    assert "SCAN SHIFT FAIL" in output


def test_broken_link_fails(tmp_path):
    netlist = edited(tmp_path, "broken.v", NETLIST.read_text(), [
        (".SE(scan_en), .SI(gated0_n), .QN(gated1_n)", ".SE(scan_en), .SI(1'b0), .QN(gated1_n)"),
    ])
    code, output = run("scan-check", tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert re.search(r"^chain 1\s+1\s+3\s+none\s.*FAIL", output, re.M), output


def test_clock_gate_without_scan_enable_fails(tmp_path):
    netlist = edited(tmp_path, "gated.v", NETLIST.read_text(), [
        (".ENA(go), .SE(scan_en)", ".ENA(go), .SE(1'b0)"),
    ])
    code, output = run("scan-check", tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert re.search(r"^chain 1\s.*FAIL", output, re.M), output
    assert re.search(r"^chain 0\s.*pass", output, re.M), output


def test_unchained_flop_fails(tmp_path):
    netlist = edited(tmp_path, "stray.v", NETLIST.read_text(), [
        ("endmodule", " SDFHx1_ASAP7_75t_R stray_reg (.CLK(clk), .D(go), .SE(scan_en), .SI(go), .QN());\nendmodule"),
    ])
    code, output = run("scan-check", tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert "1 of 8 flops in the top module are on no chain, such as stray_reg" in output
    assert re.search(r"^chain 0\s.*pass", output, re.M), output


def test_flop_listed_twice_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text(CHAINS.read_text().replace("1 clk 2 true gated_reg_2", "1 clk 2 true gated_reg_0"))
    code, output = run("scan-check", tmp_path / "run", chains=chains)
    assert code != 0, output
    assert "listed more than once, such as gated_reg_0" in output
    assert "flops in the top module are on no chain, such as gated_reg_2" in output


def test_missing_chain_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text("".join(line for line in CHAINS.read_text().splitlines(True) if not line.startswith("1 ")))
    code, output = run("scan-check", tmp_path / "run", chains=chains)
    assert code != 0, output
    assert "no chain on [1]" in output


def test_wrong_length_in_list_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text(CHAINS.read_text().replace("0 clk 3 inverted spare_reg\n0 clk 4 true scan_out[0]",
                                                 "0 clk 3 true scan_out[0]"))
    code, output = run("scan-check", tmp_path / "run", chains=chains)
    assert code != 0, output
    assert re.search(r"^chain 0\s+0\s+3\s+4\s.*FAIL", output, re.M), output


def test_unread_line_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text(CHAINS.read_text().replace("1 clk 1 inverted gated_reg_1", "1 clk 1 gated_reg_1"))
    code, output = run("scan-check", tmp_path / "run", chains=chains)
    assert code != 0, output
    assert "cannot read '1 clk 1 gated_reg_1'" in output


def test_unknown_flop_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text(CHAINS.read_text().replace("gated_reg_1", "gated_reg_9"))
    code, output = run("scan-check", tmp_path / "run", chains=chains)
    assert code != 0, output
    assert "no instance gated_reg_9" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run("scan-check", tmp_path / "run", netlist=tmp_path / "absent.v")
    assert code != 0, output
    assert "no netlist" in output and "SCAN SHIFT FAIL" in output


def test_time_out_fails(tmp_path):
    code, output = run("scan-check", tmp_path / "run", extra="--timeout 0.001")
    assert code != 0, output
    assert "simulation time-out" in output


def test_unread_netlist_fails(tmp_path):
    netlist = edited(tmp_path, "ordered.v", NETLIST.read_text(), [
        ("BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));", "BUFx2_ASAP7_75t_R clock_buffer (clk_root, clk);"),
    ])
    code, output = run("scan-check", tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert "ordered connections" in output


# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# One cluster as the layout inserts it: every input on the tie cell's
# net, every output open.
SPARES = """ wire spare_c000_tie;
 TIELOx1_ASAP7_75t_R spare_c000_tielo (.L(spare_c000_tie));
 NAND2x1_ASAP7_75t_R spare_c000_nand2 (.A(spare_c000_tie), .B(spare_c000_tie));
 SDFHx1_ASAP7_75t_R spare_c000_flop0 (.CLK(spare_c000_tie), .D(spare_c000_tie), .SE(spare_c000_tie),
   .SI(spare_c000_tie));
endmodule"""


def with_spares(tmp_path, changes=()):
    return edited(tmp_path, "spares.v", NETLIST.read_text().replace("endmodule", SPARES), changes)


def test_unused_spare_flop_left_off_chains(tmp_path):
    code, output = run("scan-check", tmp_path / "run", netlist=with_spares(tmp_path))
    assert code == 0, output
    assert "1 unused spare flops on no chain, as tied: 1 in scan_tiny" in output
    assert "SCAN SHIFT PASS" in output


@pytest.mark.parametrize("old, new", [
    ("spare_c000_flop0 (.CLK(spare_c000_tie)", "spare_c000_flop0 (.CLK(clk)"),
    (".D(spare_c000_tie), .SE(spare_c000_tie)", ".D(go), .SE(spare_c000_tie)"),
])
def test_wired_spare_flop_is_checked(tmp_path, old, new):
    # A clock or data input wired by a change makes the spare an
    # ordinary flop, which then belongs on a chain.
    code, output = run("scan-check", tmp_path / "run", netlist=with_spares(tmp_path, [(old, new)]))
    assert code != 0, output
    assert "1 of 8 flops in the top module are on no chain, such as spare_c000_flop0" in output
    assert "unused spare flops" not in output


def test_spare_output_wired_while_tied_is_checked(tmp_path):
    load = ".SI(spare_c000_tie), .QN(spare_q));\n BUFx2_ASAP7_75t_R load (.A(spare_q), .Y());"
    netlist = with_spares(tmp_path, [(".SI(spare_c000_tie));", load)])
    code, output = run("scan-check", tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert "1 of 8 flops in the top module are on no chain, such as spare_c000_flop0" in output
    assert "spare_c000_flop0: output QN drives net spare_q while every input is tied" in output


def test_spares_noted_in_reset_run(tmp_path):
    code, output = run("xprop-check", tmp_path / "run", netlist=with_spares(tmp_path))
    assert code == 0, output
    assert "unused spare cells in scan_tiny: 3, of which 1 flops left unknown by their tied clock" in output


def describe(tmp_path, netlist):
    lefs = [KIT_LEF / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    arguments = ["--top", "scan_tiny", "--netlist", netlist, "--csv", tmp_path / "chains.csv"]
    for lef in lefs:
        arguments += ["--lef", lef]
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_description.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout + done.stderr


def test_description_leaves_out_unused_spares(tmp_path):
    code, output = describe(tmp_path, with_spares(tmp_path))
    assert code == 0, output
    assert "scan_tiny: 2 chains, 7 flops, longest 4; 1 unused spare flops on no chain, as tied" in output


def test_description_fails_on_wired_spare(tmp_path):
    netlist = with_spares(tmp_path, [("SDFHx1_ASAP7_75t_R spare_c000_flop0 (.CLK(spare_c000_tie)",
                                      "SDFHx1_ASAP7_75t_R spare_c000_flop0 (.CLK(clk)")])
    code, output = describe(tmp_path, netlist)
    assert code != 0, output
    assert "1 flops of scan_tiny on no chain, such as spare_c000_flop0" in output


# ------------------------------------------------------------
# Control outputs after reset
# ------------------------------------------------------------

def test_control_known_after_reset(tmp_path):
    code, output = run("xprop-check", tmp_path / "run")
    assert code == 0, output
    assert "control outputs (1 bits): valid" in output
    assert "XPROP PASS" in output


def test_unreset_control_fails(tmp_path):
    netlist = edited(tmp_path, "no_reset.v", NETLIST.read_text(), [
        ("valid_reset (.A(rst_n)", "valid_reset (.A(1'b1)"),
    ])
    code, output = run("xprop-check", tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert "valid unknown from cycle 0 after reset" in output
    assert "XPROP FAIL" in output


def test_xprop_missing_netlist_fails(tmp_path):
    code, output = run("xprop-check", tmp_path / "run", netlist=tmp_path / "absent.v")
    assert code != 0, output
    assert "XPROP FAIL" in output


def test_xprop_unknown_port_fails(tmp_path):
    code, output = run("xprop-check", tmp_path / "run", extra="--hold link_ready=1")
    assert code != 0, output
    assert "no port link_ready" in output
