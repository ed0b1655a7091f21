# ============================================================
# test_check_floorplan.py : floorplan check on hand-made layouts
# ============================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_check(layout):
    done = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "smw_band", str(CASES / layout),
         "--settings", str(CASES / "band_settings.tcl")],
        capture_output=True, text=True)
    return results_of(done)


def results_of(done):
    results = {}
    for line in done.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL", "SKIP"):
            results[words[1]] = (words[0], line)
    return done.returncode, results, done.stdout


def test_good_layout_passes():
    code, results, output = run_check("band_good.def")
    assert code == 0, output
    assert {state for state, _ in results.values()} == {"PASS"}
    assert set(results) == {"views", "utilization", "keepouts", "pin_sides", "orientation", "layers", "chains"}


@pytest.mark.parametrize("check, words", [
    ("keepouts", "flop3"),
    ("pin_sides", "scan_out[9] on north"),
    ("orientation", "u_ring_u_low2 (N) faces west"),
    ("layers", "pin test_mode on M7"),
    ("chains", "scan_in[5] stops"),
])
def test_bad_layout_fails(check, words):
    code, results, output = run_check("band_bad.def")
    assert code == 1, output
    state, line = results[check]
    assert state == "FAIL" and words in line, output


def test_bad_layout_keeps_sound_checks():
    _, results, output = run_check("band_bad.def")
    assert results["utilization"][0] == "PASS", output
    assert results["views"][0] == "PASS", output


def test_missing_settings_fail():
    done = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "smw_band", str(CASES / "band_good.def")],
        capture_output=True, text=True)
    assert done.returncode == 1
    assert "FAIL  keepouts" in done.stdout and "FAIL  layers" in done.stdout


def run_top(layout):
    kit_tech = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
    done = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "smw_top", str(CASES / layout),
         "--lef", str(kit_tech), "--lef", str(CASES / "band_abstract.lef"), "--only", "pin_sides,orientation,channels"],
        capture_output=True, text=True)
    return done.returncode, done.stdout


def test_top_outline_passes():
    code, output = run_top("top_good.def")
    assert code == 0, output
    assert "PASS  channels" in output and "PASS  pin_sides" in output and "PASS  orientation" in output


def test_top_outline_faults_fail():
    code, output = run_top("top_bad.def")
    assert code == 1, output
    assert "band0_valid on south, not west" in output
    assert "u_band1 (FS) faces north" in output
    assert "FAIL  channels" in output


# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# A cluster as the layout inserts it: every input on its tie cell's
# net, every output open.
SPARE_CELLS = """- spare_c000_tielo TIELOx1_ASAP7_75t_R + FIXED ( 90072 2160 ) N ;
- spare_c000_inv0 INVx1_ASAP7_75t_R + FIXED ( 90396 2160 ) N ;
- spare_c000_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 90072 2430 ) FS ;
END COMPONENTS"""
SPARE_NETS = """- spare_c000_tie ( spare_c000_tielo L ) ( spare_c000_inv0 A ) ( spare_c000_flop0 CLK ) ( spare_c000_flop0 D )
  ( spare_c000_flop0 SE ) ( spare_c000_flop0 SI ) + USE SIGNAL ;
END NETS"""


def spare_layout(tmp_path, changes=()):
    text = (CASES / "band_good.def").read_text()
    text = text.replace("COMPONENTS 32 ;", "COMPONENTS 35 ;").replace("END COMPONENTS", SPARE_CELLS)
    text = text.replace("NETS 33 ;", "NETS 34 ;").replace("END NETS", SPARE_NETS)
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / "spares.def"
    path.write_text(text)
    done = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "smw_band", str(path),
         "--settings", str(CASES / "band_settings.tcl"), "--only", "chains"],
        capture_output=True, text=True)
    return results_of(done)


def test_unused_spare_flop_left_off_chains(tmp_path):
    code, results, output = spare_layout(tmp_path)
    assert code == 0, output
    assert "1 unused spare flops left out" in results["chains"][1]


def test_spare_flop_with_wired_clock_fails(tmp_path):
    code, results, output = spare_layout(tmp_path, [
        ("( spare_c000_flop0 CLK ) ", ""),
        ("( flop9 CLK ) + USE CLOCK", "( flop9 CLK ) ( spare_c000_flop0 CLK ) + USE CLOCK"),
    ])
    assert code == 1, output
    assert results["chains"][0] == "FAIL"
    assert "1 of 11 flops in no chain, such as spare_c000_flop0" in results["chains"][1]
