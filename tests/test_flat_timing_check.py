# ============================================================
# test_flat_timing_check.py : flat timing verdict on made tables
# ============================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
REQUIRED = ["func:rec0_ready_to_gates", "shift:scan_en_to_band_registers"]

SUMMARY_HEADER = "mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tunannotated\tpartial\tunloaded\tseconds"
PATHS_HEADER = "path\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"


def write_tables(folder, summary=None, paths=None):
    folder.mkdir(parents=True, exist_ok=True)
    lines = [SUMMARY_HEADER]
    for mode in MODES:
        for corner in CORNERS:
            lines.append(f"{mode}\t{corner}\t9.1\t0.0\t10.4\t0.0\t0\t0\t3\t30")
    for old, new in summary or []:
        lines = [line.replace(old, new) for line in lines]
    (folder / "summary.tsv").write_text("\n".join(lines) + "\n")
    for mode in MODES:
        for corner in CORNERS:
            rows = [PATHS_HEADER]
            if mode == "func":
                rows.append("rec0_ready_to_gates\t24.3\tu_gate/ENA\t40.2\tu_gate/ENA")
                rows.append("scan_en\tnone\t-\tnone\t-")
            else:
                rows.append("rec0_ready_to_gates\tnone\t-\tnone\t-")
                rows.append("scan_en_to_band_registers\t7020.5\tu_band0/r/D\t35.1\tu_band3/r/D")
            text = "\n".join(rows) + "\n"
            for name, old, new in paths or []:
                if name == f"{mode}_{corner}":
                    text = text.replace(old, new)
            (folder / f"{mode}_{corner}_paths.tsv").write_text(text)


def judge(folder):
    command = [sys.executable, str(ROOT / "scripts" / "flat_timing_check.py"), "--folder", str(folder),
               "--modes", *MODES, "--corners", *CORNERS]
    for item in REQUIRED:
        command += ["--require", item]
    done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr


def test_good_tables_pass(tmp_path):
    write_tables(tmp_path)
    code, output = judge(tmp_path)
    assert code == 0, output
    assert "FLAT TIMING PASS" in output


@pytest.mark.parametrize("old, new, message", [
    ("func\tslow\t9.1", "func\tslow\t-0.4", "setup_wns -0.4"),
    ("shift\tfast\t9.1\t0.0\t10.4", "shift\tfast\t9.1\t0.0\t-2.0", "hold_wns -2.0"),
    ("func\tfast\t9.1\t0.0\t10.4\t0.0\t0\t0", "func\tfast\t9.1\t0.0\t10.4\t0.0\t2\t0", "unannotated"),
    ("func\tfast\t9.1\t0.0\t10.4\t0.0\t0\t0", "func\tfast\t9.1\t0.0\t10.4\t0.0\t0\t1", "partial"),
    ("shift\tslow\t9.1\t0.0\t10.4\t0.0\t0\t0\t3\t30", "shift\tslow\tfailed", "fields"),
    ("func\tslow\t9.1", "func\tslow\tNaN-ish", "not a number"),
])
def test_bad_summary_fails(tmp_path, old, new, message):
    write_tables(tmp_path, summary=[(old, new)])
    code, output = judge(tmp_path)
    assert code == 1, output
    assert "FLAT TIMING FAIL" in output
    assert message in output


def test_missing_session_fails(tmp_path):
    write_tables(tmp_path, summary=[("shift\tfast\t9.1\t0.0\t10.4\t0.0\t0\t0\t3\t30\n", "")])
    lines = (tmp_path / "summary.tsv").read_text().splitlines()
    (tmp_path / "summary.tsv").write_text("\n".join(line for line in lines if not line.startswith("shift\tfast")) + "\n")
    code, output = judge(tmp_path)
    assert code == 1, output
    assert "no line for shift fast" in output


@pytest.mark.parametrize("session, old, new, message", [
    ("func_slow", "24.3", "-1.5", "rec0_ready_to_gates setup slack -1.5"),
    ("func_fast", "40.2", "-0.1", "rec0_ready_to_gates hold slack -0.1"),
    ("shift_slow", "7020.5", "-3.0", "scan_en_to_band_registers setup slack -3.0"),
    ("shift_fast", "35.1", "none", "scan_en_to_band_registers has no hold path"),
    ("shift_slow", "scan_en_to_band_registers", "scan_en_elsewhere", "no row for scan_en_to_band_registers"),
    ("func_slow", "scan_en\tnone", "scan_en\t-8.0", "scan_en setup slack -8.0"),
])
def test_bad_named_path_fails(tmp_path, session, old, new, message):
    write_tables(tmp_path, paths=[(session, old, new)])
    code, output = judge(tmp_path)
    assert code == 1, output
    assert message in output


def test_missing_paths_table_fails(tmp_path):
    write_tables(tmp_path)
    (tmp_path / "shift_fast_paths.tsv").unlink()
    code, output = judge(tmp_path)
    assert code == 1, output
    assert "shift_fast_paths.tsv: missing" in output
