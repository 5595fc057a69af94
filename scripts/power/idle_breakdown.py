#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

REGISTER_GROUPS = [
    ("u_in_stage", r"u_in_stage"),
    ("u_out_merge", r"u_out_merge"),
    ("u_dump0", r"u_dump0"),
    ("u_dump1", r"u_dump1"),
    ("u_dump2", r"u_dump2"),
    ("u_dump3", r"u_dump3"),
    ("u_mbist_ctrl", r"u_mbist_ctrl"),
    ("u_host_bridge.u_core", r"u_host_bridge[._]u_core"),
    ("u_host_bridge.u_fab", r"u_host_bridge[._]u_fab"),
    ("u_ahb_slave", r"u_ahb_slave"),
    ("u_cal_seq", r"u_cal_seq"),
    ("u_clk_ctrl", r"u_clk_ctrl"),
    ("u_rst_ctrl", r"u_rst_ctrl"),
]
GROUP_PATTERNS = [(label, re.compile(pattern + r"[._]")) for label, pattern in REGISTER_GROUPS]
SYNCHRONIZER = re.compile(r"(sync|_reset)[._]stage[12](?!\d)")

NAMED_ROWS = [
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("other repair buffers", re.compile(r"(rebuffer|fanout|load_slew|max_length)\d+$")),
]

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PARTITION_CLOCK_PINS = {"core_clk"}
NO_GROUP = "no group"
NO_GROUP_LIMIT = 0.01

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][\w?]+|\d+)|(\S)")


class InputError(Exception):
    pass


def is_clock_pin(pin):
    return pin in PARTITION_CLOCK_PINS or pin.upper().endswith("CLK") and pin != "GCLK"


def is_gate(cell):
    return "lgcp" in cell


def is_standard_cell(cell):
    return cell.startswith("sg13g2_")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped or name:
            yield "name", escaped or name
        elif number:
            yield "number", number
        else:
            yield "symbol", symbol


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != [("name", "endmodule")]:
        raise InputError(f"netlist ends inside a statement starting {statement[:3]}")


# nets in one connection, bit selects joined to their name
def nets_of(expression):
    nets = []
    position = 0
    while position < len(expression):
        kind, value = expression[position]
        if kind == "name":
            following = expression[position + 1:position + 4]
            if [token[1] for token in following[::2]] == ["[", "]"] and following[1][0] == "number":
                value = f"{value}[{following[1][1]}]"
                position += 3
            elif following and following[0][1] == "[":
                raise InputError(f"part select on {value} is not handled")
            nets.append(value)
        elif kind == "symbol" and value not in "{},":
            raise InputError(f"unexpected '{value}' in a connection")
        position += 1
    return nets


def parse_instance(statement):
    cell, name = statement[0][1], statement[1][1]
    body = statement[3:-1]
    if statement[2][1] != "(" or statement[-1][1] != ")":
        raise InputError(f"instance {name} of {cell} is not a named port list")
    pins = []
    position = 0
    while position < len(body):
        if body[position][1] == ",":
            position += 1
            continue
        if body[position][1] != "." or body[position + 2][1] != "(":
            raise InputError(f"instance {name}: cannot read its connections")
        pin = body[position + 1][1]
        depth, end = 1, position + 3
        while depth:
            if end >= len(body):
                raise InputError(f"instance {name}: unbalanced parentheses at pin {pin}")
            depth += {"(": 1, ")": -1}.get(body[end][1], 0) if body[end][0] == "symbol" else 0
            end += 1
        pins.append((pin, nets_of(body[position + 3:end - 1])))
        position = end
    return cell, name, pins


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instances = {}
    aliases = {}
    modules = 0
    for statement in statements(text):
        if not statement:
            continue
        first = statement[0][1]
        if first == "endmodule":
            statement = statement[1:]
            if not statement:
                continue
            first = statement[0][1]
        if first == "module":
            modules += 1
        elif first in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            continue
        elif first == "assign":
            sides = [nets_of(part) for part in split_at(statement[1:], "=")]
            if len(sides) != 2 or len(sides[0]) != 1 or len(sides[1]) != 1:
                raise InputError(f"assign {' '.join(t[1] for t in statement[1:])} is not net to net")
            aliases[sides[0][0]] = sides[1][0]
        elif len(statement) > 3 and statement[0][0] == statement[1][0] == "name":
            cell, name, pins = parse_instance(statement)
            instances[name] = (cell, pins)
        else:
            raise InputError(f"cannot parse statement starting {' '.join(t[1] for t in statement[:4])}")
    if modules != 1:
        raise InputError(f"{path} holds {modules} modules, one flat module expected")

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    for name, (cell, pins) in instances.items():
        instances[name] = (cell, [(pin, [resolve(net) for net in nets]) for pin, nets in pins])
    return instances


def split_at(statement, symbol):
    parts = [[]]
    for token in statement:
        if token == ("symbol", symbol):
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def register_group(name):
    if SYNCHRONIZER.search(name):
        return "synchronizers"
    for label, pattern in GROUP_PATTERNS:
        if pattern.match(name):
            return label
    return None


def is_register(cell, pins):
    names = {pin for pin, _ in pins}
    return is_standard_cell(cell) and not is_gate(cell) and "CLK" in names and bool(names & {"Q", "Q_N"})


def named_row(name):
    for label, pattern in NAMED_ROWS:
        if pattern.match(name):
            return label
    return None


# walk back from every clock pin through buffers, inverters, muxes and gates,
# then give each clock cell the groups that its fan-out finally reaches
def clock_rows(instances):
    drivers, sinks = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins:
            for net in nets:
                if is_standard_cell(cell) and pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks.setdefault(net, []).append((name, pin))

    def passes_clock(cell, pin):
        if is_gate(cell):
            return pin == "CLK"
        if cell.startswith(("sg13g2_buf", "sg13g2_inv")):
            return pin == "A"
        if cell.startswith("sg13g2_mux"):
            return pin.startswith("A")
        return False

    clock_cells = set()
    pending = [nets for name, (cell, pins) in instances.items() if not named_row(name)
               for pin, nets in pins if is_clock_pin(pin) and pin not in OUTPUT_PINS]
    pending = [net for nets in pending for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        cell, pins = instances[driver]
        inputs = [nets for pin, nets in pins if pin not in OUTPUT_PINS and passes_clock(cell, pin)]
        if not inputs:
            continue
        clock_cells.add(driver)
        pending.extend(net for nets in inputs for net in nets)

    reach = {}

    def reached(name):
        if name in reach:
            return reach[name]
        cell, pins = instances[name]
        found = Counter()
        for pin, nets in pins:
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for sink, sink_pin in sinks.get(net, []):
                    sink_cell, sink_pins = instances[sink]
                    if sink in clock_cells and passes_clock(sink_cell, sink_pin):
                        found.update(reached(sink))
                        if is_gate(sink_cell):
                            found["gate"] += 1
                    elif not is_clock_pin(sink_pin):
                        continue
                    elif not is_standard_cell(sink_cell) and sink_pin in PARTITION_CLOCK_PINS:
                        found["spine"] += 1
                    elif is_register(sink_cell, sink_pins) or not is_standard_cell(sink_cell):
                        found[register_group(sink) or NO_GROUP] += 1
        reach[name] = found
        return found

    rows = {}
    for name in clock_cells:
        cell = instances[name][0]
        found = set(reached(name))
        if is_gate(cell):
            rows[name] = "clock gates"
        elif "gate" in found:
            rows[name] = "clock root"
        elif not found or found == {NO_GROUP}:
            rows[name] = NO_GROUP
        elif found == {"spine"}:
            rows[name] = "clock spine to partitions"
        elif len(found) == 1:
            rows[name] = f"clock tree, {found.pop()}"
        else:
            rows[name] = "clock tree, shared"
    return rows, reach


def classify(instances):
    clock, reach = clock_rows(instances)
    rows = {}
    for name, (cell, pins) in instances.items():
        if not is_standard_cell(cell):
            rows[name] = None
        elif is_gate(cell):
            rows[name] = "clock gates"
        elif named_row(name):
            rows[name] = named_row(name)
        elif name in clock:
            rows[name] = clock[name]
        elif is_register(cell, pins):
            rows[name] = register_group(name) or NO_GROUP
        else:
            rows[name] = "other logic"
    return rows, reach


def read_power(path, top_only):
    power = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                raise InputError(f"{path}: header is not instance, cell, ..., total_w")
            column = header.index("total_w")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
                try:
                    watts = float(fields[column])
                except ValueError:
                    raise InputError(f"{path}:{number}: total_w '{fields[column]}' is not a number")
                name = fields[0]
                if top_only and "/" in name:
                    continue
                if name in power:
                    raise InputError(f"{path}:{number}: {name} is listed twice")
                power[name] = (fields[1], watts)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not power:
        raise InputError(f"{path} has no instance rows")
    return power


def run_label(path):
    path = Path(path)
    return path.parent.parent.name if path.parent.name == "power" else path.stem


def row_order(labels):
    groups = [label for label, _ in REGISTER_GROUPS] + ["synchronizers"]
    order = groups + ["clock root"] + [f"clock tree, {group}" for group in groups]
    order += ["clock tree, shared", "clock spine to partitions", "clock gates"]
    order += [label for label, _ in NAMED_ROWS] + ["other logic", "partition cells", NO_GROUP]
    return [label for label in order if label in labels]


def main():
    parser = argparse.ArgumentParser(description="top-level standard-cell power by group")
    parser.add_argument("--instances", action="append", required=True,
                        help="per-instance power table (instance, cell, ..., total_w); give it again for a second run")
    parser.add_argument("--netlist", required=True, help="the top's routed Verilog netlist")
    parser.add_argument("--top-only", action=argparse.BooleanOptionalAction, default=True,
                        help="leave out partition cells (instance names with '/')")
    parser.add_argument("--ports", action="store_true", help="also list the port buffers' power by port")
    parser.add_argument("--split-shared", action="store_true",
                        help="also list each group's clock tree with the shared buffers split by clock pins")
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist)
        rows, reach = classify(instances)
        runs = [read_power(path, args.top_only) for path in args.instances]
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    failures = []
    table = {}
    totals = [0.0] * len(runs)
    macros = {}
    for index, power in enumerate(runs):
        for name, (cell, watts) in power.items():
            if "/" in name:
                row = "partition cells"
            elif name not in instances:
                failures.append(f"{args.instances[index]}: {name} is not in the netlist")
                row = NO_GROUP
            elif instances[name][0] != cell:
                failures.append(f"{args.instances[index]}: {name} is {cell}, the netlist has {instances[name][0]}")
                row = NO_GROUP
            else:
                row = rows[name]
            if row is None:
                macros.setdefault(cell, [0, [0.0] * len(runs)])
                macros[cell][1][index] += watts * 1e3
                if index == 0:
                    macros[cell][0] += 1
                continue
            entry = table.setdefault(row, [0, [0.0] * len(runs)])
            entry[1][index] += watts * 1e3
            if index == 0:
                entry[0] += 1
            totals[index] += watts * 1e3
    for index, power in enumerate(runs):
        unlisted = sorted(set(instances) - set(power))
        if unlisted:
            failures.append(f"{args.instances[index]}: no row for {len(unlisted)} netlist instances, "
                            f"{', '.join(unlisted[:3])} among them")

    labels = [run_label(path) for path in args.instances]
    width = max(len(label) for label in table) + 2
    print(f"{'group':{width}}{'cells':>7}" + "".join(f"{label + ' mW':>20}{'%':>7}" for label in labels))
    for label in row_order(table):
        count, figures = table[label]
        line = "".join(f"{mw:20.4f}{100 * mw / total if total else 0:7.1f}" for mw, total in zip(figures, totals))
        print(f"{label:{width}}{count:7d}{line}")
    counted = sum(entry[0] for entry in table.values())
    print(f"{'total':{width}}{counted:7d}" + "".join(f"{total:20.4f}{100:7.1f}" for total in totals))
    differences = [total - sum(entry[1][index] for entry in table.values()) for index, total in enumerate(totals)]
    print(f"{'total less sum of rows':{width}}{'':7}" + "".join(f"{mw:20.2e}{'':7}" for mw in differences))
    for cell, (count, figures) in sorted(macros.items()):
        print(f"left out: {count} macro {cell}, " + ", ".join(f"{mw:.4f} mW" for mw in figures))

    if args.split_shared:
        print_tree_split(rows, reach, runs, labels)
    if args.ports:
        print_ports(instances, runs, labels)

    for index, total in enumerate(totals):
        lost = table.get(NO_GROUP, [0, [0.0] * len(runs)])[1][index]
        if total and lost / total > NO_GROUP_LIMIT:
            failures.append(f"{labels[index]}: {lost:.4f} of {total:.4f} mW falls in no group")
    for failure in failures[:20]:
        print(f"error: {failure}", file=sys.stderr)
    if len(failures) > 20:
        print(f"error: and {len(failures) - 20} more", file=sys.stderr)
    return 1 if failures else 0


# a shared buffer's power goes to the groups below it in proportion to the
# clock pins each one has there
def print_tree_split(rows, reach, runs, labels):
    tree = {}
    for name, row in rows.items():
        if row and row.startswith("clock tree, "):
            below = reach[name]
            total = sum(below.values())
            for group, count in below.items():
                entry = tree.setdefault(group, [0.0] * len(runs))
                for index, power in enumerate(runs):
                    entry[index] += power.get(name, ("", 0.0))[1] * 1e3 * count / total
    print()
    width = max(len(group) for group in tree) + 2
    print(f"{'clock tree below':{width}}" + "".join(f"{label + ' mW':>20}" for label in labels))
    for group in row_order([row.removeprefix("clock tree, ") for row in tree]) + [NO_GROUP]:
        if group in tree:
            print(f"{group:{width}}" + "".join(f"{mw:20.4f}" for mw in tree[group]))
    sums = [sum(entry[index] for entry in tree.values()) for index in range(len(runs))]
    print(f"{'total':{width}}" + "".join(f"{mw:20.4f}" for mw in sums))


# port buffers by the port they serve, bus bits together
def print_ports(instances, runs, labels):
    ports = {}
    for name, (cell, pins) in instances.items():
        if named_row(name) != "port buffers":
            continue
        pin = "A" if name.startswith("input") else "X"
        nets = [net for connected, nets in pins if connected == pin for net in nets]
        port = re.sub(r"\[\d+\]$", "", nets[0]) if nets else "?"
        entry = ports.setdefault(port, [0, [0.0] * len(runs)])
        entry[0] += 1
        for index, power in enumerate(runs):
            entry[1][index] += power.get(name, ("", 0.0))[1] * 1e3
    print()
    width = max(len(port) for port in ports) + 2
    print(f"{'port':{width}}{'buffers':>8}" + "".join(f"{label + ' mW':>20}" for label in labels))
    for port, (count, figures) in sorted(ports.items(), key=lambda item: -item[1][1][0]):
        print(f"{port:{width}}{count:8d}" + "".join(f"{mw:20.4f}" for mw in figures))


if __name__ == "__main__":
    sys.exit(main())
