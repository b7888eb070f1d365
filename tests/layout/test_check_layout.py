import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "layout"
SCRIPT = ROOT / "scripts" / "check_layout.py"

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402

PARTITION_ITEMS = 8
TOP_ITEMS = 17


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME must point at the flow with the IHP SG13G2 platform"
    lef = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lef"
    return [lef / "sg13g2_tech.lef", lef / "sg13g2_stdcell.lef"]


def check(layout, lefs=None):
    lefs = kit_lefs() + [CASES / "macros.lef"] if lefs is None else lefs
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-python", "-exit", str(SCRIPT)]
    for lef in lefs:
        command += ["--lef", str(lef)]
    command.append(str(layout))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    items = {}
    for line in output.splitlines():
        if line.endswith((" pass", " FAIL")):
            items[line[:52].strip()] = line.rsplit(" ", 1)[1]
    return items


def test_cases_match_generator(tmp_path):
    gen_cases.main(tmp_path)
    written = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.iterdir() if path.suffix in (".def", ".lef"))
    assert written == committed
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


@pytest.mark.parametrize("case, items", [("part_good", PARTITION_ITEMS), ("top_good", TOP_ITEMS)])
def test_good_layout_passes(case, items):
    code, output = check(CASES / f"{case}.def")
    found = verdicts(output)
    assert code == 0, output
    assert len(found) == items, output
    assert set(found.values()) == {"pass"}, output


@pytest.mark.parametrize("case, failing", [
    ("part_sparse", {"utilization of the core less SRAMs"}),
    ("part_dense", {"utilization of the core less SRAMs"}),
    ("part_low_decap", {"decap share of the standard-cell area"}),
    ("part_far_cell", {"distance from a cell to a spare cluster"}),
    ("part_incomplete_cluster", {"complete spare clusters"}),
    ("part_untied_input", {"complete spare clusters"}),
    ("part_pin_west", {"signal pins on the east edge"}),
    ("part_clock_off_middle", {"clk from the middle of the east edge"}),
    ("part_pin_order", {"pins on the wrong side of clk"}),
    ("top_wide_channel", {"channel u_part0/u_part1", "channel u_part2/u_part3"}),
    ("top_channel_rows", {"plain channels between partitions"}),
    ("top_square", {"die aspect ratio"}),
    ("top_pin_edge", {"FFT input pins on the west edge"}),
    ("top_clock_corner", {"clk from the southwest corner"}),
    ("top_missing_tap", {"VDD TopMetal2 taps north and south"}),
    ("top_no_spares", {"complete spare clusters", "distance from a cell to a spare cluster"}),
    ("top_topmetal2", {"TopMetal2 space beside a wide line over 50 um"}),
    ("top_topmetal2_fill", {"TopMetal2 space beside a wide line over 50 um"}),
    ("top_topmetal2_partition", {"TopMetal2 space beside a wide line over 50 um"}),
    ("top_topmetal2_signal", {"TopMetal2 space beside a wide line over 50 um"}),
])
def test_bad_layout_fails(case, failing):
    code, output = check(CASES / f"{case}.def")
    found = verdicts(output)
    assert code == 1, output
    assert {what for what, verdict in found.items() if verdict == "FAIL"} == failing, output


def test_missing_database_fails():
    code, output = check(CASES / "absent.odb", lefs=[])
    assert code == 2, output
    assert "cannot read" in output


def test_def_without_lef_fails():
    code, output = check(CASES / "part_good.def", lefs=[])
    assert code == 2, output


def test_broken_def_fails(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text((CASES / "part_good.def").read_text()[:3000])
    code, output = check(broken)
    assert code != 0, output
    assert "PASS" not in output


def test_other_design_fails(tmp_path):
    other = tmp_path / "other.def"
    other.write_text((CASES / "part_good.def").read_text().replace("DESIGN xpic_part ;", "DESIGN other ;"))
    code, output = check(other)
    assert code == 2, output
    assert "unknown design" in output


def test_layout_without_die_fails(tmp_path):
    text = (CASES / "part_good.def").read_text()
    bare = tmp_path / "bare.def"
    bare.write_text("\n".join(line for line in text.splitlines() if not line.startswith("DIEAREA")) + "\n")
    code, output = check(bare)
    assert code == 2, output
    assert "no die area" in output
