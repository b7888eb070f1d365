import os
import re
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
SMALL_NETLIST = os.path.join(ROOT, "tests", "cases", "scan", "xpic_part_chains.v")
BUILD = os.path.abspath(os.environ.get("SCAN_TEST_BUILD", os.path.join(ROOT, "build", "scansim", "test")))
PART_NETLIST = os.environ.get("SCAN_PART_NETLIST")

# the message that each broken netlist must give, and the number of chains it breaks
EXPECTED_FAILURES = {
    "skip": (r"chain \d+: FAIL, length (\d+), expected (\d+)", 1),
    "cut": (r"chain \d+: FAIL, its sequence never reaches scan_out", 1),
    "cross": (r"chain [01]: FAIL, scan_out carries the sequence of scan_in\[[01]\]", 2),
}


def run(*arguments):
    result = subprocess.run([sys.executable, *arguments], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    print(result.stdout)
    return result


def simulate(name, netlist):
    return run(os.path.join(HERE, "scan_sim.py"), "--design", "xpic_part", "--netlist", netlist,
               "--build", os.path.join(BUILD, name), "--cells", BUILD)


def mutant(kind, netlist, name):
    os.makedirs(BUILD, exist_ok=True)
    output = os.path.join(BUILD, f"{name}.v")
    result = run(os.path.join(HERE, "scan_mutate.py"), kind, netlist, output)
    assert result.returncode == 0
    return output


def check_failure(kind, result):
    pattern, chains = EXPECTED_FAILURES[kind]
    assert result.returncode == 1
    assert f"scan: {4 - chains} passed, {chains} failed" in result.stdout
    failures = re.findall(pattern, result.stdout)
    assert len(failures) == chains
    if kind == "skip":
        measured, expected = map(int, failures[0])
        assert measured == expected - 1


def test_small_chains_pass():
    result = simulate("small", SMALL_NETLIST)
    assert result.returncode == 0
    assert re.findall(r"chain \d+: length (\d+)", result.stdout) == ["5", "5", "5", "4"]
    assert "scan: 4 passed, 0 failed" in result.stdout


@pytest.mark.parametrize("kind", sorted(EXPECTED_FAILURES))
def test_small_chains_broken(kind):
    result = simulate(f"small_{kind}", mutant(kind, SMALL_NETLIST, f"small_{kind}"))
    check_failure(kind, result)


@pytest.mark.parametrize("kind", sorted(EXPECTED_FAILURES))
def test_partition_chains_broken(kind):
    assert PART_NETLIST, "SCAN_PART_NETLIST names no partition netlist"
    assert os.path.exists(PART_NETLIST), f"{PART_NETLIST} is missing"
    result = simulate(f"part_{kind}", mutant(kind, PART_NETLIST, f"part_{kind}"))
    check_failure(kind, result)
