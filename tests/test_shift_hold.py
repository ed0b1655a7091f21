# ============================================================
# test_shift_hold.py : watched pins in scan shift, small netlist
# ============================================================

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
NETLIST = CASES / "hold_tiny.v"
CHAINS = CASES / "hold_tiny_chains.txt"
TOGGLE = "--toggle 'in_*'"
WATCH = "--watch 'u_sink*/sink_valid=0' --watch 'u_sink*/sink_data=0'"
SHIFT_ARGS = "--clock clk --hold scan_en=1 --hold test_mode=1"


def run(folder, netlist=NETLIST, toggle=TOGGLE, watch=WATCH):
    done = subprocess.run(
        ["make", "-s", "--no-print-directory", "-C", str(ROOT), "shift-hold-check", "GATE_TOP=hold_tiny",
         f"GATE_NETLIST={netlist}", f"GATE_CHAINS={CHAINS}", f"GATE_OUT={folder}",
         f"GATE_ARGS={SHIFT_ARGS} {toggle} {watch}"],
        capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout + done.stderr


def edited(tmp_path, old, new):
    text = NETLIST.read_text()
    assert old in text, old
    path = tmp_path / "edited.v"
    path.write_text(text.replace(old, new))
    return path


def toggles(output):
    match = re.search(r"^toggles on watched pins from cycle \d+ to the end: (\d+), (\d+) by the activity file",
                      output, re.M)
    assert match, output
    return int(match.group(1)), int(match.group(2))


# ------------------------------------------------------------
# Hold closed and open
# ------------------------------------------------------------

def test_closed_hold_passes(tmp_path):
    code, output = run(tmp_path / "run")
    assert code == 0, output
    assert re.search(r"^u_sink0/sink_valid\s+1\s+0\s+0\s+0\s+0$", output, re.M), output
    assert re.search(r"^u_sink0/sink_data\s+2\s+0\s+0\s+0\s+0$", output, re.M), output
    assert "watched 3 pins in 84 shift cycles (168 samples): 0 pins left their value, in 0 cycles" in output
    assert toggles(output) == (0, 0)
    assert (tmp_path / "run" / "shift.saif").stat().st_size > 0
    assert "SCAN SHIFT PASS" in output


def test_open_hold_fails(tmp_path):
    # The hold's OR without scan_en, as in release 1.2: the hold
    # register's chain data opens the gates.
    netlist = edited(tmp_path, ".B(scan_en), .Y(close_n)", ".B(1'b0), .Y(close_n)")
    code, output = run(tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert re.search(r"^chain 0\s.*pass", output, re.M), output
    assert re.search(r"^FAIL watch: 3 of 3 pins left their value in \d+ of 84 cycles, "
                     r"first u_sink0/sink_data\[0\] at 1 in cycle \d+", output, re.M), output
    bench, activity = toggles(output)
    assert bench > 0 and bench == activity
    assert "SCAN SHIFT FAIL" in output


def test_inputs_held_low_hide_open_hold(tmp_path):
    netlist = edited(tmp_path, ".B(scan_en), .Y(close_n)", ".B(1'b0), .Y(close_n)")
    code, output = run(tmp_path / "run", netlist=netlist, toggle="")
    assert code == 0, output
    assert "0 pins left their value" in output


def test_unknown_pin_fails(tmp_path):
    netlist = edited(tmp_path, ".A(close_n), .Y(pass)", ".A(floating), .Y(pass)")
    code, output = run(tmp_path / "run", netlist=netlist)
    assert code != 0, output
    assert "first u_sink0/sink_data[0] at x in cycle 0" in output
    assert "SCAN SHIFT FAIL" in output


# ------------------------------------------------------------
# Options
# ------------------------------------------------------------

def test_watch_matching_nothing_fails(tmp_path):
    code, output = run(tmp_path / "run", watch="--watch 'u_band*/band_valid=0'")
    assert code != 0, output
    assert "no pin matches --watch u_band*/band_valid" in output


def test_watch_without_value_fails(tmp_path):
    code, output = run(tmp_path / "run", watch="--watch 'u_sink*/sink_valid'")
    assert code != 0, output
    assert "cannot read --watch u_sink*/sink_valid" in output


def test_toggle_matching_nothing_fails(tmp_path):
    code, output = run(tmp_path / "run", toggle="--toggle 'band*'")
    assert code != 0, output
    assert "no port matches --toggle band*" in output


def test_toggled_clock_fails(tmp_path):
    code, output = run(tmp_path / "run", toggle="--toggle 'clk'")
    assert code != 0, output
    assert "port clk cannot be toggled" in output
