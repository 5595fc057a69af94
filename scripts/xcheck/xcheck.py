#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from signoff_runs import level_sources  # noqa: E402

BENCH = Path(__file__).resolve().parent / "xcheck_tb.sv"
CLOCK_GATES = Path(__file__).resolve().parent.parent / "scan_shift/clock_gate_cells.v"
OUTPUTS = ["in_ready", "res_valid", "ahb_hreadyout", "ahb_hresp", "ahb_irq", "res_bin", "res_data", "ahb_hrdata"]
RUN_SECONDS = 120


class CheckError(Exception):
    pass


def sram_models(names):
    root = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = []
    if any("_1P_" in name for name in names):
        files.append(root / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in name for name in names):
        files.append(root / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    files += [root / f"{name}.v" for name in sorted(names)]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no model for a memory: {path.name}")
    return files


def simulate(simulator, sources, work):
    work.mkdir(parents=True, exist_ok=True)
    for path in sources:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(["-DFUNCTIONAL"] + [str(path) for path in sources]) + "\n")
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", "xcheck_tb"]
    (work / "command.sh").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {RUN_SECONDS} s")
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")
    (work / "sim.log").write_text(run.stdout)
    return run, time.monotonic() - start


def judge(run, seconds, work):
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"(\w+) samples (\d+) unknown (\d+)( first at \S+ ns)? (PASS|FAIL)$", line)
        if match and match.group(1) in OUTPUTS:
            results[match.group(1)] = line
    start = re.search(r"^unknown before reset (\d+) of", run.stdout, re.M)
    verdict = re.search(r"^XPROP (PASS|FAIL) ", run.stdout, re.M)
    if start:
        print(f"  unknown before reset: {start.group(1)} of {len(OUTPUTS)} outputs")
    for name in OUTPUTS:
        if name in results:
            print(f"  {results[name]}")
    if verdict is None or start is None:
        print(f"  no verdict in {work / 'sim.log'} (exit {run.returncode})")
        return False
    missing = [name for name in OUTPUTS if name not in results]
    if missing:
        print(f"  outputs without a result: {missing}")
    if int(start.group(1)) == 0:
        print("  every output was known before reset, so the start was not unknown")
    print(f"  {seconds:.1f} s, exit {run.returncode}")
    return (run.returncode == 0 and verdict.group(1) == "PASS" and not missing
            and all(results[name].endswith("PASS") for name in OUTPUTS))


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the top's outputs")
    parser.add_argument("--simulator", default=os.environ.get("SIM4", ""))
    parser.add_argument("--cells", required=True, type=Path, help="cell models written from Liberty")
    parser.add_argument("--top-level", default="brachium", help="the top whose RTL and netlists are simulated")
    parser.add_argument("--design", type=Path, help="defaults to the design file of the top level's sign-off")
    parser.add_argument("--build", default=Path("build"), type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--rtl-only", action="store_true")
    parser.add_argument("--routed", action="store_true", help="the routed netlists as well")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    args = parser.parse_args()

    if not args.simulator:
        print("FAIL no simulator given (SIM4)")
        return 1
    if not args.cells.is_file():
        print(f"FAIL no cell models at {args.cells}")
        return 1

    if args.design is None:
        try:
            args.design = Path(level_sources(args.top_level)[0])
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL no design file for {args.top_level}: {error}")
            return 1
    design = json.loads(args.design.read_text())
    rtl = list(design["files"])
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in rtl:
            print(f"FAIL {original} is not among the RTL files")
            return 1
        rtl[rtl.index(original)] = copy
    memories = [name for name in design["macros"] if name.startswith("RM_IHPSG13_")]

    cases = [("rtl", rtl)]
    if not args.rtl_only:
        cases.append(("synthesized", [str(args.build / "corr/synth.v"), str(args.build / args.top_level / "synth.v")]))
        if args.routed:
            cases.append(("routed", [str(args.build / "corr/final.v"), str(args.build / args.top_level / "final.v")]))

    rows = []
    for name, sources in cases:
        print(f"{name}: {' '.join(sources) if name != 'rtl' else args.design}")
        try:
            files = [args.cells, CLOCK_GATES] + sram_models(memories) + sources + [BENCH]
            run, seconds = simulate(args.simulator, files, args.out / name)
            ok = judge(run, seconds, args.out / name)
        except CheckError as error:
            print(f"  could not run: {error}")
            ok = False
        rows.append((name, "PASS" if ok else "FAIL"))

    failures = sum(result == "FAIL" for _, result in rows)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text("".join(f"{name:12} {result}\n" for name, result in rows))
    print()
    for name, result in rows:
        print(f"{name:12} {result}")
    print(f"reset check {'FAIL' if failures else 'PASS'}: {len(rows) - failures} of {len(rows)} designs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
