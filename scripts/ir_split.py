#!/usr/bin/env python3
import argparse
import json
import re
import sys

from ir_cases import CASES, WORKLOAD, run_name
from signoff_runs import grade_period, top_grades, top_levels

LEVEL_SHARE = 1.5
RAIL_LIMIT = 3.0
RAILS = ("VDD", "VSS")
PERIOD_TOLERANCE = 0.001


class ReportError(Exception):
    pass


def item_text(check, name):
    return next((item.get("text", "") for item in check.get("items", []) if item.get("name") == name), None)


# the drop of each rail in percent, with its millivolts and worst node
def rail_drops(report):
    check = report.get("checks", {}).get("ir", {})
    drops = {}
    for rail in RAILS:
        text = item_text(check, f"drop/{rail}")
        if text is None:
            raise ReportError(f"no static IR drop of {rail} (item drop/{rail}) in the report")
        found = re.match(r"\s*(\d+(?:\.\d+)?(?:e-?\d+)?)\s*%.*?,\s*(\S+)\s*mV at (.+)$", text)
        if not found:
            raise ReportError(f"unread drop/{rail}: {text[:80]!r}")
        drops[rail] = (float(found.group(1)), found.group(2), found.group(3).strip())
    return drops


# which bench run, at which period and over which window the power was taken
def power_source(report, level, case):
    check = report.get("checks", {}).get("power")
    if not check:
        raise ReportError("no power check in the report")
    figure = check.get("figures", {}).get("power_mw", {})
    power = figure.get("value") if isinstance(figure, dict) else figure
    if check.get("status") != "pass" or not isinstance(power, (int, float)):
        raise ReportError(f"the power check says {check.get('status')} and gives no power")
    total = item_text(check, "total") or ""
    run = re.search(r"on the run (.+?), mode ", total)
    expected = WORKLOAD if case == "workload" else CASES[case][0]
    if not run or run.group(1).split()[0] != expected:
        raise ReportError(f"the power comes from {run.group(1) if run else 'no named run'}, not {expected}")
    clock = re.search(r"runs core_clk at (\S+) ns", item_text(check, "period/core_clk") or "")
    if not clock:
        raise ReportError("the report gives no period of core_clk in the bench run")
    period, wanted = float(clock.group(1)), grade_period(level)
    if abs(period - wanted) > PERIOD_TOLERANCE * wanted:
        raise ReportError(f"the bench ran core_clk at {period:g} ns, not the grade's {wanted:g} ns")
    window = next((re.search(r"counted from (\S+) to (\S+) ns", note) for note in check.get("notes", [])
                   if "counted from" in note), None)
    if case != "workload" and not window:
        raise ReportError("the power is not taken over a window, so idle time counts in it")
    where = f"{window.group(1)} to {window.group(2)} ns" if window else "whole run"
    return f"{power:.4g} mW on {run.group(1)}, {where}"


def main():
    parser = argparse.ArgumentParser(description="static IR drop of each level and case against its share")
    parser.add_argument("--top-level", default="brachium", help="the top whose levels are split with the partition's")
    parser.add_argument("reports", nargs="+", metavar="NAME=REPORT")
    args = parser.parse_args()

    given = {}
    for argument in args.reports:
        name, _, path = argument.partition("=")
        if not path:
            print(f"FAIL argument {argument!r} is not NAME=REPORT")
            return 1
        given[name] = path

    failures = 0
    drops = {}
    for level in top_levels(args.top_level):
        for case in ("workload", *CASES):
            name = run_name(level, case)
            path = given.pop(name, None)
            try:
                if path is None:
                    raise ReportError("no report given")
                try:
                    with open(path) as report_file:
                        report = json.load(report_file)
                except (OSError, ValueError) as error:
                    raise ReportError(str(error))
                if report.get("name") != level:
                    raise ReportError(f"the report is of {report.get('name')}, not {level}")
                rails = rail_drops(report)
                source = power_source(report, level, case)
            except ReportError as error:
                print(f"FAIL {name:<22} could not run: {path}: {error}")
                failures += 1
                continue
            for rail, (percent, millivolts, node) in rails.items():
                status = "PASS" if percent <= LEVEL_SHARE else "FAIL"
                failures += status == "FAIL"
                print(f"{status} {name:<22} {rail} {percent:.3f}% against {LEVEL_SHARE}% "
                      f"({millivolts} mV at {node}; {source})")
            drops[level, case] = rails
    for name in given:
        print(f"FAIL {name:<22} is no level and case of the split")
        failures += 1

    # the partition's drop and the top's add rail by rail in each case
    for grade, (partition, top) in top_grades(args.top_level).items():
        for case in ("workload", *CASES):
            if (partition, case) not in drops or (top, case) not in drops:
                print(f"FAIL sum {grade} {case:<12} not known, since a level could not be read")
                failures += 1
                continue
            for rail in RAILS:
                total = drops[partition, case][rail][0] + drops[top, case][rail][0]
                status = "PASS" if total <= RAIL_LIMIT else "FAIL"
                failures += status == "FAIL"
                print(f"{status} sum {grade} {case:<12} {rail} {total:.3f}% against {RAIL_LIMIT}%")

    print(f"ir_split: {'all checks passed' if failures == 0 else f'{failures} check(s) failed'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
