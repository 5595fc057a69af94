#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from signoff_runs import grade_period, level_sources, other_runs, top_grades, top_levels

PROBE = Path(__file__).resolve().parent / "power_window/window_probe.sv"
CLOCK_GATES = Path(__file__).resolve().parent / "scan_shift/clock_gate_cells.v"
RUN_SECONDS = 300

WORKLOAD = "test=workload,seed=1"

# each case's bench run and the window of it that power counts: the first
# march of at-speed MBIST, or the first dump pass of calibration
CASES = {"mbist": ("test=mbist,seed=5", "march"), "calib": ("test=calib,seed=3", "dump")}


class CaseError(Exception):
    pass


def run_name(level, case):
    return level if case == "workload" else f"{level}_{case}"


# the top level's bench on its design file
def bench_sources(cells, top_level="brachium"):
    try:
        _, design, models, _ = level_sources(top_level)
    except (OSError, ValueError, KeyError) as error:
        raise CaseError(f"no bench of {top_level}: {error}")
    sources = [cells, CLOCK_GATES, *design["files"], *models, *design["bench"]["files"], PROBE]
    for path in sources:
        if not Path(path).is_file():
            raise CaseError(f"missing file {path}")
    return design["bench"]["top"], sources


def find_window(simulator, cells, top_level, run, event, period, work):
    top, sources = bench_sources(cells, top_level)
    work.mkdir(parents=True, exist_ok=True)
    (work / "files.f").write_text("".join(f"{path}\n" for path in sources))
    plusargs = [f"+{word}" for word in run.split(",")] + [f"+period_ns={period:g}"]
    command = shlex.split(simulator) + ["-f", str(work / "files.f"), "--top", top, "--top", "window_probe", *plusargs]
    (work / "command.sh").write_text(shlex.join(command) + "\n")
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CaseError(f"the simulation of {run} ran past {RUN_SECONDS} s")
    except OSError as error:
        raise CaseError(f"the simulator could not start: {error}")
    (work / "sim.log").write_text(done.stdout)
    if done.returncode != 0 or not re.search(r"^BENCH PASS$", done.stdout, re.M):
        raise CaseError(f"{run} did not pass in the simulator (exit {done.returncode}); see {work / 'sim.log'}")
    seen = re.findall(rf"^WINDOW {event} \d+ from ([\d.]+) to ([\d.]+)(.*)$", done.stdout, re.M)
    if not seen:
        raise CaseError(f"{run} printed no {event} window; see {work / 'sim.log'}")
    start, end, more = seen[0]
    return float(start), float(end), more.strip(", "), len(seen)


def level_power(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CaseError(f"no readable report at {path}: {error}")
    check = report.get("checks", {}).get("power", {})
    figure = check.get("figures", {}).get("power_mw", {})
    value = figure.get("value") if isinstance(figure, dict) else figure
    if check.get("status") != "pass" or not isinstance(value, (int, float)) or value <= 0:
        raise CaseError(f"{path} gives no passing power")
    return float(value)


def write_case(path, text, window, partition=None):
    lines = [f"# {text}", "[power]", f"from_ns = {window[0]:.1f}", f"to_ns = {window[1]:.1f}"]
    if partition:
        lines.append(f"macro_mw = {{ corr = {partition[1]:.6g} }}  # {partition[0]}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def signoff_run(level, run, case_file, out, cores):
    command = ["signoff", "run", f"signoff/{level}.toml", "--only", "power,ir", "-j", str(cores),
               "-D", f"power_run={run}", "-D", f"power_case={case_file}", "--out", str(out)]
    log = out.parent / f"{out.name}.log"
    print(f"running: {shlex.join(command)}", flush=True)
    start = time.monotonic()
    with open(log, "w") as output:
        subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    verdict = re.findall(r"^SIGNOFF .*", log.read_text(), re.M)
    minutes = (time.monotonic() - start) / 60
    print(f"{out.name}: {verdict[-1][:120] if verdict else 'no verdict'} ({minutes:.1f} min, {log})", flush=True)
    return minutes


def grade_runs(grade, windows, args):
    partition, top = top_grades(args.top_level)[grade]
    results = {}
    for level in (partition, top):
        for case, (run, event) in CASES.items():
            name = run_name(level, case)
            if args.runs and name not in args.runs:
                continue
            try:
                start, end, more, count = windows[grade, case]
                text = (f"the first {event} of {run} at {grade_period(level):g} ns, of {count}: "
                        f"{start:g} to {end:g} ns{', ' + more if more else ''}")
                partition_power = None
                if level == top:
                    source = run_name(partition, case)
                    partition_power = (source, level_power(args.reports / source / "report.json"))
                case_file = args.reports / "ir_cases" / f"{name}.toml"
                write_case(case_file, text, (start, end), partition_power)
                minutes = signoff_run(level, run, case_file, args.reports / name, args.cores)
                results[name] = (level_power(args.reports / name / "report.json"), minutes, None)
            except CaseError as error:
                print(f"{name}: could not run: {error}", flush=True)
                results[name] = (None, None, str(error))
    return results


def main():
    parser = argparse.ArgumentParser(description="power and IR drop of each level in at-speed MBIST and calibration")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cells", required=True, type=Path, help="cell models written from Liberty")
    parser.add_argument("--reports", default=Path("build/signoff"), type=Path)
    parser.add_argument("--jobs", default=2, type=int, help="grades run side by side")
    parser.add_argument("--cores", default=2, type=int, help="cores of each sign-off run")
    parser.add_argument("--top-level", default="brachium", help="the top whose case runs are made, with the partition's")
    parser.add_argument("--runs", nargs="+", help="only these case runs (corr_mbist, brachium-140_calib)")
    args = parser.parse_args()
    grades = top_grades(args.top_level)
    known = [run_name(level, case) for level in top_levels(args.top_level) for case in CASES]
    unknown = sorted(set(args.runs or []) - set(known))
    if unknown:
        print(f"no case run named {', '.join(unknown)}; the case runs are {', '.join(known)}")
        return 1

    running = other_runs()
    if running:
        print(f"another sign-off run is going in this folder (process {' '.join(running)}), so none is started")
        return 1
    missing = [level for level in top_levels(args.top_level) if not (args.reports / level / "report.json").is_file()]
    if missing:
        print(f"the levels' own runs come first: no report for {', '.join(missing)}")
        return 1

    windows = {}
    for grade, (partition, top) in grades.items():
        period = grade_period(partition)
        if grade_period(top) != period:
            print(f"FAIL {partition} and {top} give different periods")
            return 1
        for case, (run, event) in CASES.items():
            try:
                windows[grade, case] = find_window(args.simulator, args.cells, args.top_level, run, event, period,
                                                   args.reports / "ir_cases" / f"{case}-{grade}")
            except CaseError as error:
                print(f"could not find the window of {case} at {grade} MHz: {error}")
                return 1
            start, end, more, count = windows[grade, case]
            print(f"{case} at {period:g} ns: {event} 1 of {count}, {start:g} to {end:g} ns"
                  + (f", {more}" if more else ""), flush=True)

    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for found in pool.map(lambda grade: grade_runs(grade, windows, args), grades):
            results |= found

    print()
    print(f"{'run':22} {'power mW':>9} {'minutes':>8}")
    for name, (power, minutes, error) in results.items():
        if error:
            print(f"{name:22} {'-':>9} {'-':>8}  {error}")
        else:
            print(f"{name:22} {power:9.2f} {minutes:8.1f}")
    failed = [name for name, (_, _, error) in results.items() if error]
    print(f"ir cases: {'all runs made' if not failed else 'could not make ' + ', '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
