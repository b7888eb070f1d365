import os
import subprocess

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases", "drc")
PYTHON = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")


def run(case, tmp_path):
    result = subprocess.run([PYTHON, os.path.join(ROOT, "scripts", "top_drc.py"), "--gds", os.path.join(CASES, case + ".gds"),
                             "--top", "xpic_top", "--thin", "xpic_part", "--out", str(tmp_path), "--threads", "1"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("case", ["top_good", "top_block_inside"])
def test_clean(case, tmp_path):
    status, text = run(case, tmp_path)
    assert status == 0, text
    assert "top_drc: PASS" in text


@pytest.mark.parametrize("case,rule", [("top_metal2_space", "M2.b"), ("top_block_stripe", "TM2.b")])
def test_marker(case, rule, tmp_path):
    status, text = run(case, tmp_path)
    assert status == 1, text
    assert "top_drc: %-20s 1 markers" % rule in text


def test_missing_cell(tmp_path):
    status, text = subprocess.run([PYTHON, os.path.join(ROOT, "scripts", "top_drc.py"), "--gds", os.path.join(CASES, "top_good.gds"),
                                   "--top", "xpic_top", "--thin", "no_such_block", "--out", str(tmp_path)],
                                  capture_output=True, text=True).returncode, ""
    assert status != 0
