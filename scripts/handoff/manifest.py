#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

# what made each file and from what, first match wins; the top's files carry
# the cell's name, brachium, whichever top level they come from
def origins(top):
    return [
    ("gds/brachium.gds", f"gds-{top}", f"build/{top}/final.gds, the top with the four partitions and the 20 SRAMs merged"),
    ("gds/corr.gds", "gds-corr", "build/corr/final.gds"),
    ("lef/brachium.lef", "handoff (flow/brachium/views.tcl, slow session)", f"build/{top}/final.odb"),
    ("lef/corr.lef", "views-corr-final", "build/corr/corr.lef, from build/corr/final.odb"),
    ("lib/brachium_*.lib", "handoff (flow/brachium/views.tcl, one corner a session)", f"build/{top}/final.odb, final.spef and build/corr/corr_CORNER.lib"),
    ("lib/corr_*.lib", "views-corr-final", "build/corr/corr_CORNER.lib, from build/corr/final.odb"),
    ("netlist/brachium_flat.v", "handoff", "netlist/corr.v then netlist/brachium.v, module corr defined once"),
    ("netlist/brachium.v", "handoff (scripts/handoff/netlist.tcl)", f"build/{top}/final.odb, written without fill cells"),
    ("netlist/*.v", "handoff (scripts/handoff/netlist.tcl)", "build/LEVEL/final.odb, written without fill cells"),
    ("spef/brachium_*.spef", "signoff", f"build/signoff/{top}/parasitics/CORNER.spef, sign-off's extraction, copied unchanged"),
    ("spef/*.spef", "signoff", "build/signoff/LEVEL/parasitics/CORNER.spef, sign-off's extraction, copied unchanged"),
    ("sdc/*.sdc", "handoff (scripts/handoff/sdc.tcl)", "constraints/LEVEL/MODE.sdc at GRADE MHz with its sourced files and the grade's figures inlined and the port budgets counted from the registers that sign-off resolved at the SDC_CORNER corner (build/signoff/RUN/timing/MODE/, effective.sdc), each within 0.010 ns of the mean clock arrival in a session of that corner on the handed-off parasitics"),
    ("timing/*.rpt", "check-flat-timing", "scripts/flat_timing.tcl at GRADE MHz on the netlists and parasitics of sign-off runs RUN"),
    ("bist_map.tsv", "bist-map (scripts/bist_map.py)", f"build/corr/ and build/{top}/ final.v and final.def"),
    ("scan_map.tsv", "scan-map (scripts/scan_map.py)", f"build/corr/scan_map.tsv and build/{top}/scan_map.tsv, checked against the routed netlists"),
    ]
SIGNOFF_RC = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def origin(relative, runs, top):
    for pattern, made_by, source in origins(top):
        if fnmatch.fnmatch(relative, pattern):
            name = os.path.splitext(os.path.basename(relative))[0]
            level, _, rest = name.partition("_")
            # sdc/LEVEL_GRADE_MODE_CORNER.sdc, timing/brachium_GRADE_MODE_CORNER_KIND.rpt
            if relative.startswith(("sdc/", "timing/")):
                grade, mode, corner = rest.split("_")[:3]
                grade_runs = runs.get(grade, {})
                if relative.startswith("sdc/"):
                    run = grade_runs.get(level, "unknown")
                else:
                    run = ", ".join(f"build/signoff/{run}" for run in grade_runs.values()) or "unknown"
                source = source.replace("SDC_CORNER", corner).replace("GRADE", grade).replace("RUN", run)
                rest = mode
            source = source.replace("LEVEL", level).replace("MODE", rest)
            source = source.replace("CORNER.spef", SIGNOFF_RC.get(rest, rest) + ".spef").replace("CORNER", rest)
            return made_by, source
    return "handoff", ""


def estimate(path, relative):
    if not relative.startswith("lib/"):
        return "no"
    with open(path) as handle:
        header = handle.read(4096)
    match = re.search(r'comment\s*:\s*"[^"]*\(([^)]*)\)', header)
    if match is None:
        return "unknown: no comment"
    return "no" if match.group(1) == "characterized" else "yes: " + match.group(1)


# whether a stage's recorded input hashes still match the files
def stage_state(build, inputs):
    path = os.path.join(build, inputs)
    if not os.path.exists(path):
        return f"{inputs}: missing"
    result = subprocess.run(["sha256sum", "--quiet", "-c", path], capture_output=True, text=True)
    if result.returncode == 0:
        return f"{inputs}: inputs unchanged since the stage ran"
    changed = [line.split(":")[0] for line in result.stdout.splitlines() if line.endswith("FAILED")]
    return f"{inputs}: inputs changed since the stage ran ({', '.join(changed) or 'unreadable'})"


# the runs of every grade extract the same layout, so the hand-off carries
# one SPEF a level and corner; the files may differ only in their date line
def same_extraction(first, second):
    def lines(path):
        with open(path) as handle:
            return [line for line in handle if not line.startswith("*DATE")]
    return lines(first) == lines(second)


def run_state(build, run):
    report = os.path.join(build, "signoff", run, "report.json")
    if not os.path.exists(report):
        return f"build/signoff/{run} (no report)"
    with open(report) as handle:
        data = json.load(handle)
    period = data.get("figures", {}).get("period_ns", "unknown")
    return f"build/signoff/{run} ({data.get('verdict', 'no verdict')}, period {period} ns)"


def extraction_lines(build, runs):
    lines = []
    unequal = []
    base_grade = next(iter(runs))
    for grade, grade_runs in runs.items():
        if grade == base_grade:
            continue
        for level, run in grade_runs.items():
            base_run = runs[base_grade][level]
            for corner, rc_name in SIGNOFF_RC.items():
                base = os.path.join(build, "signoff", base_run, "parasitics", rc_name + ".spef")
                other = os.path.join(build, "signoff", run, "parasitics", rc_name + ".spef")
                if not (os.path.exists(base) and os.path.exists(other)):
                    state = "missing"
                elif same_extraction(base, other):
                    state = "equal but for the date line"
                else:
                    state = "different"
                if state != "equal but for the date line":
                    unequal.append(f"{run} {corner}")
                lines.append(f"# spef\t{level} {corner}: build/signoff/{run} against build/signoff/{base_run}, {state}")
    return lines, unequal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--flat-summary", required=True)
    parser.add_argument("--gds-check", default="")
    parser.add_argument("--top-level", default="brachium", help="the top level whose layout the top's files come from")
    parser.add_argument("--runs", nargs="+", required=True, metavar="GRADE:LEVEL:RUN",
                        help="the sign-off run of each level at each grade, the first grade's parasitics handed off")
    args = parser.parse_args()

    runs = {}
    for word in args.runs:
        grade, level, run = word.split(":")
        runs.setdefault(grade, {})[level] = run

    commit = git("rev-parse", "HEAD")
    changed = [line.split()[-1] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    worktree = "clean" if not changed else "modified: " + ", ".join(changed)

    lines = [
        "# Brachium-2SB hand-off",
        f"# commit\t{commit}",
        f"# worktree\t{worktree}",
        "# gds tree\t" + (f"{args.gds_check} passed before the build" if args.gds_check.strip()
                          else "not checked: no check of each SRAM keeping its own layout was named (HANDOFF_GDS_CHECK)"),
    ]
    lines.append(f"# top level\t{args.top_level}")
    for inputs in ["corr/final.inputs", "corr/views_final.inputs", f"{args.top_level}/final.inputs"]:
        lines.append(f"# database\t{stage_state(args.build, inputs)}")
    for grade, grade_runs in runs.items():
        copies = len([name for name in os.listdir(os.path.join(args.handoff, "sdc")) if f"_{grade}_" in name])
        reports = len([name for name in os.listdir(os.path.join(args.handoff, "timing"))
                       if name.startswith(f"brachium_{grade}_")])
        lines.append(f"# grade\t{grade} MHz: " + ", ".join(run_state(args.build, run) for run in grade_runs.values())
                     + f"; {copies} sdc copies, {reports} flat timing reports")
    spef_lines, unequal = extraction_lines(args.build, runs)
    lines += [
        "# spef\tsign-off's extraction of each level's final layout (one RC model, capacitance scaled per corner),"
        f" copied from the {next(iter(runs))} MHz runs and serving every grade; read the partition's with"
        " read_spef -path u_corr0 to u_corr3",
    ] + spef_lines + [
        "# sdc\tresolved copies, one for each grade, mode and corner (LEVEL_GRADE_MODE_CORNER.sdc): sourced files"
        " inlined, the grade's figures set in place of the grade table, each at_mean_arrival call replaced by the"
        " reference register that the grade's sign-off run resolved at that corner; clocks must be propagated; each"
        " copy read back to the same worst slacks",
        "# timing\tflat timing reports, one set for each grade, mode and corner (brachium_GRADE_MODE_CORNER_KIND.rpt)",
        "# liberty\tone corner a session, from func constraints without driving cells; see each file's comment",
    ]
    for name in sorted(os.listdir(args.work)):
        if re.match(r"link_\w+\.log$", name):
            with open(os.path.join(args.work, name)) as handle:
                lines += [f"# link\t{line.strip()}" for line in handle if re.match(r"^(PASS|FAIL)", line)]
    with open(args.flat_summary) as handle:
        lines += [f"# flat timing\t{line.strip()}" for line in handle if line.startswith("flat_timing")]
    lines.append("file\tbytes\tsha256\tmade by\tfrom\testimate")

    for root, _, files in sorted(os.walk(args.handoff)):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.handoff)
            if relative == "MANIFEST.tsv":
                continue
            made_by, source = origin(relative, runs, args.top_level)
            lines.append("\t".join([relative, str(os.path.getsize(path)), digest(path), made_by, source,
                                    estimate(path, relative)]))

    with open(os.path.join(args.handoff, "MANIFEST.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if unequal:
        sys.exit("manifest: the handed-off SPEF does not serve " + ", ".join(unequal))


if __name__ == "__main__":
    main()
