import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "timing"
SCRIPT = ROOT / "scripts" / "flat_timing.py"

GOOD = {
    "top_netlist": CASES / "tiny_top.v",
    "part_netlist": CASES / "tiny_part.v",
    "top_spef": CASES / "tiny_top.spef",
    "part_spef": CASES / "tiny_part.spef",
}


def run(command, out, extra=(), **changes):
    files = {**GOOD, **changes}
    arguments = [sys.executable, str(SCRIPT), command, "--out", str(out), "--top", "tiny_top", "--part", "tiny_part",
                 "--constraints", str(CASES), *extra]
    for key, value in files.items():
        arguments += ["--" + key.replace("_", "-"), str(value)]
    if command == "slack" and "--modes" not in extra:
        arguments += ["--modes", "func,shift"]
    done = subprocess.run(arguments, capture_output=True, text=True, cwd=ROOT)
    return done.returncode, done.stdout + done.stderr


@pytest.mark.parametrize("command", ["slack", "clocks"])
def test_good_design_passes(tmp_path, command):
    status, output = run(command, tmp_path)
    assert status == 0, output
    assert "FAIL" not in output


def test_clock_sinks_include_both_clocks_and_sram_pins(tmp_path):
    status, output = run("clocks", tmp_path, extra=["--corners", "slow"])
    assert status == 0, output
    table = [line.split() for line in output.splitlines()]
    counts = {" ".join(words[:-4]): int(words[-4]) for words in table if len(words) >= 5 and words[-4].isdigit()}
    assert counts["clock clk"] == 8
    assert counts["clock clk_ctrl"] == 1
    assert counts["top"] == 5
    assert counts["u_part0"] == 1
    arrivals = (tmp_path / "clocks_slow" / "arrivals.tsv").read_text()
    assert "memory/A_CLK" in arrivals and "memory/A_BIST_CLK" in arrivals
    assert "cfg_reg/CLK\ttop\tclk_ctrl" in arrivals


def test_slow_path_between_partitions_fails(tmp_path):
    status, output = run("slack", tmp_path, top_spef=CASES / "tiny_top_slow_path.spef")
    assert status == 1
    assert "func/slow: setup WNS -" in output


def test_late_partition_clock_fails_clock_limits(tmp_path):
    status, output = run("clocks", tmp_path, part_spef=CASES / "tiny_part_late_clock.spef")
    assert status == 1
    assert "insertion inside u_part0" in output
    assert "skew" in output and "over 0.7 ns" in output


def test_late_partition_clock_fails_hold(tmp_path):
    status, output = run("slack", tmp_path, part_spef=CASES / "tiny_part_late_clock.spef")
    assert status == 1
    assert "func/fast: hold WNS -" in output


@pytest.mark.parametrize("command", ["slack", "clocks"])
def test_missing_spef_fails(tmp_path, command):
    status, output = run(command, tmp_path, part_spef=tmp_path / "absent.spef")
    assert status == 1
    assert f"missing file {tmp_path / 'absent.spef'}" in output


def test_missing_corner_in_spef_folder_fails(tmp_path):
    status, output = run("slack", tmp_path, top_spef=CASES)
    assert status == 1
    assert "missing file" in output and "slow_1p08V_125C.spef" in output


def test_unannotated_nets_fail(tmp_path):
    status, output = run("slack", tmp_path, part_spef=CASES / "tiny_part_clock_only.spef")
    assert status == 1
    assert "nets without parasitics, over 10" in output


def test_unlinked_instance_fails(tmp_path):
    status, output = run("slack", tmp_path, top_netlist=CASES / "tiny_top_unlinked.v")
    assert status == 1
    assert "1 unlinked instances (clkroot (sg13g2_buf_12))" in output


def test_unreadable_spef_fails(tmp_path):
    status, output = run("slack", tmp_path, top_spef=CASES / "tiny_top_truncated.spef")
    assert status == 1
    assert "sta stopped" in output


def test_time_out_fails(tmp_path):
    status, output = run("slack", tmp_path, extra=["--modes", "func", "--corners", "slow", "--timeout", "0"])
    assert status == 1
    assert "sta ran past 0 s" in output


def test_wrong_copy_count_fails(tmp_path):
    status, output = run("clocks", tmp_path, extra=["--corners", "slow", "--copies", "2"])
    assert status == 1
    assert "4 instances of tiny_part" in output


def test_slew_check_does_not_apply_without_clock_limit(tmp_path):
    done = subprocess.run([sys.executable, str(SCRIPT), "slew", "--constraints", str(CASES), "--out", str(tmp_path)],
                          capture_output=True, text=True)
    assert done.returncode == 0
    assert "does not apply" in done.stdout


def test_slew_limit_without_design_fails(tmp_path):
    done = subprocess.run([sys.executable, str(SCRIPT), "slew", "--constraints", str(CASES / "slew_limited"),
                           "--top", "tiny_top", "--part", "tiny_part", "--out", str(tmp_path)],
                          capture_output=True, text=True)
    assert done.returncode == 1
    assert "set_max_transition 0.5 -clock_path" in done.stdout
    assert "no design was given" in done.stdout


def test_clock_slew_within_limit_passes(tmp_path):
    status, output = run("slew", tmp_path, extra=["--constraints", str(CASES / "slew_limited"), "--modes", "func"])
    assert status == 0, output
    assert "clock slew: PASS" in output


def test_clock_slew_over_limit_fails(tmp_path):
    status, output = run("slew", tmp_path, extra=["--constraints", str(CASES / "slew_limited"), "--modes", "func"],
                         part_spef=CASES / "tiny_part_late_clock.spef")
    assert status == 1
    assert "func/slow: 4 clock pins over 0.5 ns (u_part" in output
