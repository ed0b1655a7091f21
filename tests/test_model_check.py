# ============================================================
# test_model_check.py : timing model against flat figures
# ============================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "model_check.py"

LIBRARY = """library (tiny_slow) {
  cell (tiny) {
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("40.00,38.00",\\
 "41.00,39.00");
        }
        fall_constraint(template_1) {
 values("42.50,40.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("12.00,11.00");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("300.00,290.00");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("190.00,200.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("210.00,230.00");
        }
      }
    }
  }
}
"""

FLAT = [
    ("all", "setup", "300.0", "scan_en"),
    ("all", "hold", "12.0", "data_in"),
    ("all", "output_max", "209.0", "data_out"),
    ("all", "output_min", "190.0", "data_out"),
    ("functional", "setup", "42.5", "data_in"),
    ("functional", "hold", "12.0", "data_in"),
    ("functional", "output_max", "209.0", "data_out"),
    ("functional", "output_min", "190.0", "data_out"),
]


def run(tmp_path, rows):
    library = tmp_path / "tiny_slow.lib"
    library.write_text(LIBRARY)
    flat = tmp_path / "tiny_slow.tsv"
    flat.write_text("corner\tports\tarc\tclock\tps\tpin\n" +
                    "".join(f"slow\t{ports}\t{arc}\tclk\t{ps}\t{pin}\n" for ports, arc, ps, pin in rows))
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "tiny", "--skip", "^scan_",
                           "--model", f"slow={library}", "--flat", f"slow={flat}", "--out", str(tmp_path / "out.txt")],
                          capture_output=True, text=True)


def test_within_tolerance_passes(tmp_path):
    done = run(tmp_path, FLAT)
    assert done.returncode == 0, done.stdout
    assert "tiny MODELS MATCH within 3 ps" in done.stdout
    assert "functional  setup       clk    42.5      42.5     +0.0" in done.stdout


def test_difference_beyond_tolerance_fails(tmp_path):
    rows = [row if row[:2] != ("functional", "setup") else (*row[:2], "46.0", row[3]) for row in FLAT]
    done = run(tmp_path, rows)
    assert done.returncode == 1
    assert "FAIL slow functional: setup on clk differs by +3.5 ps" in done.stdout


def test_arc_missing_from_flat_fails(tmp_path):
    done = run(tmp_path, [row for row in FLAT if row[:2] != ("all", "hold")])
    assert done.returncode == 1
    assert "FAIL slow all: hold on clk missing from the flat timing" in done.stdout


def test_empty_flat_fails(tmp_path):
    done = run(tmp_path, [])
    assert done.returncode == 1
    assert "no figures" in done.stdout
