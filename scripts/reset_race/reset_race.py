#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from signoff_runs import grade_period, level_sources, top_grades  # noqa: E402

HERE = Path(__file__).resolve().parent
FLOPS = HERE / "race_flops.v"
CLOCK_GATES = HERE.parent / "scan_shift/clock_gate_cells.v"
BENCH_TOP = "brachium_reset_tb"
RACE_RUNS = ["fab_race", "core_race"]
RUN_SECONDS = 300

TRIAL = re.compile(r"race trial (\d+): (\w+) asserted at (\d+) ps, (\d+) ps before edge a \+ (\d+) at (\d+) ps")
RESOLUTION = re.compile(r"^RACE (\d+) ps (\S+) D (\S) to (\S), (\d+) ps before the edge, took (\S)", re.M)
SUMMARY = re.compile(r"^[0-9.]+ ns: ((?!race trial|FAILED).*(?:in \d+ of \d+ (?:trials|resets)|after a release|"
                     r"not answered ERROR: \d+ of \d+))$", re.M)


class CheckError(Exception):
    pass


def modules(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


def instances(text, names):
    found = re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|\w+)\s*\(", text, re.M | re.S)
    return {name for name in found if name in names}


# cell modules split into their texts; a flip-flop has an edge-triggered process
def cell_library(path):
    text = path.read_text()
    parts = re.split(r"(?=^module )", text, flags=re.M)
    cells = {}
    for part in parts:
        match = re.match(r"module\s+(\w+)", part)
        if match:
            cells[match.group(1)] = part
    return cells


def is_flop(text):
    return re.search(r"always\s*@\s*\(\s*(posedge|negedge)", text) is not None


# the RTL files that hold the modules the netlist leaves out, and theirs
def rtl_for(netlist_text, rtl_files):
    defined = {}
    for path in rtl_files:
        for name in modules(Path(path).read_text()):
            defined.setdefault(name, path)
    wanted = instances(netlist_text, defined)
    chosen = []
    while wanted:
        path = defined[wanted.pop()]
        if path not in chosen:
            chosen.append(path)
            wanted |= instances(Path(path).read_text(), defined)
    return sorted(chosen, key=rtl_files.index)


def simulate(simulator, file_list, plusargs, work):
    work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", BENCH_TOP] + plusargs
    (work / "command.sh").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {RUN_SECONDS} s")
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")
    (work / "sim.log").write_text(run.stdout)
    return run, time.monotonic() - start


def judge(name, run, seconds, window_ps, race_run):
    text = run.stdout
    lines = []
    passed = (run.returncode == 0 and re.search(r"^BENCH PASS$", text, re.M) is not None
              and re.search(r"^BENCH FAIL$", text, re.M) is None)
    failed_checks = re.findall(r"FAILED (.*)$", text, re.M)
    resolutions = [(int(m.group(1)), m.group(2)) for m in RESOLUTION.finditer(text)]
    trials = [(int(m.group(1)), m.group(2), int(m.group(3)), int(m.group(4)), int(m.group(5)))
              for m in TRIAL.finditer(text)]

    # resolutions at edges less than a window after each assertion
    blind = []
    in_trials = 0
    for number, port, assert_ps, lead_ps, offset in trials:
        seen = [flop for at, flop in resolutions if 0 < at - assert_ps < window_ps]
        in_trials += len(seen)
        if not seen:
            blind.append(f"trial {number} ({port} {lead_ps} ps before edge a + {offset})")
    if race_run:
        lines.append(f"{len(resolutions)} random resolutions, {in_trials} of them at the race edges")
        lines.append(f"{len(trials)} race trials, {len(trials) - len(blind)} with a random resolution")
        for trial in blind[:5]:
            lines.append(f"no random resolution in {trial}")
        if not trials:
            lines.append("no race trial was run")
    else:
        lines.append(f"{len(resolutions)} random resolutions")
    for match in SUMMARY.finditer(text):
        lines.append(match.group(1))
    kinds = {}
    for check in failed_checks:
        kinds.setdefault(re.sub(r"\d+", "N", check), []).append(check)
    for found in kinds.values():
        lines.append(f"FAILED {found[0]}" + (f" ({len(found)} such)" if len(found) > 1 else ""))
    if re.search(r"^BENCH (PASS|FAIL)$", text, re.M) is None:
        lines.append(f"no verdict (exit {run.returncode})")
    ok = passed and not blind and (trials or not race_run)
    verdict = "PASS" if ok else "FAIL"
    print(f"{name}: BENCH {'PASS' if passed else 'FAIL'}, {seconds:.1f} s, {verdict}")
    for line in lines:
        print(f"  {line}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="the reset bench on the synthesized top with setup-window flip-flops")
    parser.add_argument("--simulator", default=os.environ.get("SIM4", ""))
    parser.add_argument("--cells", required=True, type=Path, help="cell models written from Liberty")
    parser.add_argument("--netlist", required=True, type=Path, help="the top's synthesized netlist")
    parser.add_argument("--top-level", default="brachium")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--runs", nargs="*", help="test names of the bench to run, by default all of them")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not args.simulator:
        print("FAIL no simulator given (SIM4)")
        return 1
    for path in (args.cells, args.netlist):
        if not path.is_file():
            print(f"FAIL missing {path}")
            return 1

    try:
        _, design, memory_models, benches = level_sources(args.top_level)
        periods = [grade_period(level) for _, level in top_grades(args.top_level).values()]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL no design for {args.top_level}: {error}")
        return 1
    bench = next((entry for entry in benches if entry.get("top") == BENCH_TOP), None)
    if bench is None:
        print(f"FAIL {args.top_level} has no extra bench {BENCH_TOP}")
        return 1

    netlist_text = args.netlist.read_text()
    cells = cell_library(args.cells)
    models = set(modules(FLOPS.read_text()))
    window = re.search(r"WINDOW_PS = (\d+);", FLOPS.read_text())
    if window is None:
        print(f"FAIL no window in {FLOPS}")
        return 1
    window_ps = int(window.group(1))

    # every flip-flop cell in the simulated files needs its race model
    rtl = rtl_for(netlist_text, list(design["files"]))
    used = {}
    for text in [netlist_text] + [Path(path).read_text() for path in rtl]:
        for name in re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M):
            used[name] = used.get(name, 0) + 1
    unknown = sorted(name for name in used if name not in cells and name not in models
                     and name not in modules(CLOCK_GATES.read_text()))
    flops = sorted(name for name in used if name in cells and is_flop(cells[name]))
    unmodelled = [name for name in flops if name not in models]
    print(f"netlist {args.netlist}, partition and clock gates from {', '.join(rtl)}")
    for name in flops:
        state = "race model" if name in models else "NO RACE MODEL"
        print(f"  flip-flop cell {name}: {used[name]} instances, {state}")
    for name in unknown:
        print(f"  cell {name}: no model")
    if not flops:
        print("  no flip-flop cell in the netlist")
    if unmodelled or unknown or not flops:
        print("reset race check FAIL: the netlist has cells without a model")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    library = args.out / "cells.v"
    library.write_text("".join(text for name, text in cells.items() if name not in models))
    bench_files = list(bench["files"])
    top_file = next((path for path in bench_files if BENCH_TOP in modules(Path(path).read_text())), None)
    if top_file is None:
        print(f"FAIL no file of the bench defines {BENCH_TOP}")
        return 1
    files = ([path for path in bench_files if path != top_file] + [library, CLOCK_GATES] + memory_models + rtl
             + [args.netlist, FLOPS, top_file])
    for path in files:
        if not Path(path).is_file():
            print(f"FAIL missing file {path}")
            return 1
    file_list = args.out / "files.f"
    file_list.write_text("\n".join(["-DFUNCTIONAL"] + [str(path) for path in files]) + "\n")

    cases = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), "")
        if args.runs and test not in args.runs:
            continue
        for period in periods:
            name = f"{test} {' '.join(w for w in words if not w.startswith('+test='))} at {period} ns"
            work = args.out / f"{test}_{period}"
            cases.append((name, test, words + [f"+period_ns={period}"] + args.plusarg, work))
    if not cases:
        print("FAIL no run was chosen")
        return 1
    missing = [test for test in RACE_RUNS if (not args.runs or test in args.runs)
               and not any(case[1] == test for case in cases)]
    if missing:
        print(f"FAIL the bench's plusargs have no run {', '.join(missing)}")
        return 1

    def one(case):
        name, test, plusargs, work = case
        try:
            return case, simulate(args.simulator, file_list, plusargs, work), None
        except CheckError as error:
            return case, None, error

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(one, cases))
    rows = []
    print()
    for (name, test, plusargs, work), result, error in outcomes:
        if error is not None:
            print(f"{name}: could not run: {error}\n  FAIL")
            ok = False
        else:
            ok = judge(name, result[0], result[1], window_ps, test in RACE_RUNS)
        rows.append((name, "PASS" if ok else "FAIL"))

    failures = sum(result == "FAIL" for _, result in rows)
    (args.out / "report.txt").write_text("".join(f"{name:36} {result}\n" for name, result in rows))
    print()
    for name, result in rows:
        print(f"{name:36} {result}")
    print(f"reset race check {'FAIL' if failures else 'PASS'}: {len(rows) - failures} of {len(rows)} runs passed "
          f"in {time.monotonic() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
