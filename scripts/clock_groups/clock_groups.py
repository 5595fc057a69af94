#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from signoff_runs import level_sources  # noqa: E402

PROBE = Path(__file__).resolve().parent / "group_probe.sv"
CLOCK_GATES = Path(__file__).resolve().parent.parent / "scan_shift/clock_gate_cells.v"
RUN_SECONDS = 120
PERIOD_NS = 8.333

PARTITIONS = [f"corr{number}" for number in range(4)]
GROUPS = ["hold", "operand0", "operand1", "operand2", "multiply0", "multiply1", "multiply2",
          "sum0", "sum1", "sum2", "matrix", "cov0", "cov1", "pipeline", "output", "host", "bist"]

# tests of the locked bench and of the gating bench, seeded from the benches'
# own lists
LOCKED_TESTS = ["workload", "calib", "mbist", "core_reset", "host", "test_mode"]
GATING_TESTS = ["gaps", "dump_read", "mbist_after_dump", "ahb"]

SUMMARY = re.compile(
    r"^GROUP (corr\d) (\w+) bins (\d+) (\d+) (\d+) (\d+) edges (\d+) expected (\d+) seen (\d+) outside (\d+) "
    r"missed (\d+) stray (\d+) window (\d+)/(\d+) test (\d+)/(\d+) counts((?: \d:(?:-|\d+=\d+/\d+))+)$", re.M)
FIELDS = ["bins0", "bins1", "bins2", "bins3", "edges", "expected", "seen", "outside", "missed", "stray",
          "window_seen", "window", "test_seen", "test"]


class CheckError(Exception):
    pass


def plusargs_of(entries, test):
    for entry in entries:
        words = entry.split()
        if f"+test={test}" in words:
            return words
    raise CheckError(f"no bench run named {test}")


def benches(top_level):
    design_file, design, models, extra_benches = level_sources(top_level)
    gating = [bench for bench in extra_benches if bench.get("top") == "brachium_gating_tb"]
    if not gating:
        raise CheckError(f"signoff/{top_level}.toml names no gating bench")
    runs = []
    for test in LOCKED_TESTS:
        runs.append((test, design["bench"]["top"], design["bench"]["files"],
                     plusargs_of(design["bench"]["plusargs"], test)))
    for test in GATING_TESTS:
        runs.append((f"gating_{test}", gating[0]["top"], gating[0]["files"], plusargs_of(gating[0]["plusargs"], test)))
    return design_file, design["files"], models, runs


def simulate(simulator, sources, top, plusargs, work):
    work.mkdir(parents=True, exist_ok=True)
    for path in sources:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    (work / "files.f").write_text("".join(f"{path}\n" for path in sources))
    command = shlex.split(simulator) + [f"-DGROUP_BENCH={top}", "-f", str(work / "files.f"),
                                        "--top", top, "--top", "group_probe", *plusargs]
    (work / "command.sh").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired as stopped:
        output = stopped.stdout.decode(errors="replace") if isinstance(stopped.stdout, bytes) else stopped.stdout
        (work / "sim.log").write_text(output or "")
        raise CheckError(f"the simulation ran past {RUN_SECONDS} s")
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")
    (work / "sim.log").write_text(done.stdout)
    return done, time.monotonic() - start


def parse(output):
    summaries = {}
    for match in SUMMARY.finditer(output):
        values = dict(zip(FIELDS, map(int, match.groups()[2:16])))
        values["counts"] = {}
        for word in match.group(17).split():
            mode, _, text = word.partition(":")
            if text != "-":
                length, _, tally = text.partition("=")
                right, _, checked = tally.partition("/")
                values["counts"][int(mode)] = (int(length), int(right), int(checked))
        summaries[match.group(1), match.group(2)] = values
    return summaries


def group_verdict(values):
    return (values["outside"] == 0 and values["missed"] == 0 and values["stray"] == 0
            and values["test_seen"] == values["test"]
            and all(right == checked for _, right, checked in values["counts"].values()))


def judge(done, work):
    problems = []
    output = done.stdout
    if done.returncode != 0:
        problems.append(f"the simulator exited with {done.returncode}")
    bench = re.findall(r"^BENCH (PASS|FAIL)$", output, re.M)
    if bench != ["PASS"]:
        problems.append("the bench did not pass" if bench else "the bench printed no verdict")
    verdict = re.findall(r"^GROUPS (PASS|FAIL \d+)$", output, re.M)
    if len(verdict) != 1:
        problems.append("the probe printed no verdict")
    elif verdict[0] != "PASS":
        problems.append(f"the probe found {verdict[0].split()[1]} mismatches")
    mismatches = re.findall(r"^GROUP MISMATCH .*$", output, re.M)
    summaries = parse(output)
    missing = [f"{partition} {group}" for partition in PARTITIONS for group in GROUPS
               if (partition, group) not in summaries]
    if missing:
        problems.append(f"no summary for {len(missing)} groups, first {missing[0]}")
    unfinished = dict(re.findall(r"^GROUP (corr\d) unfinished bins (\d+)$", output, re.M))
    reset_ended = dict(re.findall(r"^GROUP (corr\d) bins ended by a core reset (\d+)$", output, re.M))
    if sorted(reset_ended) != PARTITIONS:
        problems.append("the probe did not count the bins that a core reset ended in every partition")
    if sorted(unfinished) != PARTITIONS:
        problems.append("the probe did not count unfinished bins of every partition")
    failed = [key for key, values in summaries.items() if not group_verdict(values)]
    if failed and not mismatches:
        problems.append("a group summary fails without a mismatch line")
    return summaries, mismatches, unfinished, problems


def totals(summaries, group):
    sums = {field: 0 for field in FIELDS}
    counts = {}
    for partition in PARTITIONS:
        values = summaries.get((partition, group))
        if values is None:
            return None
        for field in FIELDS:
            sums[field] += values[field]
        for mode, (length, right, checked) in values["counts"].items():
            _, total_right, total_checked = counts.get(mode, (length, 0, 0))
            counts[mode] = (length, total_right + right, total_checked + checked)
    sums["counts"] = counts
    return sums


def group_line(group, sums):
    if sums is None:
        return f"  {group:10} no summary FAIL"
    counts = " ".join(f"{mode}:{length}={right}/{checked}" for mode, (length, right, checked) in
                      sorted(sums["counts"].items())) or "-"
    return (f"  {group:10} expected {sums['expected']} seen {sums['seen']} outside {sums['outside']} "
            f"missed {sums['missed']} stray {sums['stray']} window {sums['window_seen']}/{sums['window']} "
            f"test {sums['test_seen']}/{sums['test']} bins {counts} {'PASS' if group_verdict(sums) else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description="clock group windows of the partition against its gates")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cells", required=True, type=Path, help="cell models written from Liberty")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top-level", default="brachium", help="the top whose design file and benches are run")
    parser.add_argument("--report", type=Path, help="defaults to clock_groups.rpt beside the output folder")
    parser.add_argument("--runs", nargs="+", help="only these runs")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="a design file taken from a copy")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    report = args.report or args.out.parent / "clock_groups.rpt"
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        design_file, files, models, runs = benches(args.top_level)
        replacements = dict(pair.split("=", 1) for pair in args.replace)
        for name in replacements:
            if name not in files:
                raise CheckError(f"{name} is not a design file")
        files = [replacements.get(name, name) for name in files]
        if args.runs:
            unknown = sorted(set(args.runs) - {run[0] for run in runs})
            if unknown:
                raise CheckError(f"no run named {', '.join(unknown)}")
            runs = [run for run in runs if run[0] in args.runs]
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"clock groups: FAIL, the runs could not be set up: {error}")
        report.write_text("\n".join(lines) + "\n")
        return 1

    say(f"top level {args.top_level}: {design_file}")
    for pair in args.replace:
        say(f"design file replaced: {pair}")
    if args.plusarg:
        say(f"added to every run: {' '.join(args.plusarg)}")

    results = {}
    for name, top, bench_files, plusargs in runs:
        sources = [args.cells, CLOCK_GATES, *files, *models, *bench_files, PROBE]
        words = [*plusargs, f"+period_ns={PERIOD_NS:g}", *args.plusarg]
        say(f"run {name}: {top} {' '.join(words)}")
        try:
            done, seconds = simulate(args.simulator, sources, top, words, args.out / name)
        except CheckError as error:
            say(f"  {error}")
            say(f"  {name} FAIL")
            failures.append(name)
            continue
        summaries, mismatches, unfinished, problems = judge(done, args.out / name)
        results[name] = summaries
        bins = [sum(summaries[partition, "hold"][f"bins{mode}"] for partition in PARTITIONS
                    if (partition, "hold") in summaries) for mode in range(4)]
        say(f"  bins by mode {bins[0]} {bins[1]} {bins[2]} {bins[3]}, unfinished "
            f"{sum(int(count) for count in unfinished.values())}, {seconds:.1f} s")
        for group in GROUPS:
            say(group_line(group, totals(summaries, group)))
        for line in mismatches[:8]:
            say(f"  {line}")
        if len(mismatches) > 8:
            say(f"  {len(mismatches) - 8} more mismatch lines in {args.out / name / 'sim.log'}")
        for problem in problems:
            say(f"  {problem}")
        say(f"  {name} {'FAIL' if problems else 'PASS'}")
        if problems:
            failures.append(name)

    # every group must open in its own windows somewhere
    say()
    say("group windows opened, summed over partitions")
    width = max([len(name) for name in results] + [8])
    say(f"  {'group':10} " + " ".join(f"{name:>{width}}" for name in results))
    for group in GROUPS:
        seen = []
        for name, summaries in results.items():
            sums = totals(summaries, group)
            seen.append(sums["window_seen"] if sums else 0)
        opened = sum(seen) > 0
        say(f"  {group:10} " + " ".join(f"{count:{width}}" for count in seen) + f" {'PASS' if opened else 'FAIL'}")
        if not opened:
            failures.append(f"{group} never opened")

    say()
    if failures:
        say(f"clock groups: FAIL {', '.join(failures)}")
    else:
        say(f"clock groups: PASS, {len(runs)} runs")
    report.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
