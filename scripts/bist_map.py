#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

MACROS = 20
PARTITIONS = 4
FAIL_PORT = "bist_fail"
READ_PORT = "ahb_hrdata"
REGISTER = "BIST_FAIL"
SEARCH_STAGES = 6

# flop pins that carry no functional data
CONTROL_PINS = {"CLK", "SCD", "SCE", "RESET_B", "SET_B", "GATE"}

# roles by the RTL instance names above the macro wrapper, with the macro
# number m of BIST_FAIL bit 5p + m that the interface gives each role
ROLES = [
    (("coef_store", "u_matrix"), "matrix store, low word (lanes 0 and 1)", 0),
    (("coef_store", "u_matrix_lane2"), "matrix store, high word (lane 2)", 1),
    (("cov_acc", "u_cov0"), "covariance 0", 2),
    (("cov_acc", "u_cov1"), "covariance 1", 3),
    (("dump_buf", "u_sram"), "dump buffer", 4),
]

# DEF orientation as (mirror x, mirror y)
FLIPS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
NAMES = {(0, 0): "R0", (1, 0): "MY", (0, 1): "MX", (1, 1): "R180"}


class MapError(Exception):
    pass


# structural netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def net_name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            return [None] * width
        name = net_name(token)
        if tokens[position] == "[":
            take()
            msb = int(take())
            lsb = msb
            if tokens[position] == ":":
                take()
                lsb = int(take())
            take()
            return bus_bits(name, msb, lsb)
        if name in module.ranges:
            return bus_bits(name, *module.ranges[name])
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(net_name(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                declared = None
                if tokens[position] == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    declared = (msb, lsb)
                while True:
                    name = net_name(take())
                    if declared:
                        module.ranges[name] = declared
                    if token != "wire":
                        for bit in (bus_bits(name, *declared) if declared else [name]):
                            module.ports[bit] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                target = expression(module)
                take()
                source = expression(module)
                take()
                for index, (left, right) in enumerate(zip(target, source)):
                    if left and right:
                        module.instances[f"assign {left} {index}"] = ("assign", {"A": [right], "X": [left]})
                continue
            master = token
            name = net_name(take())
            if name == "#":
                raise MapError(f"{path}: parameters on instance of {master}")
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                pins[pin] = expression(module) if tokens[position] != ")" else []
                take()
            take()
            module.instances[name] = (master, pins)
    return modules


# pin directions and sizes from LEF
def read_lef(path, masters):
    master = None
    pin = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters.setdefault(words[1], {"pins": {}, "size": None})
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            master["pins"][pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


def pin_layout(pins):
    buses = defaultdict(dict)
    for pin, direction in pins.items():
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match:
            buses[match.group(1)][int(match.group(2))] = direction
        else:
            buses[pin][None] = direction
    layout = {}
    for base, bits in buses.items():
        if None in bits:
            layout[base] = [(base, bits[None])]
        else:
            layout[base] = [(f"{base}[{index}]", bits[index]) for index in sorted(bits, reverse=True)]
    return layout


class Graph:
    """drivers and readers of every net bit of one module"""

    def __init__(self, module, masters):
        self.module = module
        self.kind = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.driver = {}
        self.readers = defaultdict(list)
        layouts = {}
        for name, (master, pins) in module.instances.items():
            if master == "assign":
                layout = {"A": [("A", "input")], "X": [("X", "output")]}
            else:
                if master not in masters:
                    raise MapError(f"no LEF for {master} ({name})")
                if master not in layouts:
                    layouts[master] = pin_layout(masters[master]["pins"])
                layout = layouts[master]
            self.kind[name] = self.classify(master, layout)
            for pin, nets in pins.items():
                bits = layout.get(pin)
                if bits is None or len(bits) != len(nets):
                    raise MapError(f"{name} ({master}) pin {pin}: {len(nets)} nets for {len(bits or [])} bits")
                for (bit, direction), net in zip(bits, nets):
                    if net is None:
                        continue
                    if direction == "output":
                        self.driver[net] = (name, bit)
                        self.outputs[name].append(net)
                    else:
                        self.readers[net].append((name, bit))
                        self.inputs[name][bit] = net

    @staticmethod
    def classify(master, layout):
        if master.startswith("sg13g2_") or master == "assign":
            if "GCLK" in layout:
                return "gate"
            if "CLK" in layout or "GATE" in layout:
                return "flop"
            return "logic"
        return "block"

    def cone_back(self, nets):
        found, stack, seen = set(), list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                if self.module.ports.get(net) == "input":
                    found.add(("port", net))
                continue
            name, pin = self.driver[net]
            kind = self.kind[name]
            if kind == "logic":
                stack += list(self.inputs[name].values())
            elif kind in ("flop", "block"):
                found.add((kind, name, pin))
        return found

    def cone_forward(self, nets):
        found, stack, seen = set(), list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.ports.get(net) == "output":
                found.add(("port", net))
            for name, pin in self.readers.get(net, []):
                kind = self.kind[name]
                if kind == "logic":
                    stack += self.outputs[name]
                elif kind == "flop" and pin not in CONTROL_PINS:
                    found.add(("flop", name, pin))
                elif kind == "block":
                    found.add(("block", name, pin))
        return found

    def data_input(self, flop):
        return [net for pin, net in self.inputs[flop].items() if pin not in CONTROL_PINS]

    def macros_behind(self, flop, stages=2):
        """macros whose outputs reach the flop's data within the given register stages"""
        macros, frontier, seen = set(), [flop], {flop}
        for _ in range(stages):
            step = []
            for name in frontier:
                for item in self.cone_back(self.data_input(name)):
                    if item[0] == "block":
                        macros.add(item[1])
                    elif item[0] == "flop" and item[1] not in seen:
                        seen.add(item[1])
                        step.append(item[1])
            frontier = step
        return macros

    def ports_ahead(self, nets, pattern, stages=SEARCH_STAGES):
        """output ports matching pattern reached from nets within the given register stages"""
        ports, frontier, seen = set(), list(nets), set()
        for _ in range(stages + 1):
            step = []
            for item in self.cone_forward(frontier):
                if item[0] == "port" and re.fullmatch(pattern, item[1]):
                    ports.add(item[1])
                elif item[0] == "flop" and item[1] not in seen:
                    seen.add(item[1])
                    step += self.outputs[item[1]]
            frontier = step
        return ports


def port_bit(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# The fail bits are traced, not listed. In the partition each bist_fail
# output is followed back to its sticky flag, and the macro is the one whose
# read data reaches that flag within two register stages (the capture
# register, then the flag). At the top each partition's bist_fail pin, and
# each dump buffer's flag, is followed forward through registers to the one
# ahb_hrdata bit that it reaches.
def partition_fail_ports(graph):
    found = {}
    for port in sorted(p for p in graph.module.ports if p.startswith(FAIL_PORT + "[")):
        flags = [item for item in graph.cone_back([port]) if item[0] == "flop"]
        if len(flags) != 1:
            raise MapError(f"partition port {port} comes from {len(flags)} flops, not one")
        macros = graph.macros_behind(flags[0][1])
        if len(macros) != 1:
            raise MapError(f"partition port {port} watches {sorted(macros) or 'no macro'}")
        macro = macros.pop()
        if macro in found:
            raise MapError(f"{macro} is watched by {found[macro]} and {port}")
        found[macro] = port
    return found


def top_read_bit(graph, nets, what):
    bits = graph.ports_ahead(nets, re.escape(READ_PORT) + r"\[\d+\]")
    if len(bits) != 1:
        raise MapError(f"{what} reaches {sorted(bits) or 'no bit'} of {READ_PORT}, not one bit")
    return port_bit(bits.pop())


def dump_fail_flag(graph, macro):
    captures = {item[1] for item in graph.cone_forward(graph.outputs[macro]) if item[0] == "flop"}
    ahead = set()
    for flop in captures:
        ahead |= {item[1] for item in graph.cone_forward(graph.outputs[flop]) if item[0] == "flop"}
    flags = [flop for flop in sorted(ahead - captures) if graph.macros_behind(flop) == {macro}]
    flags = [flop for flop in flags if graph.ports_ahead(graph.outputs[flop], re.escape(READ_PORT) + r"\[\d+\]")]
    if len(flags) != 1:
        raise MapError(f"{macro}: {len(flags)} fail flags found two stages after its read data, not one")
    return flags[0]


# the partition whose dump data reaches the buffer's data input
def dump_partition(graph, macro, partitions):
    data = [net for (pin, net) in graph.inputs[macro].items() if re.match(r"[AB]_DIN\[", pin)]
    sources = set()
    frontier = data
    for _ in range(2):
        step = []
        for item in graph.cone_back(frontier):
            if item[0] == "block" and item[1] in partitions:
                sources.add(item[1])
            elif item[0] == "flop":
                step += graph.data_input(item[1])
        frontier = step
    if len(sources) != 1:
        raise MapError(f"{macro} is written from {sorted(sources) or 'no partition'}")
    return sources.pop()


# placed layouts
def read_def(path):
    units = None
    die = None
    places = {}
    in_components = False
    pending = ""
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 pending, re.S)
                pending = ""
                if match and not match.group(2).startswith("sg13g2_"):
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or die is None:
        raise MapError(f"{path}: no units or die area")
    return units, die, places


def flips(orientation, what):
    if orientation not in FLIPS:
        raise MapError(f"{what} is placed {orientation}, which the map does not handle")
    return FLIPS[orientation]


# a macro inside a partition: its box is mirrored within the partition's
# outline as the partition is, then moved to the partition's place; mirror
# flags add modulo 2
def compose(inner, inner_size, outline, outer, outer_size, what):
    x, y, orientation = inner
    width, height = inner_size
    partition_width, partition_height = outer_size
    mirror_x, mirror_y = flips(orientation, what)
    outer_x, outer_y, outer_orientation = outer
    outer_mirror_x, outer_mirror_y = flips(outer_orientation, what)
    x -= outline[0]
    y -= outline[1]
    if outer_mirror_x:
        x = partition_width - x - width
    if outer_mirror_y:
        y = partition_height - y - height
    if x < 0 or y < 0 or x + width > partition_width or y + height > partition_height:
        raise MapError(f"{what} lies outside its partition")
    return outer_x + x, outer_y + y, NAMES[(mirror_x ^ outer_mirror_x, mirror_y ^ outer_mirror_y)]


def register_address(spec):
    text = spec.read_text()
    match = re.search(r"\*\s+-\s+(0x[0-9A-Fa-f]+)\s*\n\s*-\s+``" + REGISTER + "``", text)
    if not match:
        raise MapError(f"{spec} gives no address for {REGISTER}")
    return match.group(1)


def rtl_roles(rtl_files):
    """wrapper instance names in the RTL, by module"""
    names = set()
    for path in rtl_files:
        text = path.read_text()
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            body = text.split(f"module {module}", 1)[1].split("endmodule", 1)[0]
            for instance in re.findall(r"^\s*sram_\w+\s+(u_\w+)\s*\(", body, re.M):
                names.add((module, instance))
    return names


def role_of(path, rtl_names):
    parts = path.split("/")[-1].split(".")
    for (module, instance), role, number in ROLES:
        if instance in parts and (module, instance) in rtl_names:
            return role, number
    raise MapError(f"{path}: no role for its instance names in the RTL")


def main():
    parser = argparse.ArgumentParser(description="BIST_FAIL bit, instance and placement of every macro")
    parser.add_argument("--build", default=Path("build"), type=Path)
    parser.add_argument("--spec", default=Path("doc/interface.rst"), type=Path)
    parser.add_argument("--rtl", default=Path("rtl"), type=Path)
    parser.add_argument("--pdk", default=Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2", type=Path)
    parser.add_argument("--out", default=Path("build/handoff/bist_map.tsv"), type=Path)
    parser.add_argument("--top-level", default="brachium", help="the top whose routed netlist and DEF are read")
    args = parser.parse_args()

    corr_netlist = args.build / "corr/final.v"
    top_netlist = args.build / args.top_level / "final.v"
    corr_def = args.build / "corr/final.def"
    top_def = args.build / args.top_level / "final.def"
    try:
        for path in (corr_netlist, top_netlist, corr_def, top_def, args.spec):
            if not path.is_file():
                raise MapError(f"missing {path}")
        address = register_address(args.spec)
        rtl_names = rtl_roles(sorted(args.rtl.glob("corr/*.v")) + sorted(args.rtl.glob("top/*.v")))

        masters = {}
        for lef in [args.pdk / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                    *sorted((args.pdk / "libs.ref/sg13g2_sram/lef").glob("*.lef"))]:
            if not lef.is_file():
                raise MapError(f"missing {lef}")
            read_lef(lef, masters)

        corr = parse_netlist(corr_netlist).get("corr")
        if corr is None:
            raise MapError(f"{corr_netlist} holds no module corr")
        masters["corr"] = {"pins": {port: ("output" if way == "output" else "input")
                                    for port, way in corr.ports.items()}, "size": None}
        top = parse_netlist(top_netlist).get("brachium")
        if top is None:
            raise MapError(f"{top_netlist} holds no module brachium")
        corr_graph = Graph(corr, masters)
        top_graph = Graph(top, masters)

        # macro behind each partition fail port, then the read bit that
        # each partition's port reaches at the top
        watched = partition_fail_ports(corr_graph)
        partitions = sorted(name for name, (master, _) in top.instances.items() if master == "corr")
        if len(partitions) != PARTITIONS:
            raise MapError(f"{top_netlist} places {len(partitions)} partitions, not {PARTITIONS}")
        rows = []
        for partition in partitions:
            pins = top.instances[partition][1]
            fail_nets = dict(zip(bus_bits(FAIL_PORT, len(pins[FAIL_PORT]) - 1, 0), pins[FAIL_PORT]))
            for macro, port in watched.items():
                bit = top_read_bit(top_graph, [fail_nets[port]], f"{partition}/{port}")
                rows.append({"bit": bit, "instance": f"{partition}/{macro}", "partition": partition,
                             "master": corr.instances[macro][0], "inner": macro})

        # dump buffers at the top
        for macro, (master, _) in sorted(top.instances.items()):
            if top_graph.kind[macro] != "block" or master == "corr":
                continue
            flag = dump_fail_flag(top_graph, macro)
            bit = top_read_bit(top_graph, top_graph.outputs[flag], flag)
            rows.append({"bit": bit, "instance": macro, "partition": dump_partition(top_graph, macro, partitions),
                         "master": master, "inner": None})

        if len(rows) != MACROS:
            raise MapError(f"{len(rows)} macros found, not {MACROS}")
        bits = sorted(row["bit"] for row in rows)
        if bits != list(range(MACROS)):
            raise MapError(f"fail bits {bits} are not 0 to {MACROS - 1} once each")

        # placement
        top_units, _, top_places = read_def(top_def)
        corr_units, corr_die, corr_places = read_def(corr_def)
        if top_units != corr_units:
            raise MapError(f"{top_def} and {corr_def} differ in units")
        outline = (corr_die[2] - corr_die[0], corr_die[3] - corr_die[1])
        lef_size = None
        corr_lef = args.build / "corr/corr.lef"
        if corr_lef.is_file():
            views = {}
            read_lef(corr_lef, views)
            lef_size = views.get("corr", {}).get("size")
        if lef_size and (round(lef_size[0] * corr_units), round(lef_size[1] * corr_units)) != outline:
            raise MapError(f"{corr_lef} size {lef_size} is not the outline of {corr_def}")
        for row in rows:
            size = masters.get(row["master"], {}).get("size")
            if size is None:
                raise MapError(f"no size for {row['master']}")
            size = (round(size[0] * top_units), round(size[1] * top_units))
            if row["inner"] is None:
                if row["instance"] not in top_places:
                    raise MapError(f"{row['instance']} is not placed in {top_def}")
                _, x, y, orientation = top_places[row["instance"]]
                flips(orientation, row["instance"])
                orientation = NAMES[FLIPS[orientation]]
            else:
                if row["inner"] not in corr_places or row["partition"] not in top_places:
                    raise MapError(f"{row['instance']} is not placed in {corr_def} or {top_def}")
                _, inner_x, inner_y, inner_orientation = corr_places[row["inner"]]
                _, outer_x, outer_y, outer_orientation = top_places[row["partition"]]
                x, y, orientation = compose((inner_x, inner_y, inner_orientation), size, corr_die,
                                            (outer_x, outer_y, outer_orientation), outline, row["instance"])
            row.update(x=x / top_units, y=y / top_units, x1=(x + size[0]) / top_units,
                       y1=(y + size[1]) / top_units, orientation=orientation)
            row["role"], number = role_of(row["instance"], rtl_names)
            index = int(row["partition"][-1])
            if row["bit"] != 5 * index + number:
                raise MapError(f"{row['instance']} has fail bit {row['bit']}, the interface gives {5 * index + number}")
    except (MapError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL bist map: {error}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    lines = ["# fail_bit\tregister\taddress\tregister_bit\tinstance\tpartition\trole\tmaster\t"
             "x_um\ty_um\tx1_um\ty1_um\torientation"]
    for row in sorted(rows, key=lambda row: row["bit"]):
        lines.append("\t".join([str(row["bit"]), REGISTER, address, str(row["bit"]), row["instance"],
                                row["partition"], row["role"], row["master"],
                                f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['x1']:.3f}", f"{row['y1']:.3f}",
                                row["orientation"]]))
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"bist map: {len(rows)} macros written to {args.out}, from {top_netlist} and {top_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
