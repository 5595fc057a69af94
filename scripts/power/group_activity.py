#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from ir_cases import CaseError, bench_sources  # noqa: E402
from power_split import GROUPS  # noqa: E402

PROBE = Path(__file__).resolve().parent / "group_activity.sv"
RUN_SECONDS = 600

# sign-off power run name and the bench run behind it
RUNS = [
    ("corr", "+test=workload +seed=1 +period_ns=8.333"),
    ("corr_calib", "+test=calib +seed=3 +period_ns=8.333"),
    ("corr_mbist", "+test=mbist +seed=5 +period_ns=8.333"),
]


# The bench gives a power window for the workload alone. The other runs take
# the window that their sign-off power run was given.
def power_window(log, build, run):
    figures = dict(re.findall(r"^FIGURE (power_(?:from|to)_ns) (\S+)$", log, re.M))
    if len(figures) == 2:
        return float(figures["power_from_ns"]), float(figures["power_to_ns"]), "bench"
    case = build / "signoff" / "ir_cases" / f"{run}.toml"
    try:
        power = tomllib.loads(case.read_text())["power"]
        return float(power["from_ns"]), float(power["to_ns"]), str(case)
    except (OSError, KeyError, ValueError) as error:
        raise CaseError(f"{run}: the bench printed no window and {case} gives none ({error})")


def count(path, window):
    edges = window_edges = 0
    changed = [0] * len(GROUPS)
    window_changed = [0] * len(GROUPS)
    ended = False
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"groups {len(GROUPS)}":
        raise CaseError(f"{path} does not begin with 'groups {len(GROUPS)}'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields[:1] == ["end"] and len(fields) == 2:
            ended = True
            continue
        if ended or len(fields) != 2 or not re.fullmatch(r"[\d.]+", fields[0]) \
                or not re.fullmatch(r"[0-9a-fA-F]+", fields[1]):
            raise CaseError(f"{path}:{number}: cannot read '{line}'")
        time, mask = float(fields[0]), int(fields[1], 16)
        inside = window[0] <= time < window[1]
        edges += 1
        window_edges += inside
        for group in range(len(GROUPS)):
            if mask >> group & 1:
                changed[group] += 1
                window_changed[group] += inside
    if not ended:
        raise CaseError(f"{path} has no end line, so the run stopped early")
    return edges, changed, window_edges, window_changed


def main():
    parser = argparse.ArgumentParser(description="cycles in which each candidate clock group changes")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cells", required=True, type=Path, help="cell models written from Liberty")
    parser.add_argument("--build", required=True, type=Path, help="build folder whose sign-off runs give the windows")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rows = ["case\tgroup\tedges\tchanged\twindow_edges\twindow_changed"]
    try:
        top, sources = bench_sources(args.cells)
        sources = [path for path in sources if Path(path).name != "window_probe.sv"] + [PROBE]
        (args.out / "files.f").write_text("".join(f"{path}\n" for path in sources))
        for run, plusargs in RUNS:
            activity = args.out / f"{run}.txt"
            command = shlex.split(args.simulator) + ["-f", str(args.out / "files.f"), "--top", top,
                                                     "--top", "group_activity", *plusargs.split(),
                                                     f"+activity_file={activity}"]
            print(f"running: {shlex.join(command)}", flush=True)
            try:
                done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                      timeout=RUN_SECONDS)
            except subprocess.TimeoutExpired:
                raise CaseError(f"{run} ran past {RUN_SECONDS} s")
            except OSError as error:
                raise CaseError(f"the simulator could not start: {error}")
            (args.out / f"{run}.log").write_text(done.stdout)
            if done.returncode != 0 or not re.search(r"^BENCH PASS$", done.stdout, re.M):
                raise CaseError(f"{run} did not pass (exit {done.returncode}); see {args.out / f'{run}.log'}")
            window = power_window(done.stdout, args.build, run)
            edges, changed, window_edges, window_changed = count(activity, window)
            if not window_edges:
                raise CaseError(f"{run}: no partition clock edge between {window[0]:g} and {window[1]:g} ns")
            print(f"{run}: {edges} partition clock edges, {window_edges} from {window[0]:g} to {window[1]:g} ns "
                  f"(window from {window[2]})")
            for (label, _, _), seen, window_seen in zip(GROUPS, changed, window_changed):
                print(f"  {label:20} changed in {seen:7d} of the run's edges, {window_seen:6d} of the window's "
                      f"({100 * window_seen / window_edges:5.1f}%)")
                rows.append(f"{run}\t{label}\t{edges}\t{seen}\t{window_edges}\t{window_seen}")
    except CaseError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    (args.out / "activity.tsv").write_text("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
