#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from idle_breakdown import InputError, OUTPUT_PINS, clock_rows, is_clock_pin, is_gate, is_register, \
    is_standard_cell, read_netlist

UNITS = ["u_bin_capture", "u_coef_store", "g_lane[0]", "g_lane[1]", "g_lane[2]", "u_acc_out", "u_cov_acc",
         "u_bist_local"]
PORT_UNITS = [("out_", "u_acc_out"), ("dump_", "u_cov_acc"), ("hst_", "u_coef_store"), ("bist_fail", "u_bist_local")]

OTHER_BUFFERS = "other repair and port buffers"
NAMED_ROWS = [
    ("clock tree", re.compile(r"clkbuf_")),
    ("delay stages", re.compile(r"clock_delay\d+$")),
    ("macro chains", re.compile(r"macro_clock[\d_]+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    (OTHER_BUFFERS, re.compile(r"(input|output)\d+$|scan_out_buffer_\d+$")),
    ("fill and antenna", re.compile(r"(FILLER|ANTENNA)_")),
]
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|remap|max_length)\d+$")
SYNTHESIZED = re.compile(r"_\d+_$")
CLOCK_ROWS = {"clock tree", "delay stages", "macro chains"}
UNREACHED = "no rule reached"
ROW_ORDER = UNITS + ["clock tree", "delay stages", "macro chains", "hold buffers", OTHER_BUFFERS,
                     "fill and antenna", UNREACHED]
UNREACHED_LIMIT = 0.01
TOTAL_TOLERANCE_MW = 0.01

# candidate clock groups by netlist register name, each with the share of
# workload cycles for which its gate is planned to be open
CORE = r"(\[\d+\])?\$"
GROUPS = [
    ("hold", r"u_bin_capture\.hold_(sample|index|mode)" + CORE, 1 / 8),
    ("operand 0", r"u_bin_capture\.g_operand\[0\]\.(sample|operand)_register" + CORE, 6 / 8),
    ("operand 1", r"u_bin_capture\.g_operand\[1\]\.(sample|operand)_register" + CORE, 6 / 8),
    ("operand 2", r"u_bin_capture\.g_operand\[2\]\.(sample|operand)_register" + CORE, 6 / 8),
    ("multiply 0", r"g_lane\[0\]\.u_cmac_lane\.(real_real|imag_imag|real_imag|imag_real)" + CORE, 6 / 8),
    ("multiply 1", r"g_lane\[1\]\.u_cmac_lane\.(real_real|imag_imag|real_imag|imag_real)" + CORE, 6 / 8),
    ("multiply 2", r"g_lane\[2\]\.u_cmac_lane\.(real_real|imag_imag|real_imag|imag_real)" + CORE, 6 / 8),
    ("sum 0", r"g_lane\[0\]\.u_cmac_lane\.product_(real|imag)" + CORE, 6 / 8),
    ("sum 1", r"g_lane\[1\]\.u_cmac_lane\.product_(real|imag)" + CORE, 6 / 8),
    ("sum 2", r"g_lane\[2\]\.u_cmac_lane\.product_(real|imag)" + CORE, 6 / 8),
    ("matrix capture", r"u_coef_store\.(matrix_)?capture\[([0-9]|[1-5][0-9]|6[0-3])\]\$", 6 / 8),
    ("lane-2 capture", r"u_coef_store\.(capture\[(6[4-9]|[78][0-9]|9[0-5])\]|g_third_capture\.lane2_capture\[\d+\])\$",
     6 / 8),
    ("covariance capture", r"u_cov_acc\.cov[01]_capture" + CORE, 0.0),
    ("covariance pipeline", r"u_cov_acc\.(stage[45]_(active|mode|addr)|write_(valid|addr)|cov[01]_sum"
                            r"|dump_(valid|addr|data))" + CORE, 0.0),
    ("output", r"u_acc_out\.out_(valid|bin|data)" + CORE, 2 / 8),
    ("host return", r"u_coef_store\.(read_(issued|captured)(_lane)?|hst_(rvalid|rdata))" + CORE, 0.0),
    ("BIST", r"u_bist_local\.(stage_(en|write|read|data|addr)|matrix_bist_men|(check|expected)_(access|compare)"
             r"|bist_fail)" + CORE, 0.0),
    ("ungated", None, 1.0),
]
SMALL_SAVING_MW = 0.1


def unit_of_name(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def group_of_register(name):
    for label, pattern, _ in GROUPS:
        if pattern and re.match(pattern, name):
            return label
    return "ungated"


def output_ports(path):
    ports = []
    for width, name in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", Path(path).read_text(), re.M):
        if width:
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    return ports


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


# Every combinational cell takes the set of registers, macros and output ports
# that its output reaches through other combinational cells. The cell goes to
# the unit that owns most of those registers and macros, a tie to the unit
# listed first, and a cone that reaches ports alone to the ports' unit.
def cone_units(instances, ports, clock_cells):
    endpoints = {}
    owners = []
    sinks = {}
    for name, (cell, pins) in instances.items():
        register = is_register(cell, pins)
        macro = not is_standard_cell(cell)
        for pin, nets in pins:
            if is_standard_cell(cell) and pin in OUTPUT_PINS:
                continue
            if register or macro:
                if is_clock_pin(pin):
                    continue
                if name not in endpoints:
                    endpoints[name] = len(owners)
                    owners.append(unit_of_name(name))
                for net in nets:
                    sinks.setdefault(net, []).append(("end", endpoints[name]))
            elif name not in clock_cells:
                for net in nets:
                    sinks.setdefault(net, []).append(("cell", name))
    port_bits = {}
    for port in ports:
        unit = port_unit(port)
        if unit:
            port_bits.setdefault(unit, 1 << (len(owners) + UNITS.index(unit)))
            sinks.setdefault(port, []).append(("port", port_bits[unit]))

    unit_masks = {unit: 0 for unit in UNITS}
    for index, owner in enumerate(owners):
        if owner:
            unit_masks[owner] |= 1 << index
    register_mask = (1 << len(owners)) - 1

    reach = {}

    def reached(name):
        if name in reach:
            return reach[name]
        reach[name] = 0
        mask = 0
        for pin, nets in instances[name][1]:
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for kind, target in sinks.get(net, []):
                    if kind == "cell":
                        mask |= reached(target)
                    elif kind == "end":
                        mask |= 1 << target
                    else:
                        mask |= target
        reach[name] = mask
        return mask

    sys.setrecursionlimit(max(10000, 4 * len(instances)))
    units = {}
    for name, (cell, pins) in instances.items():
        if not is_standard_cell(cell) or is_register(cell, pins) or name in clock_cells:
            continue
        mask = reached(name)
        counts = [(bin(mask & unit_masks[unit]).count("1"), -position, unit) for position, unit in enumerate(UNITS)]
        best = max(counts)
        if best[0]:
            units[name] = best[2]
        elif mask & ~register_mask:
            units[name] = next(unit for unit in UNITS if mask & port_bits.get(unit, 0))
    return units


def classify(netlist):
    instances = read_netlist(netlist)
    ports = output_ports(netlist)
    tree, _ = clock_rows(instances)
    clock_cells = set(tree)
    cones = cone_units(instances, ports, clock_cells)
    rows = {}
    for name, (cell, pins) in instances.items():
        named = next((label for label, pattern in NAMED_ROWS if pattern.match(name)), None)
        if named:
            rows[name] = named
        elif is_gate(cell) or name in clock_cells:
            rows[name] = "clock tree"
        elif not is_standard_cell(cell) or is_register(cell, pins):
            rows[name] = unit_of_name(name) or UNREACHED
        elif name in cones:
            rows[name] = cones[name]
        elif REPAIR.match(name):
            rows[name] = OTHER_BUFFERS
        else:
            rows[name] = UNREACHED
    return instances, rows


def read_split(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"no power table at {path}: {error.strerror}")
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != wanted:
        raise InputError(f"{path}: the header is not {' '.join(wanted)}")
    if len(lines) == 1:
        raise InputError(f"{path}: the header stands alone")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(wanted):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(wanted)}")
        try:
            figures = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power field is not a number")
        if fields[0] in power:
            raise InputError(f"{path}:{number}: {fields[0]} appears twice")
        power[fields[0]] = (fields[1], *figures)
    return power


def split_case(instances, rows, power, label):
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        raise InputError(f"{label}: {len(missing)} netlist instances without a row ({', '.join(missing[:3])}) and "
                         f"{len(extra)} rows not in the netlist ({', '.join(extra[:3])})")
    units = Counter()
    macros = Counter()
    classes = Counter()
    registers = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        netlist_cell, pins = instances[name]
        if netlist_cell != cell:
            raise InputError(f"{label}: {name} is {cell}, the netlist has {netlist_cell}")
        row = rows[name]
        units[row] += internal + switching + leakage
        classes["leakage"] += leakage
        if not is_standard_cell(cell):
            macros[row] += internal + switching + leakage
            classes["macros"] += internal + switching
        elif is_register(cell, pins):
            classes["register clock pins"] += internal
            classes["register outputs"] += switching
            registers[name] = (internal, switching)
        elif row in CLOCK_ROWS:
            classes["clock tree"] += internal + switching
        else:
            classes["combinational"] += internal + switching
    total = sum(entry[4] for entry in power.values())
    for table in (units, classes):
        if abs(sum(table.values()) - total) > TOTAL_TOLERANCE_MW:
            raise InputError(f"{label}: the rows sum to {sum(table.values()):.4f} mW, "
                             f"the table to {total:.4f} mW")
    return {"units": units, "macros": macros, "classes": classes, "registers": registers, "total": total}


def table(header, body):
    cells = [header] + body
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def read_activity(path):
    activity = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["case", "group", "edges", "changed", "window_edges", "window_changed"]:
        raise InputError(f"{path}: header is not case, group, edges, changed, window_edges, window_changed")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or not all(field.isdigit() for field in fields[2:]):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        activity[fields[0], fields[1]] = [int(field) for field in fields[2:]]
    names = {group for _, group in activity}
    if names != {label for label, _, _ in GROUPS}:
        raise InputError(f"{path}: groups {sorted(names)} differ from the script's")
    return activity


def saving_table(result, activity, case_labels):
    registers = result["registers"]
    tree = result["units"]["clock tree"]
    all_registers = len(registers)
    body = []
    total_saving = 0.0
    for label, _, planned in GROUPS:
        members = [name for name in registers if group_of_register(name) == label]
        internal = sum(registers[name][0] for name in members)
        switching = sum(registers[name][1] for name in members)
        share = tree * len(members) / all_registers
        saving = (internal + share) * (1 - planned)
        total_saving += saving
        changed = []
        for case in case_labels:
            edges, seen, window_edges, window_seen = activity[case, label]
            changed.append(f"{100 * window_seen / window_edges:.1f}" if window_edges else "none")
        mark = " (under 0.1)" if label != "ungated" and saving < SMALL_SAVING_MW else ""
        body.append([label, len(members), f"{internal + switching:.3f}", f"{share:.3f}", *changed,
                     f"{planned:.3f}", f"{saving:.3f}{mark}"])
    return body, total_saving


def main():
    parser = argparse.ArgumentParser(description="partition power by unit and by class, and the gating saving")
    parser.add_argument("--build", required=True, type=Path, help="build folder with corr/final.v and signoff/")
    parser.add_argument("--netlist", type=Path, help="netlist, if not the build's corr/final.v")
    parser.add_argument("--case", action="append", required=True,
                        help="sign-off run name=label, for example corr_calib=calibration")
    parser.add_argument("--extra", action="append", default=[], help="run name with a total line only")
    parser.add_argument("--activity", type=Path, help="group activity from group_activity.py")
    parser.add_argument("--target-mw", type=float, help="saving target for the summary line")
    parser.add_argument("--out", type=Path, help="folder for power_split.rst")
    args = parser.parse_args()

    try:
        netlist = args.netlist or args.build / "corr" / "final.v"
        if not netlist.is_file():
            raise InputError(f"no netlist at {netlist}")
        instances, rows = classify(netlist)
        cases = [case.split("=", 1) if "=" in case else (case, case) for case in args.case]
        results = [split_case(instances, rows, read_split(args.build / "signoff" / run / "power" / "instances.tsv"),
                              run) for run, _ in cases]
        extras = [(run, split_case(instances, rows,
                                   read_split(args.build / "signoff" / run / "power" / "instances.tsv"), run))
                  for run in args.extra]
        activity = read_activity(args.activity) if args.activity else None
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    labels = [label for _, label in cases]
    counts = Counter(rows.values())
    output = []

    body = []
    for row in ROW_ORDER:
        if not counts[row]:
            continue
        line = [row, counts[row]]
        for result in results:
            line += [f"{result['units'][row]:.3f}", f"{result['macros'][row]:.3f}" if result["macros"][row] else ""]
        body.append(line)
    body.append(["total", sum(counts.values())] + [field for result in results
                                                     for field in (f"{result['total']:.3f}",
                                                                   f"{sum(result['macros'].values()):.3f}")])
    header = ["unit", "cells"] + [field for label in labels for field in (f"{label} mW", "macros mW")]
    output.append(table(header, body))

    body = []
    for row in ["register clock pins", "register outputs", "combinational", "clock tree", "macros", "leakage"]:
        body.append([row] + [f"{result['classes'][row]:.3f}" for result in results])
    body.append(["total"] + [f"{result['total']:.3f}" for result in results])
    output.append(table(["class"] + [f"{label} mW" for label in labels], body))

    registers = Counter(unit_of_name(name) for name in results[0]["registers"])
    body = [[unit, registers[unit]] for unit in UNITS] + [["total", sum(registers.values())]]
    output.append(table(["unit", "registers"], body))

    if extras:
        output.append(table(["run", "total mW"], [[run, f"{result['total']:.3f}"] for run, result in extras]))

    total_saving = None
    if activity:
        runs = [run for run, _ in cases]
        body, total_saving = saving_table(results[0], activity, runs)
        header = ["group", "registers", "registers mW", "tree share mW"] + \
                 [f"{label} changed %" for label in labels] + ["planned open", "saving mW"]
        output.append(table(header, body))

    unreached = [result["units"][UNREACHED] for result in results]
    notes = [f"{counts[UNREACHED]} cells no rule reached, " + ", ".join(
        f"{mw:.4f} mW in {label}" for mw, label in zip(unreached, labels))]
    if total_saving is not None:
        line = f"predicted saving {total_saving:.3f} mW"
        if args.target_mw:
            line += f" against a target of {args.target_mw:.2f} mW ({100 * total_saving / args.target_mw:.0f}%)"
        notes.append(line)
    text = "\n".join(output) + "\n" + "\n".join(notes) + "\n"
    print(text, end="")
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "power_split.rst").write_text(text)

    failed = [label for mw, label, result in zip(unreached, labels, results)
              if mw > UNREACHED_LIMIT * result["total"]]
    if failed:
        print(f"error: cells that no rule reached hold more than 1% of the power in {', '.join(failed)}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
