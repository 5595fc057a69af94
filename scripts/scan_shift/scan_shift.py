#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CLOCK_GATES = Path(__file__).resolve().parent / "clock_gate_cells.v"
STAGES = ["place", "cts", "route", "final"]
PARTITION_CHAINS = 3
TOP_CHAINS = 16
RUN_SECONDS = 900


class CheckError(Exception):
    pass


def sram_models(netlists):
    root = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M))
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


# scan maps written by the stitching stage of each level
def read_map(path, expected):
    if not path.is_file():
        raise CheckError(f"no scan map {path}")
    lengths = {}
    positions = defaultdict(set)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "chain" and len(fields) == 6:
                index, length = int(fields[1]), int(fields[5])
                if fields[2] != f"scan_in[{index}]" or fields[3] != f"scan_out[{index}]" or index in lengths or length <= 0:
                    raise ValueError
                lengths[index] = length
            elif fields[0] == "flop" and len(fields) == 4 and fields[3]:
                positions[int(fields[1])].add(int(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path} line {number} is not a chain or flop row: {line[:80]}")
    if sorted(lengths) != sorted(expected):
        raise CheckError(f"{path} gives chains {sorted(lengths)}, not {min(expected)} to {max(expected)}")
    for index, length in lengths.items():
        if positions.pop(index, set()) != set(range(length)):
            raise CheckError(f"{path}: the flop rows of chain {index} do not fill its {length} positions")
    if positions:
        raise CheckError(f"{path}: flop rows on chains {sorted(positions)} that it does not list")
    return lengths


def partition_lengths(build):
    path = build / "corr/scan_map.tsv"
    return read_map(path, range(PARTITION_CHAINS)), str(path)


def top_lengths(build, top_level):
    corr, corr_source = partition_lengths(build)
    lengths = {index: corr[index % PARTITION_CHAINS] for index in range(4 * PARTITION_CHAINS)}
    path = build / top_level / "scan_map.tsv"
    lengths.update(read_map(path, range(4 * PARTITION_CHAINS, TOP_CHAINS)))
    return lengths, f"{corr_source} and {path}"


def latest(folder):
    found = [folder / f"{stage}.v" for stage in STAGES if (folder / f"{stage}.v").is_file()]
    return found[-1] if found else None


def find_cases(build, top_level):
    cases = []
    for stage in STAGES:
        path = build / f"corr/{stage}.v"
        if path.is_file():
            cases.append(("corr", path, None))
    signed = build / "signoff/corr/layout/final.v"
    if signed.is_file():
        cases.append(("corr", signed, None))

    partition = latest(build / "corr")
    for stage in STAGES:
        path = build / top_level / f"{stage}.v"
        if path.is_file():
            cases.append((top_level, path, partition))
    signed_top = build / "signoff" / top_level / "layout/final.v"
    if signed_top.is_file():
        signed_partition = signed if signed.is_file() else partition
        cases.append((top_level, signed_top, signed_partition))
    return cases


def simulate(simulator, cells, level, netlist, partition, lengths, work):
    work.mkdir(parents=True, exist_ok=True)
    netlists = [netlist] if partition is None else [partition, netlist]
    for path in netlists:
        if path is None or not path.is_file():
            raise CheckError(f"missing netlist {path}")
    files = ["-DFUNCTIONAL"]
    if level != "corr":
        files.append("-DSCAN_TOP")
    files += [str(cells), str(CLOCK_GATES)]
    files += [str(path) for path in sram_models(netlists)]
    files += [str(path) for path in netlists]
    files.append(str(BENCH))
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    command = shlex.split(simulator) + ["-f", str(file_list), "--top", "scan_shift_tb"]
    command += [f"+length{index}={length}" for index, length in sorted(lengths.items())]
    (work / "command.sh").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {RUN_SECONDS} s")
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")
    seconds = time.monotonic() - start
    (work / "sim.log").write_text(run.stdout)

    chains = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) map (\d+) seen (\S+) edges (\d+) wrong (\d+) unknown (\d+) (PASS|FAIL)$", line)
        if match:
            chains[int(match.group(1))] = line
    verdict = re.search(r"^SCAN (PASS|FAIL) ", run.stdout, re.M)
    return run.returncode, chains, verdict.group(1) if verdict else None, seconds


def check(simulator, cells, level, netlist, partition, lengths, work):
    returncode, chains, verdict, seconds = simulate(simulator, cells, level, netlist, partition, lengths, work)
    for index in sorted(chains):
        print(f"  {chains[index]}")
    missing = sorted(set(lengths) - set(chains))
    failed = [index for index, line in chains.items() if not line.endswith("PASS")]
    passed = len(lengths) - len(missing) - len(failed)
    if verdict is None:
        print(f"  no verdict in {work / 'sim.log'} (exit {returncode})")
        return False, passed
    if missing:
        print(f"  chains without a result: {missing}")
    ok = returncode == 0 and verdict == "PASS" and not missing and not failed
    print(f"  {passed} of {len(lengths)} chains, {seconds:.0f} s, exit {returncode}")
    return ok, passed


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the routed netlists")
    parser.add_argument("--simulator", default=os.environ.get("SIM4", ""))
    parser.add_argument("--cells", required=True, type=Path, help="cell models written from Liberty")
    parser.add_argument("--build", default=Path("build"), type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corr", type=Path, help="check this partition netlist alone")
    parser.add_argument("--top", type=Path, help="check this top netlist alone")
    parser.add_argument("--partition", type=Path, help="the partition's netlist for --top")
    parser.add_argument("--top-level", default="brachium", help="the top whose netlists and scan map are checked")
    args = parser.parse_args()

    if not args.simulator:
        print("FAIL no simulator given (SIM4)")
        return 1
    if not args.cells.is_file():
        print(f"FAIL no cell models at {args.cells}")
        return 1

    if args.corr:
        cases = [("corr", args.corr, None)]
    elif args.top:
        cases = [(args.top_level, args.top, args.partition or latest(args.build / "corr"))]
    else:
        cases = find_cases(args.build, args.top_level)

    rows = []
    failures = 0
    for level in ("corr", args.top_level):
        if not args.corr and not args.top and not any(case[0] == level for case in cases):
            rows.append((level, "no netlist", "", "", "FAIL"))
            failures += 1

    for number, (level, netlist, partition) in enumerate(cases):
        label = str(netlist) if partition is None else f"{netlist} with {partition}"
        print(f"{level}: {label}")
        try:
            if level == "corr":
                lengths, source = partition_lengths(args.build)
            else:
                lengths, source = top_lengths(args.build, args.top_level)
            print(f"  chain lengths from {source}")
            ok, passed = check(args.simulator, args.cells, level, netlist, partition, lengths,
                               args.out / f"{number}_{level}_{netlist.stem}")
            rows.append((level, str(netlist), str(partition or ""), f"{passed} of {len(lengths)}",
                         "PASS" if ok else "FAIL"))
        except CheckError as error:
            print(f"  could not run: {error}")
            rows.append((level, str(netlist), str(partition or ""), "", "FAIL"))
            ok = False
        failures += not ok

    width = max([9] + [len(row[0]) for row in rows])
    report = [f"{'level':{width}} {'chains':9} {'result':6} netlist (partition)"]
    for level, netlist, partition, chains, result in rows:
        report.append(f"{level:{width}} {chains:9} {result:6} {netlist}" + (f" ({partition})" if partition else ""))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text("\n".join(report) + "\n")
    print()
    print("\n".join(report))
    print(f"scan shift {'FAIL' if failures else 'PASS'}: {len(rows) - failures} of {len(rows)} netlists")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
