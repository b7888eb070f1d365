#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the specification's clock tree limits, in ns
MAX_INSERTION = 5.1
MAX_PARTITION_INSERTION = 2.7
MAX_SKEW = 0.7

# sign-off corners, with the SRAM views that go with each
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "cells": "sg13g2_stdcell_slow_1p08V_125C", "memories": "slow_1p08V_125C"},
    "fast": {"name": "fast_1p32V_m40C", "cells": "sg13g2_stdcell_fast_1p32V_m40C", "memories": "fast_1p32V_m55C"},
}


class Check:
    def __init__(self, out):
        self.out = out
        self.failures = []
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.say(f"FAIL: {text}")

    def finish(self, name, verdict="PASS"):
        if self.failures:
            self.say(f"{name}: FAIL ({len(self.failures)} failures)")
        else:
            self.say(f"{name}: {verdict}")
        self.out.mkdir(parents=True, exist_ok=True)
        (self.out / "summary.txt").write_text("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def spef_path(given, corner):
    path = Path(given)
    if path.is_dir():
        return path / f"{CORNERS[corner]['name']}.spef"
    return path


def libraries(check, args, corner):
    # The SRAM views give A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for 64 fF, so copies
    # with 0.064 pF are read, as in the flow.
    library_dir = Path(args.liberty_dir)
    found = [library_dir / f"{CORNERS[corner]['cells']}.lib"]
    macros = set()
    for netlist in (args.top_netlist, args.part_netlist):
        macros.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.MULTILINE))
    views = check.out / "views"
    views.mkdir(parents=True, exist_ok=True)
    for macro in sorted(macros):
        source = library_dir / f"{macro}_{CORNERS[corner]['memories']}.lib"
        if not source.is_file():
            check.fail(f"missing file {source}")
            continue
        copy = views / source.name
        text = source.read_text().replace('max_capacitance  : "6.4e-14"', "max_capacitance : 0.064")
        copy.write_text(text)
        found.append(copy)
    for library in found:
        if not library.is_file():
            check.fail(f"missing file {library}")
    return found


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def run_session(check, args, folder, settings, scripts):
    folder = folder.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    result_file = folder / "results.tsv"
    if result_file.exists():
        result_file.unlink()
    lines = [f"set {key} {{{value}}}" for key, value in settings.items()]
    lines.append(f"set result_file {{{result_file}}}")
    lines += [f"source {{{ROOT / 'scripts' / script}}}" for script in scripts]
    session = folder / "session.tcl"
    session.write_text("\n".join(lines) + "\n")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(session)]
    log = folder / "session.log"
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
        except FileNotFoundError:
            check.fail("sta is not installed")
            return None
        except subprocess.TimeoutExpired:
            check.fail(f"{folder.name}: sta ran past {args.timeout} s, see {log}")
            return None
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if done.returncode != 0 or errors:
        check.fail(f"{folder.name}: sta stopped ({errors[0] if errors else 'exit ' + str(done.returncode)}), see {log}")
        return None
    results = {}
    if result_file.exists():
        for line in result_file.read_text().splitlines():
            fields = line.split("\t")
            results.setdefault(fields[0], []).append(fields[1:])
    return results


def inputs_present(check, args, corners, modes):
    present = True
    files = [Path(args.top_netlist), Path(args.part_netlist)]
    for corner in corners:
        files += [spef_path(args.top_spef, corner), spef_path(args.part_spef, corner)]
    files += [Path(args.constraints) / f"{args.top}.{mode}.sdc" for mode in modes]
    for path in dict.fromkeys(files):
        if not path.is_file():
            check.fail(f"missing file {path}")
            present = False
    return present


def session_settings(check, args, corner, mode):
    return {
        "liberty": tcl_list(libraries(check, args, corner)),
        "netlists": tcl_list([Path(args.part_netlist).resolve(), Path(args.top_netlist).resolve()]),
        "top": args.top,
        "part_cell": args.part,
        "part_clock": args.part_clock,
        "top_spef": spef_path(args.top_spef, corner).resolve(),
        "part_spef": spef_path(args.part_spef, corner).resolve(),
        "sdc": (Path(args.constraints) / f"{args.top}.{mode}.sdc").resolve(),
    }


def judge_design(check, args, label, results):
    for key in ("unlinked", "copies", "unannotated"):
        if key not in results:
            check.fail(f"{label}: sta gave no {key} figure")
            return False
    unlinked, names = results["unlinked"][0]
    if int(unlinked):
        check.fail(f"{label}: {unlinked} unlinked instances ({names})")
    copies, names = results["copies"][0]
    if int(copies) != args.copies:
        check.fail(f"{label}: {copies} instances of {args.part} ({names}), expected {args.copies}")
    if "unloaded" in results:
        check.say(f"{label}: {results['unloaded'][0][0]} drivers without loads carry no parasitics")
    missing, names = results["unannotated"][0]
    if int(missing) > args.max_unannotated:
        check.fail(f"{label}: {missing} nets without parasitics, over {args.max_unannotated} ({names})")
    return True


def slack(args):
    check = Check(Path(args.out))
    corners = args.corners.split(",")
    modes = args.modes.split(",")
    if not inputs_present(check, args, corners, modes):
        return check.finish("flat timing")
    rows = []
    for corner in corners:
        for mode in modes:
            label = f"{mode}/{corner}"
            folder = check.out / f"{mode}_{corner}"
            settings = session_settings(check, args, corner, mode)
            check.say(f"timing {label} in {folder}")
            results = run_session(check, args, folder, settings, ["flat_load.tcl", "flat_timing.tcl"])
            if results is None or not judge_design(check, args, label, results):
                continue
            if "setup" not in results or "hold" not in results:
                check.fail(f"{label}: sta gave no slack")
                continue
            setup = [float(value) for value in results["setup"][0]]
            hold = [float(value) for value in results["hold"][0]]
            rows.append((mode, corner, *setup, *hold, int(results["unannotated"][0][0])))
            for name, figures in (("setup", setup), ("hold", hold)):
                if figures[0] < 0:
                    check.fail(f"{label}: {name} WNS {figures[0]:.3f} ns, TNS {figures[1]:.3f} ns over {int(figures[2])} endpoints, see {folder / 'paths.rpt'}")
    check.say()
    check.say(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'fails':>6} {'hold WNS':>10} {'hold TNS':>11} {'fails':>6} {'unannotated':>11}")
    for mode, corner, setup_wns, setup_tns, setup_count, hold_wns, hold_tns, hold_count, missing in rows:
        check.say(f"{mode:6} {corner:6} {setup_wns:10.3f} {setup_tns:11.3f} {setup_count:6.0f} {hold_wns:10.3f} {hold_tns:11.3f} {hold_count:6.0f} {missing:11d}")
    if len(rows) != len(corners) * len(modes):
        check.fail(f"{len(corners) * len(modes) - len(rows)} of {len(corners) * len(modes)} mode and corner runs gave no slack")
    return check.finish("flat timing")


def spread(values):
    return min(values), max(values), statistics.fmean(values)


def clocks(args):
    check = Check(Path(args.out))
    corners = args.corners.split(",")
    if not inputs_present(check, args, corners, [args.mode]):
        return check.finish("clock tree")
    check.say("Arrivals count from the rising edge at the clock port, without the OCV derate. Inside a partition")
    check.say("they count from the top-side driver of its clock pin, so the wire from that driver to the pin is")
    check.say("charged to the partition. The limit is judged there. Arrivals past the first cell inside the")
    check.say("partition are given for comparison.")
    for corner in corners:
        label = f"{args.mode}/{corner}"
        folder = check.out / f"clocks_{corner}"
        settings = session_settings(check, args, corner, args.mode)
        check.say(f"clock tree {label} in {folder}")
        results = run_session(check, args, folder, settings, ["flat_load.tcl", "clock_tree_report.tcl"])
        if results is None or not judge_design(check, args, label, results):
            continue
        arrivals_file = folder / "arrivals.tsv"
        if "unclocked" not in results or not arrivals_file.exists():
            check.fail(f"{label}: sta gave no arrivals")
            continue
        unclocked, names = results["unclocked"][0]
        if int(unclocked):
            check.fail(f"{label}: {unclocked} register or SRAM clock pins get no clock ({names})")
        by_group = {}
        by_clock = {}
        inside = {}
        past_entry = {}
        every = []
        for line in arrivals_file.read_text().splitlines():
            pin, group, clock_names, time, inner, beyond = line.split("\t")
            time = float(time)
            every.append(time)
            by_group.setdefault(group, []).append(time)
            for clock in clock_names.split(","):
                by_clock.setdefault(clock, []).append(time)
            if inner:
                inside.setdefault(group, []).append(float(inner))
                past_entry.setdefault(group, []).append(float(beyond))
        if not every:
            check.fail(f"{label}: no register or SRAM clock pin has a clock")
            continue
        for clock in args.clocks.split(","):
            if clock not in by_clock:
                check.fail(f"{label}: clock {clock} reaches no register or SRAM clock pin")
        pins = {fields[0]: (fields[1], float(fields[2]), float(fields[3])) for fields in results.get("pin", [])}
        check.say()
        check.say(f"{corner} corner, arrivals in ns ({results['constant'][0][0]} tied clock pins left out)")
        check.say(f"{'sinks':28} {'pins':>7} {'min':>7} {'max':>7} {'mean':>7}")
        rows = [(f"clock {clock}", values) for clock, values in sorted(by_clock.items())]
        rows += [(f"{group}", values) for group, values in sorted(by_group.items())]
        rows += [(f"{group} inside", values) for group, values in sorted(inside.items())]
        rows += [(f"{group} past first cell", values) for group, values in sorted(past_entry.items())]
        rows.append(("all", every))
        for name, values in rows:
            low, high, mean = spread(values)
            check.say(f"{name:28} {len(values):7d} {low:7.3f} {high:7.3f} {mean:7.3f}")
        for copy, (driver, time, entry) in sorted(pins.items()):
            check.say(f"{copy}/{args.part_clock} driven by {driver} at {time:.3f}, first cell inside at {entry:.3f}")
        low, high, mean = spread(every)
        check.say(f"insertion {high:.3f} (limit {MAX_INSERTION}), skew {high - low:.3f} (limit {MAX_SKEW})")
        if high > MAX_INSERTION:
            check.fail(f"{label}: insertion delay {high:.3f} ns over {MAX_INSERTION} ns")
        if high - low > MAX_SKEW:
            check.fail(f"{label}: skew {high - low:.3f} ns over {MAX_SKEW} ns")
        for group, values in sorted(inside.items()):
            if max(values) > MAX_PARTITION_INSERTION:
                check.fail(f"{label}: insertion inside {group} {max(values):.3f} ns over {MAX_PARTITION_INSERTION} ns")
        if len(pins) != args.copies:
            check.fail(f"{label}: clock pins of {len(pins)} partition copies timed, expected {args.copies}")
    return check.finish("clock tree")


def slew_limits(path):
    limits = []
    text = re.sub(r"\\\n", " ", path.read_text())
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
            limits.append((number, code.strip()))
    return limits


def slew(args):
    check = Check(Path(args.out))
    files = sorted(Path(args.constraints).glob("*.sdc"))
    if not files:
        check.fail(f"no SDC in {args.constraints}")
        return check.finish("clock slew")
    if not any(slew_limits(path) for path in files):
        check.say(f"No SDC in {args.constraints} ({len(files)} files) limits the slew on clock paths (set_max_transition -clock_path).")
        return check.finish("clock slew", "does not apply")

    # the tightest limit of the mode, from the top's or the partition's file, holds at every clock pin
    modes = args.modes.split(",")
    limits = {}
    for mode in modes:
        for design in (args.top, args.part):
            path = Path(args.constraints) / f"{design}.{mode}.sdc"
            if not path.is_file():
                continue
            for number, code in slew_limits(path):
                check.say(f"{path}:{number}: {code}")
                value = re.search(r"\s(\d+(?:\.\d*)?|\.\d+)(?:\s|$)", code)
                if not value:
                    check.fail(f"{path}:{number}: no numeric limit")
                    continue
                limits[mode] = min(limits.get(mode, float("inf")), float(value.group(1)))
    if not limits:
        check.fail(f"the SDCs of modes {args.modes} set no numeric clock slew limit, though another SDC in {args.constraints} does")
        return check.finish("clock slew")
    if not args.top_netlist:
        check.fail("the SDC limits the slew on clock paths, and no design was given to measure")
        return check.finish("clock slew")
    corners = args.corners.split(",")
    if not inputs_present(check, args, corners, list(limits)):
        return check.finish("clock slew")
    rows = []
    for corner in corners:
        for mode, limit in limits.items():
            label = f"{mode}/{corner}"
            folder = check.out / f"slew_{mode}_{corner}"
            settings = session_settings(check, args, corner, mode)
            settings["slew_limit"] = limit
            check.say(f"clock slew {label} in {folder}")
            results = run_session(check, args, folder, settings, ["flat_load.tcl", "clock_slew.tcl"])
            if results is None or not judge_design(check, args, label, results):
                continue
            if "worst_slew" not in results or "over_limit" not in results:
                check.fail(f"{label}: sta gave no slews")
                continue
            worst, pin = results["worst_slew"][0]
            count, names = results["over_limit"][0]
            rows.append((mode, corner, int(results["clock_pins"][0][0]), float(worst), limit, pin))
            if int(count):
                check.fail(f"{label}: {count} clock pins over {limit} ns ({names})")
    check.say()
    check.say(f"{'mode':6} {'corner':6} {'pins':>7} {'worst':>7} {'limit':>7}  pin")
    for mode, corner, pins, worst, limit, pin in rows:
        check.say(f"{mode:6} {corner:6} {pins:7d} {worst:7.3f} {limit:7.3f}  {pin}")
    if len(rows) != len(corners) * len(limits):
        check.fail(f"{len(corners) * len(limits) - len(rows)} of {len(corners) * len(limits)} mode and corner runs gave no slews")
    return check.finish("clock slew")


def main():
    parser = argparse.ArgumentParser(description="Timing of the top and its partition copies read as one flat design.")
    commands = parser.add_subparsers(dest="command", required=True)

    def design_options(command, required=True):
        command.add_argument("--top-netlist", required=required)
        command.add_argument("--part-netlist", required=required)
        command.add_argument("--top-spef", required=required, help="CORNER.spef in this folder, or one file for every corner")
        command.add_argument("--part-spef", required=required, help="CORNER.spef in this folder, or one file for every corner")
        command.add_argument("--top", default="xpic_top")
        command.add_argument("--part", default="xpic_part")
        command.add_argument("--part-clock", default="clk")
        command.add_argument("--copies", type=int, default=4)
        command.add_argument("--constraints", default=str(ROOT / "constraints"))
        command.add_argument("--corners", default="slow,fast")
        command.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib"))
        command.add_argument("--max-unannotated", type=int, default=10)
        command.add_argument("--threads", type=int, default=4)
        command.add_argument("--timeout", type=int, default=3600)
        command.add_argument("--out", required=True)

    command = commands.add_parser("slack", help="setup and hold in every mode and corner")
    design_options(command)
    command.add_argument("--modes", default="func,shift,mbist")
    command = commands.add_parser("clocks", help="insertion delay and skew at every register and SRAM clock pin")
    design_options(command)
    command.add_argument("--mode", default="func")
    command.add_argument("--clocks", default="clk,clk_ctrl")
    command = commands.add_parser("slew", help="slew at every clock tree pin, where the SDC limits it")
    design_options(command, required=False)
    command.add_argument("--modes", default="func,shift,mbist")

    args = parser.parse_args()
    return {"slack": slack, "clocks": clocks, "slew": slew}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
