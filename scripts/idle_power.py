#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from signoff_runs import grade_period, other_runs, top_grades

LIMIT_PCT = 15.0
PARTITION_COPIES = 4
PERIOD_TOLERANCE = 0.001
IDLE_RUN = "test=idle"
FULL_RUN = "test=workload"


class CheckError(Exception):
    pass


def load(path):
    if not path.is_file():
        raise CheckError(f"no report at {path}")
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        raise CheckError(f"{path} is not readable JSON: {error}")


# standard-cell power: the whole less macros (hardened partitions among them)
# and pads
def cell_power(report, path, run_word, level):
    check = report.get("checks", {}).get("power")
    if not check:
        raise CheckError(f"{path} has no power check")
    if check.get("status") != "pass":
        raise CheckError(f"the power check in {path} says {check.get('status')}")
    figures = {}
    for name, figure in list(report.get("figures", {}).items()) + list(check.get("figures", {}).items()):
        figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"{path} gives no number for {name}")
    total = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run (.+?), mode ", total)
    if not run:
        raise CheckError(f"{path} does not name the run its power comes from")
    if run_word not in re.split(r"[,\s]+", run.group(1)):
        raise CheckError(f"{path} measured the run {run.group(1)}, not {run_word}")
    period = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "period/core_clk"), "")
    clock = re.search(r"runs core_clk at (\S+) ns", period)
    if not clock:
        raise CheckError(f"{path} gives no period of core_clk in the bench run")
    if abs(float(clock.group(1)) - grade_period(level)) > PERIOD_TOLERANCE * grade_period(level):
        raise CheckError(f"{path} ran core_clk at {clock.group(1)} ns, not the grade's {grade_period(level):g} ns")
    cells = figures["power_mw"] - figures["macro_power_mw"] - (figures.get("pad_power_mw") or 0.0)
    return cells, figures, run.group(1)


def changed_inputs(full, idle):
    full_inputs = full.get("inputs", {})
    idle_inputs = idle.get("inputs", {})
    return [name for name in full_inputs.keys() & idle_inputs.keys() if full_inputs[name] != idle_inputs[name]]


def power_run(level, out, plusargs=None, cores=4):
    running = other_runs()
    if running:
        raise CheckError(f"another sign-off run is going in this folder (process {' '.join(running)}), so none is started")
    command = ["signoff", "run", f"signoff/{level}.toml", "--only", "power", "-j", str(cores), "--out", str(out)]
    if plusargs:
        command += ["-D", f"power_run={plusargs}"]
    print(f"running: {' '.join(command)}", flush=True)
    subprocess.run(command)


def full_load(reports, level):
    found, reasons = [], []
    for path in (reports / f"{level}/report.json", reports / f"{level}_power/report.json"):
        if not path.is_file():
            continue
        try:
            report = load(path)
            found.append((path, report, *cell_power(report, path, FULL_RUN, level)))
        except CheckError as error:
            reasons.append(str(error))
    return found, reasons


def level_power(reports, level, run):
    idle_path = reports / f"{level}_idle/report.json"

    found, reasons = full_load(reports, level)
    if run and not found:
        power_run(level, reports / f"{level}_power")
        found, reasons = full_load(reports, level)
    if not found:
        raise CheckError("no full-load power: " + ("; ".join(reasons) or "no report"))

    # the idle run must have measured the same layout as a full-load one
    def fitting():
        idle = load(idle_path)
        return idle, [entry for entry in found if not changed_inputs(entry[1], idle)]

    if run and (not idle_path.is_file() or not fitting()[1]):
        power_run(level, idle_path.parent, IDLE_RUN)
    idle, fits = fitting()
    if run and not fits:
        power_run(level, reports / f"{level}_power")
        found, reasons = full_load(reports, level)
        idle, fits = fitting()
    idle_cells, idle_figures, idle_run = cell_power(idle, idle_path, IDLE_RUN, level)
    if not fits:
        changed = changed_inputs(found[0][1], idle)
        raise CheckError(f"{found[0][0]} and {idle_path} differ in {', '.join(sorted(changed)[:3])}")
    path, _, full_cells, full_figures, full_run = fits[0]
    return {"full": full_cells, "idle": idle_cells, "full_path": path, "idle_path": idle_path,
            "full_run": full_run, "idle_run": idle_run,
            "full_total": full_figures["power_mw"], "idle_total": idle_figures["power_mw"]}


def main():
    parser = argparse.ArgumentParser(description="standard-cell power at idle against full load")
    parser.add_argument("--reports", default=Path("build/signoff"), type=Path,
                        help="folder that holds NAME/, NAME_power/ and NAME_idle/ with report.json")
    parser.add_argument("--run", action="store_true", help="make the power runs that are missing, one at a time")
    parser.add_argument("--top-level", default="brachium", help="the top judged with the partition")
    args = parser.parse_args()
    grades = top_grades(args.top_level)

    levels = {}
    failures = []
    for level in [level for pair in grades.values() for level in pair]:
        try:
            levels[level] = level_power(args.reports, level, args.run)
        except CheckError as error:
            failures.append(f"{level}: {error}")

    for level, found in levels.items():
        print(f"{level}: full {found['full_path']} (run {found['full_run']}, total {found['full_total']:.4g} mW)")
        print(f"{level}: idle {found['idle_path']} (run {found['idle_run']}, total {found['idle_total']:.4g} mW)")

    # the chip of each grade: its top and the partition copies
    rows = []
    for grade, (partition, top) in grades.items():
        chip = "chip" if grade == "120" else f"chip-{grade}"
        if partition in levels:
            rows.append((partition, "one partition", levels[partition]["full"], levels[partition]["idle"], None))
        if top in levels:
            rows.append((top, "top cells alone", levels[top]["full"], levels[top]["idle"], None))
        if partition in levels and top in levels:
            rows.append((chip, f"top and {PARTITION_COPIES} partitions",
                         levels[top]["full"] + PARTITION_COPIES * levels[partition]["full"],
                         levels[top]["idle"] + PARTITION_COPIES * levels[partition]["idle"], grade))
        else:
            failures.append(f"{chip}: a level of the {grade} MHz grade is missing")

    print()
    width = max([13] + [len(row[0]) for row in rows])
    print(f"{'level':{width}} {'counted':26} {'full mW':>10} {'idle mW':>10} {'ratio':>7}")
    judged = []
    for name, cells, full, idle, grade in rows:
        if full <= 0:
            failures.append(f"{name}: full-load standard-cell power is {full:.4g} mW")
            print(f"{name:{width}} {cells:26} {full:10.4f} {idle:10.4f}     n/a")
            continue
        ratio = 100.0 * idle / full
        verdict = ""
        if grade:
            judged.append(ratio <= LIMIT_PCT)
            verdict = " PASS" if judged[-1] else " FAIL"
        print(f"{name:{width}} {cells:26} {full:10.4f} {idle:10.4f} {ratio:6.1f}%{verdict}")

    for failure in failures:
        print(f"could not measure {failure}")
    if len(judged) != len(grades) or not all(judged) or failures:
        print(f"idle power FAIL: the chip's standard cells at idle must take at most {LIMIT_PCT:g}% of full load "
              f"at every grade")
        return 1
    print(f"idle power PASS: at most {LIMIT_PCT:g}% of full load at {' and '.join(grades)} MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
