# ============================================================
# test_power.py : activity, power, cell and IR scripts
# ============================================================

import csv
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
sys.path.insert(0, str(SCRIPTS))

import netlist_sim as ns  # noqa: E402
import power_activity as pa  # noqa: E402
import power_report as pr  # noqa: E402

NETLISTS = [CASES / "power_top.v", CASES / "power_band.v"]
SRAM = "u_ring.g_bank[0].u_low.u_macro"


def script(name, *arguments):
    done = subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)
    return done.returncode, done.stdout + done.stderr


def pin_file(tmp_path):
    modules = ns.read_netlist(NETLISTS)
    path = tmp_path / "pins.saif"
    pa.pin_saif(CASES / "power_nets.saif", modules, "smw_top", "smw_tb/dut", path)
    return path


# ------------------------------------------------------------
# Activity
# ------------------------------------------------------------

def test_window_difference(tmp_path):
    later = (CASES / "power_nets.saif").read_text()
    earlier = later.replace("(DURATION 100000)", "(DURATION 40000)").replace("(TC 200)", "(TC 80)")
    (tmp_path / "later.saif").write_text(later)
    (tmp_path / "earlier.saif").write_text(earlier)
    pa.difference(tmp_path / "later.saif", tmp_path / "earlier.saif", tmp_path / "window.saif")
    window = (tmp_path / "window.saif").read_text()
    assert "(DURATION 60000)" in window
    assert "(clk (T0 0) (T1 0) (TX 0) (TC 120))" in window


def test_window_difference_fails_on_other_nets(tmp_path):
    later = (CASES / "power_nets.saif").read_text()
    (tmp_path / "later.saif").write_text(later)
    earlier = later.replace("(DURATION 100000)", "(DURATION 40000)")
    (tmp_path / "earlier.saif").write_text(earlier.replace("(stream_0 ", "(stream_9 "))
    with pytest.raises(pa.ActivityError, match="differs"):
        pa.difference(tmp_path / "later.saif", tmp_path / "earlier.saif", tmp_path / "window.saif")


def test_window_difference_fails_on_negative_count(tmp_path):
    later = (CASES / "power_nets.saif").read_text()
    (tmp_path / "later.saif").write_text(later)
    earlier = later.replace("(DURATION 100000)", "(DURATION 40000)")
    (tmp_path / "earlier.saif").write_text(earlier.replace("(TC 200)", "(TC 201)"))
    with pytest.raises(pa.ActivityError, match="gives TC -1"):
        pa.difference(tmp_path / "later.saif", tmp_path / "earlier.saif", tmp_path / "window.saif")


def test_window_difference_fails_on_short_file(tmp_path):
    later = (CASES / "power_nets.saif").read_text()
    earlier = later.replace("(DURATION 100000)", "(DURATION 40000)")
    (tmp_path / "later.saif").write_text(later)
    (tmp_path / "earlier.saif").write_text(earlier.rsplit("\n", 3)[0] + "\n")
    with pytest.raises(pa.ActivityError, match="differ in length"):
        pa.difference(tmp_path / "later.saif", tmp_path / "earlier.saif", tmp_path / "window.saif")


def test_window_line():
    log = "BENCH PASS\nPOWER window release=21.000 first=449.500 last=6689.500 end=7748.000 beats=6240 period=1.000\n"
    window = pa.read_window(log, 1.0)
    assert (window["from_ns"], window["to_ns"]) == (449.5, 6690.5)
    with pytest.raises(pa.ActivityError, match="clock ran at 2"):
        pa.read_window(log.replace("period=1.000", "period=2.000"), 1.0)
    with pytest.raises(pa.ActivityError, match="0 window lines"):
        pa.read_window("BENCH PASS\n", 1.0)


def test_failed_bench_is_refused():
    window = "POWER window release=21.000 first=345.500 last=3335.500 end=4222.000 beats=1560 period=1.000\n"
    watchdog = "ERROR cycle 4201: watchdog expired in test partial\nBENCH FAIL watchdog\n" + window
    assert pa.check_passed("BENCH PASS\n" + window, "run") is None
    with pytest.raises(pa.ActivityError):
        pa.check_passed(watchdog, "run")
    assert "watchdog" in pa.check_passed(watchdog, "run", late_watchdog=True)
    with pytest.raises(pa.ActivityError):
        pa.check_passed("ERROR cycle 9: word 3 wrong\n" + watchdog, "run", late_watchdog=True)


def test_pins_take_their_net_activity(tmp_path):
    text = pin_file(tmp_path).read_text()
    assert "(INSTANCE u_ring\\.g_bank\\[0\\]\\.u_low\\.u_macro\n(NET\n(clk " in text
    assert "(rd_out\\[1\\] (T0 90000) (T1 10000) (TX 0) (TC 4))" in text
    assert "(ce_in (T0 75000) (T1 25000) (TX 0) (TC 10))" in text


def test_pins_need_every_scope(tmp_path):
    text = (CASES / "power_nets.saif").read_text().replace("(INSTANCE u_band0", "(INSTANCE u_band9")
    (tmp_path / "nets.saif").write_text(text)
    with pytest.raises(pa.ActivityError, match="no nets in scope smw_tb/dut/u_band0"):
        pa.pin_saif(tmp_path / "nets.saif", ns.read_netlist(NETLISTS), "smw_top", "smw_tb/dut", tmp_path / "pins.saif")


def test_activity_run_fails_without_netlist(tmp_path):
    code, output = script("power_activity.py", "--test", "idle", "--design", ROOT / "designs/smw_top.json",
                          "--netlist", tmp_path / "missing.v", "--simulator", "true", "--out", tmp_path / "run")
    assert code == 1 and "ACTIVITY FAIL idle: no file" in output, output


# ------------------------------------------------------------
# Power report
# ------------------------------------------------------------

def groups(cells_mw, macro_mw=0.0):
    table = {name: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
             for name in pr.GROUPS}
    table["Combinational"]["total"] = cells_mw * 1e-3
    table["Macro"]["total"] = macro_mw * 1e-3
    table["Total"]["total"] = (cells_mw + macro_mw) * 1e-3
    return table


def power_runs(tmp_path, milliwatts):
    pins = pin_file(tmp_path)
    for test, (top_mw, band_mw) in milliwatts.items():
        for level, name, value in (("top", "dut", top_mw), ("band", "u_band0", band_mw)):
            folder = tmp_path / test / level
            folder.mkdir(parents=True)
            (folder / f"{name}.json").write_text(json.dumps(groups(value, 20.0)))
            (folder / f"{name}.annotation").write_text("saif        100\nunannotated     0\n")
            (folder / f"{name}_spares.json").write_text("[]\n")
            (folder / "parasitics.txt").write_text("estimated from placement\n")
        activity = tmp_path / "activity" / test
        activity.mkdir(parents=True)
        (activity / f"{test}.saif").write_text(pins.read_text())
        (activity / f"{test}.json").write_text(json.dumps({"from_ns": 0.0, "to_ns": 100.0, "kind": "hand"}))
    return tmp_path


def report(folder, band=CASES / "power_band.v"):
    arguments = ["--runs", folder, "--band-netlist", band, "--top-netlist", NETLISTS[0],
                 "--scope", "smw_tb/dut/u_band0", "--out", folder / "report"]
    for test in ("workload", "idle", "partial"):
        arguments += ["--test", test]
    return script("power_report.py", *arguments)


def test_report_ratios(tmp_path):
    code, output = report(power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 0.2), "partial": (3.0, 2.0)}))
    assert code == 0, output
    assert "idle/full standard-cell power      12.00%   limit 15%   met" in output
    assert "partial/full standard-cell power   50.00%   limit 58%   met" in output
    # Enable high a quarter of the time: 5 x 0.25 + 0.1 x 0.75 mW
    figures = json.loads((tmp_path / "report" / "power.json").read_text())
    assert figures["workload"]["srams"]["u_band0"][SRAM]["watts"] == pytest.approx(1.325e-3)
    assert (tmp_path / "report" / "top_instances.txt").read_text().split() == ["u_band0", "5.325000e-03"]


def test_report_random_streams(tmp_path):
    folder = power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 0.2), "partial": (3.0, 2.0)})
    for test in ("workload", "idle", "partial"):
        for level, name, saif, random in (("top", "dut", 0.1, 0.4), ("band", "u_band0", 0.05, 0.2)):
            for kind, watts in (("", saif), ("_random", random)):
                rows = [{"name": "cell", "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": watts * 1e-3}]
                (folder / test / level / f"{name}_streams{kind}.json").write_text(json.dumps(rows))
    code, output = report(folder)
    # 1.2 mW idle and 0.45 mW more with random samples, against 10 mW,
    # or 10.45 mW with random samples at full load too
    assert code == 1, output
    assert "idle/full, streams at 0.5 in both  15.79%   limit 15%   MISSED" in output
    assert "idle/full, streams at 0.5 in idle  16.50%   not judged" in output


def test_report_fails_over_idle_limit(tmp_path):
    code, output = report(power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 1.0), "partial": (3.0, 2.0)}))
    assert code == 1 and "MISSED" in output and "POWER FAIL targets missed" in output


def test_report_fails_on_unread_annotation(tmp_path):
    folder = power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 0.2), "partial": (3.0, 2.0)})
    (folder / "idle" / "band" / "u_band0.annotation").write_text("saif        100\nunannotated    many\n")
    code, output = report(folder)
    assert code == 2 and "cannot read line 'unannotated    many'" in output


def test_report_fails_on_missing_activity(tmp_path):
    folder = power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 0.2), "partial": (3.0, 2.0)})
    (folder / "partial" / "top" / "dut.json").unlink()
    code, output = report(folder)
    assert code == 2 and "no power report" in output


# One spare cluster in the partition: every input on its tie cell's
# net, every output open
SPARES = """  wire spare_c000_tie;
  TIELOx1_ASAP7_75t_R spare_c000_tielo (.L(spare_c000_tie));
  INVx1_ASAP7_75t_R spare_c000_inv0 (.A(spare_c000_tie));
  DFFHQNx1_ASAP7_75t_R spare_c000_flop0 (.CLK(spare_c000_tie), .D(spare_c000_tie));
endmodule"""


def spare_band(tmp_path, changes=()):
    text = NETLISTS[1].read_text().replace("endmodule", SPARES)
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / "spare_band.v"
    path.write_text(text)
    return path


def spare_report(folder, names):
    rows = [{"name": name, "internal": 0.0, "switching": 0.0, "leakage": leakage, "total": leakage}
            for name, leakage in names.items()]
    for test in ("workload", "idle", "partial"):
        (folder / test / "band" / "u_band0_spares.json").write_text(json.dumps(rows))


def test_report_spare_leakage(tmp_path):
    folder = power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 0.2), "partial": (3.0, 2.0)})
    for test in ("workload", "idle", "partial"):
        path = folder / test / "band" / "u_band0.json"
        power = json.loads(path.read_text())
        power["Total"]["leakage"] = 2e-6
        path.write_text(json.dumps(power))
    spare_report(folder, {"spare_c000_tielo": 1e-10, "spare_c000_inv0": 2e-10, "spare_c000_flop0": 3e-10})
    code, output = report(folder, spare_band(tmp_path))
    assert code == 0, output
    # 0.6 nW of 2 uW of cell leakage
    assert "smw_band, 1 copies                 3        0.60                  0.030%" in output
    assert "total                              3        0.60" in output
    figures = json.loads((folder / "report" / "power.json").read_text())
    assert figures["workload"]["spares"]["band"]["u_band0"]["unused_leakage"] == pytest.approx(6e-10)


def test_report_leaves_wired_spare_out_of_leakage(tmp_path):
    folder = power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 0.2), "partial": (3.0, 2.0)})
    spare_report(folder, {"spare_c000_tielo": 1e-10, "spare_c000_inv0": 2e-10, "spare_c000_flop0": 3e-10})
    band = spare_band(tmp_path, [(".CLK(spare_c000_tie), .D(spare_c000_tie))", ".CLK(clk), .D(select), .QN(q))")])
    code, output = report(folder, band)
    assert code == 0, output
    figures = json.loads((folder / "report" / "power.json").read_text())["workload"]["spares"]["band"]["u_band0"]
    assert figures["unused_cells"] == 2 and figures["other_leakage"] == pytest.approx(3e-10)
    assert "1 spare cells wired by a change count as ordinary cells" in output


def test_report_fails_on_unreported_spare(tmp_path):
    folder = power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 0.2), "partial": (3.0, 2.0)})
    spare_report(folder, {"spare_c000_tielo": 1e-10, "spare_c000_inv0": 2e-10})
    code, output = report(folder, spare_band(tmp_path))
    assert code == 2, output
    assert "2 spare cells reported, 3 in the netlist; not reported: spare_c000_flop0" in output


# ------------------------------------------------------------
# Gated flops, SLVT and channels
# ------------------------------------------------------------

def cells(tmp_path, *extra, band=NETLISTS[1]):
    lefs = [KIT_LEF / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                        "fakeram7_64x256.lef")] + [CASES / "band_abstract.lef"]
    arguments = ["--top-netlist", NETLISTS[0], "--band-netlist", band, "--top-clock", "clk",
                 "--band-clock", "clk", "--root-gate", "u_root_gates.u_band*_gate.*",
                 "--root-gate", "u_root_gates.u_port*_gate.*", "--stream-prefix", "band",
                 "--band-stream-prefix", "band_",
                 "--band-def", CASES / "band_good.def", "--top-def", CASES / "top_good.def", "--out", tmp_path]
    for lef in lefs:
        arguments += ["--lef", lef]
    return script("cell_figures.py", *arguments, *extra)


def test_root_gate_alone_does_not_count(tmp_path):
    code, output = cells(tmp_path)
    # Each level has one flop behind a unit gate and one behind a root
    # gate or none, so half the flops are gated.
    assert code == 1, output
    assert "gated flops     50.0%   at least 92%   MISSED" in output
    assert (tmp_path / "stream_cells.txt").read_text().splitlines() == ["stream_buffer * -", "stream_inverter * -"]
    assert (tmp_path / "partition_stream_cells.txt").read_text() == "u_ring.select_reg D -\n"
    figures = json.loads((tmp_path / "cells.json").read_text())
    assert figures["top"]["gated"] == 1 and figures["partition"]["gated"] == 1
    assert figures["top"]["slvt"] == 1 and figures["top"]["cells"] == 8


def test_streams_behind_a_hold(tmp_path):
    import cell_figures as cf
    netlist = tmp_path / "hold_top.v"
    netlist.write_text("""module smw_top (open, band3_data, q);
  input open;
  input [1:0] band3_data;
  output q;
  wire held_0, held_1, repeated_0;
  AND2x2_ASAP7_75t_R hold_0 (.A(band3_data[0]), .B(open), .Y(held_0));
  AND2x2_ASAP7_75t_R hold_1 (.A(open), .B(band3_data[1]), .Y(held_1));
  BUFx2_ASAP7_75t_R repeater (.A(held_0), .Y(repeated_0));
  smw_band u_band3 (.clk(open), .band_data({held_1, repeated_0}), .q(q));
endmodule
""")
    modules = ns.read_netlist([netlist, NETLISTS[1]])
    # The port pins see the samples, all behind the gates band 3's hold
    assert cf.band_streams(modules, "smw_top", "smw_band", ["band"]) == [
        "hold_0 A -", "hold_0 Y 3", "hold_1 B -", "hold_1 Y 3", "repeater * 3"]
    assert cf.band_streams(modules, "smw_band", None, ["band_"], held="own") == ["u_ring.select_reg D own"]


def test_cells_pass_under_limits(tmp_path):
    code, output = cells(tmp_path, "--gated-limit", "50", "--slvt-limit", "25")
    assert code == 0 and "CELLS PASS" in output, output


def test_unused_spares_counted_apart(tmp_path):
    code, output = cells(tmp_path / "out", band=spare_band(tmp_path))
    assert "gated flops     50.0%   at least 92%   MISSED" in output, output
    assert "unused spare cells, counted apart: 0 in the top, 3 in smw_band, 3 overall, of which 1 flops" in output
    figures = json.loads((tmp_path / "out" / "cells.json").read_text())["partition"]
    assert figures["flops"] == 2 and figures["unclocked"] == 0 and figures["spare_flops"] == 1


def test_wired_spare_flop_counted_as_flop(tmp_path):
    band = spare_band(tmp_path, [(".CLK(spare_c000_tie), .D(spare_c000_tie))", ".CLK(clk), .D(select), .QN(q))")])
    code, output = cells(tmp_path / "out", band=band)
    assert "unused spare cells, counted apart: 0 in the top, 2 in smw_band, 2 overall, of which 0 flops" in output
    figures = json.loads((tmp_path / "out" / "cells.json").read_text())["partition"]
    assert figures["flops"] == 3 and "spare_c000_flop0" in figures["ungated"]


def test_cells_fail_on_missing_clock(tmp_path):
    code, output = cells(tmp_path, "--top-clock", "core_clk")
    assert code == 2 and "smw_top has no clock port core_clk" in output


# ------------------------------------------------------------
# IR maps
# ------------------------------------------------------------

def voltages(folder, vdd, vss, size=0.5):
    folder.mkdir(parents=True, exist_ok=True)
    for rail, values in (("VDD", vdd), ("VSS", vss)):
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        rows += [f"cell{index},{rail},M1,{index % 4}.0,{index // 4}.0,{value}" for index, value in enumerate(values)]
        rows.append(f"u_macro,{rail},M4,3.5,3.5,{values[0]}")
        (folder / f"{rail}.csv").write_text("\n".join(rows) + "\n")
        (folder / f"{rail}.vsrc").write_text(f"0.0, 0.0, {size}, 0.7\n2.0, 3.0, {size}, 0.7\n")
    (folder / "layout.txt").write_text("die 0 0 0 4 2 4 2 2 4 2 4 0\nblock u_macro macro 3 3 4 4\n")


def png_size(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    return int.from_bytes(data[16:20], "big"), int.from_bytes(data[20:24], "big")


def ir_maps(tmp_path, *extra, top_limit=1.9):
    return script("ir_map.py", "--level", f"smw_band={tmp_path / 'band'}:0.5",
                  "--level", f"smw_top={tmp_path / 'top'}:{top_limit}", "--partitions", "smw_top=u_macro",
                  "--hierarchy", "smw_top,smw_band", "--out", tmp_path / "maps", *extra)


def test_ir_figures_and_maps(tmp_path):
    voltages(tmp_path / "band", [0.7, 0.699, 0.6986, 0.6995] * 4, [0.0, 0.0007, 0.0002, 0.0] * 4)
    code, output = script("ir_map.py", "--level", f"smw_band={tmp_path / 'band'}:0.5", "--out", tmp_path / "maps")
    assert code == 0, output
    assert "smw_band  VDD          17     1.400    0.200" in output
    for rail in ("VDD", "VSS"):
        width, height = png_size(tmp_path / "maps" / f"smw_band_{rail}.png")
        assert 600 <= width <= 900 and height < 900
    figures = json.loads((tmp_path / "maps" / "ir.json").read_text())["levels"]["smw_band"]["VDD"]
    assert figures["worst_at"] == [2.0, 0.0] and figures["worst_instance"] == "cell2"


def test_ir_hierarchy_within_budget(tmp_path):
    # 1.6% at the top and 0.4% in the partition make 2.5% at 1.25 times
    voltages(tmp_path / "top", [0.6888] + [0.7] * 15, [0.0112] + [0.0] * 15, size=1.0)
    voltages(tmp_path / "band", [0.6972] + [0.7] * 15, [0.0] * 16)
    code, output = ir_maps(tmp_path)
    assert code == 0, output
    assert "VDD            1.600         0.400     2.000     2.500     3.00   met" in output
    assert "VDD    at the partitions' supply pins (u_macro): worst 11.20 mV, 1.600%" in output
    assert "IR PASS" in output


def test_ir_hierarchy_over_budget(tmp_path):
    # Each level within the limit it is given, but 2.0% + 0.45% at 1.25
    # times is 3.06%
    voltages(tmp_path / "top", [0.686] + [0.7] * 15, [0.0] * 16)
    voltages(tmp_path / "band", [0.69685] + [0.7] * 15, [0.0] * 16)
    code, output = ir_maps(tmp_path, "--budget", "3", "--load", "1.25", top_limit=2.5)
    assert code == 1, output
    assert "smw_top   VDD" in output and "MISSED" not in output.split("Hierarchy")[0]
    assert "VDD            2.000         0.450     2.450     3.062     3.00   MISSED" in output
    assert "IR FAIL limits missed" in output


def test_ir_fails_without_sources(tmp_path):
    voltages(tmp_path / "band", [0.7] * 16, [0.0] * 16)
    (tmp_path / "band" / "VSS.vsrc").unlink()
    code, output = script("ir_map.py", "--level", f"smw_band={tmp_path / 'band'}:0.5", "--out", tmp_path / "maps")
    assert code == 2 and "no source file" in output


def test_ir_fails_on_unknown_hierarchy(tmp_path):
    voltages(tmp_path / "band", [0.7] * 16, [0.0] * 16)
    code, output = script("ir_map.py", "--level", f"smw_band={tmp_path / 'band'}:0.5", "--hierarchy",
                          "smw_top,smw_band", "--out", tmp_path / "maps")
    assert code == 2 and "does not name two of the levels" in output


def test_ir_limit_missed(tmp_path):
    voltages(tmp_path / "top", [0.68] * 16, [0.0] * 16, size=16.0)
    code, output = script("ir_map.py", "--level", f"smw_top={tmp_path / 'top'}:1.9", "--out", tmp_path / "maps")
    assert code == 1 and "MISSED" in output


def test_ir_fails_on_other_file(tmp_path):
    voltages(tmp_path / "top", [0.7] * 16, [0.0] * 16)
    (tmp_path / "top" / "VDD.csv").write_text("x,y,v\n1,2,0.7\n")
    code, output = script("ir_map.py", "--level", f"smw_top={tmp_path / 'top'}:1.9", "--out", tmp_path / "maps")
    assert code == 2 and "header is" in output


# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------

def summary_run(tmp_path):
    folder = power_runs(tmp_path, {"workload": (6.0, 4.0), "idle": (1.0, 0.2), "partial": (3.0, 2.0)})
    assert report(folder)[0] == 0
    assert cells(folder / "cells", "--gated-limit", "50", "--slvt-limit", "25")[0] == 0
    voltages(folder / "ir" / "top", [0.69] + [0.7] * 15, [0.0] * 16, size=16.0)
    voltages(folder / "ir" / "band", [0.698] + [0.7] * 15, [0.0] * 16)
    code, output = script("ir_map.py", "--level", f"smw_band={folder / 'ir' / 'band'}:0.5",
                          "--level", f"smw_top={folder / 'ir' / 'top'}:1.9", "--hierarchy", "smw_top,smw_band",
                          "--out", folder / "ir")
    assert code == 0, output
    return folder


def test_summary_names_activity_and_estimates(tmp_path):
    folder = summary_run(tmp_path)
    code, output = script("power_report.py", "--runs", folder, "--summary", "--out", folder / "report")
    assert code == 0, output
    text = (folder / "report" / "summary.txt").read_text()
    digest = hashlib.sha256((folder / "activity" / "idle" / "idle.saif").read_bytes()).hexdigest()
    assert f"activity/idle/idle.saif             {digest}" in text
    assert "SRAMs by the model, 64 *" in text and "total *" in text
    assert "gated flops                            50.0%   at least 50%   met" in text
    assert "VDD        1.714     2.143      3.00   met" in text
    rows = list(csv.reader((folder / "report" / "summary.csv").read_text().splitlines()))
    # 10 mW of cells and 1.325 mW for the SRAM at a quarter of the cycles
    assert ["power", "total", "workload", "11.33", "mW", "estimate, SRAM model"] in rows
    assert ["power", "standard cells", "idle", "1.20", "mW", "measured"] in rows


def test_summary_fails_without_ir_figures(tmp_path):
    folder = summary_run(tmp_path)
    (folder / "ir" / "ir.json").unlink()
    code, output = script("power_report.py", "--runs", folder, "--summary", "--out", folder / "report")
    assert code == 2 and "SUMMARY FAIL no" in output and "ir.json" in output


# ------------------------------------------------------------
# Router sessions
# ------------------------------------------------------------

def make(target, folder, *variables):
    done = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), target, f"POWER_RUN={folder}",
                           "THREADS=1", *variables], capture_output=True, text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr


def test_power_session_fails_without_activity(tmp_path):
    (tmp_path / "inputs").mkdir()
    code, output = make("power-level", tmp_path, "POWER_TEST=idle", "POWER_LEVEL=band",
                        f"POWER_LEVEL_band=POWER_DEF={CASES / 'band_good.def'} POWER_SCOPES=smw_tb/dut/u_band0")
    assert code != 0 and "idle.saif" in output, output
    assert not (tmp_path / "idle" / "band" / "u_band0.json").exists()


def test_grid_session_fails_without_powers(tmp_path):
    (tmp_path / "inputs").mkdir()
    code, output = make("power-ir-level", tmp_path, "IR_LEVEL=band",
                        f"IR_band=IR_DEF={CASES / 'band_good.def'}")
    assert code != 0 and "band_scope.txt" in output, output
    assert not (tmp_path / "ir" / "band" / "VDD.csv").exists()


def test_netlist_from_broken_layout_fails(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    (views / "smw_band.lef").write_text("")
    (views / "smw_band_typical.lib").write_text("")
    (tmp_path / "broken.def").write_text("VERSION 5.8 ;\nDESIGN smw_band ;\nCOMPONENTS 1 ;\n- a NO_SUCH_CELL ;\n")
    (tmp_path / "placed.def").write_text((CASES / "top_good.def").read_text())
    code, output = make("power-inputs", tmp_path / "run", f"BAND={tmp_path}", f"TOP={tmp_path}",
                        "POWER_BAND_STAGE=broken", f"POWER_PARTITION_VIEWS={views}")
    assert code != 0, output
    assert (tmp_path / "run" / "netlist_band.log").exists()
    assert not (tmp_path / "run" / "inputs" / "band.v").exists()
    assert not (tmp_path / "run" / "inputs.sha256").exists()


def test_changed_layout_retakes_inputs(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    (views / "smw_band.lef").write_text("")
    (views / "smw_band_typical.lib").write_text("")
    for name in ("placed.def", "placed.v", "VDD.vsrc", "VSS.vsrc"):
        (tmp_path / name).write_text(f"{name} of the first layout\n")
    arguments = [f"BAND={tmp_path}", f"TOP={tmp_path}", f"POWER_PARTITION_VIEWS={views}"]
    code, output = make("power-inputs", tmp_path / "run", *arguments)
    assert code == 0, output
    code, output = make("power-inputs", tmp_path / "run", *arguments)
    assert code == 0 and "differs" not in output, output

    (tmp_path / "placed.def").write_text("placed.def of the second layout\n")
    code, output = make("power-inputs", tmp_path / "run", *arguments)
    assert code == 0, output
    assert f"power: {tmp_path}/placed.def differs from the copy in {tmp_path / 'run'}, which is taken again" in output
    assert (tmp_path / "run" / "inputs" / "band.def").read_text() == "placed.def of the second layout\n"
