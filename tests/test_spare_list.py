# ============================================================
# test_spare_list.py : spare list and figures on hand-made layouts
# ============================================================

import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GOOD = CASES / "spares_good.def"


def spare_list(tmp_path, layout, *extra):
    done = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "spare_list.py"), "--def", str(layout),
         "--lef", str(CASES / "spare_cells.lef"), "--out", str(tmp_path / "out"), *map(str, extra)],
        capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr


def edited(tmp_path, changes):
    text = GOOD.read_text()
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / "edited.def"
    path.write_text(text)
    return path


def rows(tmp_path):
    return list(csv.DictReader((tmp_path / "out" / "spare_case_spares.csv").read_text().splitlines()))


# ------------------------------------------------------------
# Good layout
# ------------------------------------------------------------

def test_good_layout_figures(tmp_path):
    code, output = spare_list(tmp_path, GOOD)
    assert code == 0, output
    # Four cells a cluster: 0.04374 + 0.08748 + 0.04374 + 0.3645 um2.
    # The standard cells add two flops, a clock gate and an inverter;
    # the tap, filler and block do not count.
    assert "all                              8       8       0       1.079" in output
    assert "standard cells             2.114 um2" in output
    assert "share                     51.034 %" in output
    assert "clusters                       2" in output
    # gate_a's centre (10.486, 5.535) to cluster 000's (1.41175, 2.9025)
    assert "reach                       11.7 um, from gate_a" in output
    assert "to spare_c000, centred at 1.41, 2.90 um" in output
    listed = rows(tmp_path)
    assert len(listed) == 8 and {row["state"] for row in listed} == {"unused"}
    assert listed[0] == {"instance": "spare_c000_flop0", "cell": "SDFHx1_ASAP7_75t_R", "x_um": "1.000",
                         "y_um": "2.970", "orientation": "FS", "cluster": "spare_c000", "state": "unused"}
    assert (tmp_path / "out" / "spare_case_spares.txt").read_text().startswith("Spare cells of spare_case")


def test_wired_spare_listed_as_used(tmp_path):
    # A change takes cluster 000's NAND gate to drive reg_b's scan enable
    layout = edited(tmp_path, [
        ("( spare_c000_nand2 A ) ( spare_c000_nand2 B )", "( spare_c000_nand2 B )"),
        ("( u_inv A ) +", "( u_inv A ) ( spare_c000_nand2 A ) +"),
        ("( reg_a SE ) ( reg_b SE )", "( reg_a SE )"),
        ("NETS 9 ;", "NETS 10 ;"),
        ("END NETS", "- eco_enable ( spare_c000_nand2 Y ) ( reg_b SE ) + USE SIGNAL ;\nEND NETS"),
    ])
    code, output = spare_list(tmp_path, layout)
    assert code == 0, output
    # The used NAND counts as a standard cell: only the unused one's
    # area is spare, and the NAND kind is measured over the other cluster.
    assert "NAND2x1_ASAP7_75t_R              2       1       1       0.087" in output
    assert "used spares                0.087 um2 in 1 cells, counted as standard cells" in output
    assert "clusters                       2" in output
    assert "with a used cell               1" in output
    # Only cluster 001's NAND is left, so that kind reaches further
    assert "reach, unused nand2" in output and "over the 1 clusters whose nand2 is unused" in output
    assert {row["instance"]: row["state"] for row in rows(tmp_path)}["spare_c000_nand2"] == "used"


def test_mix_from_settings(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set spare_tie   {TIELOx1_ASAP7_75t_R L}\nset spare_mix {\n"
                        "  {nand2 NAND2x1_ASAP7_75t_R}\n  {inv0  INVx1_ASAP7_75t_R}\n"
                        "  {flop0 SDFHx1_ASAP7_75t_R}\n}\n")
    code, output = spare_list(tmp_path, GOOD, "--settings", settings)
    assert code == 0, output
    assert f"as set in {settings}" in output


# ------------------------------------------------------------
# Faults
# ------------------------------------------------------------

def test_bad_layout_fails(tmp_path):
    code, output = spare_list(tmp_path, CASES / "spares_bad.def")
    assert code == 1, output
    assert ("SPARES FAIL spare_c000_nand2: input B is on net n_a, which no tie cell alone drives, "
            "and no output is connected") in output
    assert "SPARES FAIL cluster spare_c001 lacks inv0" in output
    assert not (tmp_path / "out").exists()


@pytest.mark.parametrize("changes, words", [
    ([("( reg_b QN ) ( PIN q )", "( reg_b QN ) ( spare_c001_inv0 Y ) ( PIN q )")],
     "spare_c001_inv0: output Y drives net q_b while every input is tied"),
    ([("- spare_c001_inv0 INVx1_ASAP7_75t_R", "- spare_c001_inv0 NAND2x1_ASAP7_75t_R"),
      ("( spare_c001_inv0 A )", "( spare_c001_inv0 A ) ( spare_c001_inv0 B )")],
     "kind inv0 is INVx1_ASAP7_75t_R and NAND2x1_ASAP7_75t_R"),
    ([("- spare_c000_inv0 INVx1_ASAP7_75t_R", "- spare_c000_inv1 INVx1_ASAP7_75t_R"),
      ("( spare_c000_inv0 A )", "( spare_c000_inv1 A )")],
     "cluster spare_c000 lacks inv0"),
    ([("( spare_c000_flop0 CLK ) ", ""), ("( reg_a CLK )", "( reg_a CLK ) ( spare_c000_flop0 CLK )")],
     "spare_c000_flop0: input CLK is on net clk, which no tie cell alone drives"),
    ([("( 1162 2700 ) N ;", "( 1162 ) N ;")],
     "line 19: cannot read '- spare_c000_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 1162 ) N'"),
    ([("NETS 9 ;", "NETS 9 ;\nspare_c000_tie ( spare_c000_tielo L ) ;")],
     "cannot read 'spare_c000_tie ( spare_c000_tielo L )': not a statement"),
    ([("COMPONENTS 15 ;", "COMPONENTS 16 ;")],
     "COMPONENTS declares 16 statements and holds 15"),
    ([("- u_inv INVx1_ASAP7_75t_R", "- u_inv INVx2_ASAP7_75t_R")],
     "no LEF for 1 cells, such as INVx2_ASAP7_75t_R"),
])
def test_faults_fail(tmp_path, changes, words):
    code, output = spare_list(tmp_path, edited(tmp_path, changes))
    assert code == 1, output
    assert words in output
    assert not (tmp_path / "out").exists()


def test_unread_settings_fail(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set spare_tie {TIELOx1_ASAP7_75t_R L}\n")
    code, output = spare_list(tmp_path, GOOD, "--settings", settings)
    assert code == 1, output
    assert "can't read \"spare_mix\": no such variable" in output


def test_layout_without_spares_fails(tmp_path):
    text = "".join(line for line in GOOD.read_text().splitlines(True) if "spare_c0" not in line)
    text = text.replace("COMPONENTS 15 ;", "COMPONENTS 7 ;").replace("NETS 9 ;", "NETS 7 ;")
    layout = tmp_path / "plain.def"
    layout.write_text(text)
    code, output = spare_list(tmp_path, layout)
    assert code == 1 and "has no spare cells" in output, output


def test_settings_outside_the_layout_fail(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set spare_tie   {TIELOx1_ASAP7_75t_R L}\nset spare_mix {\n"
                        "  {nand2 NAND2x1_ASAP7_75t_R}\n  {flop0 SDFHx1_ASAP7_75t_R}\n"
                        "  {flop1 SDFHx1_ASAP7_75t_R}\n}\n")
    code, output = spare_list(tmp_path, GOOD, "--settings", settings)
    assert code == 1, output
    assert "cluster spare_c000 lacks flop1" in output
    assert "cluster spare_c000 holds kinds outside the mix: inv0" in output
