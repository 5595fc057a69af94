#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path("ihp-sg13g2/libs.ref")
CELL_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
MACRO_LEFS = KIT / "sg13g2_sram/lef"

PREFIXES = ["hold", "rebuffer", "input", "output", "fanout", "load_slew", "max_length"]
CLOCK_PREFIX = "clkbuf_"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)|tap", re.I)

# an instance is a cell name, an instance name and an open parenthesis at the
# start of a statement; escaped names end at white space
INSTANCE = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class InputError(Exception):
    pass


def lef_sizes(path):
    sizes = {}
    macro = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
            macro = None
        elif words[:1] == ["SIZE"] and macro:
            if len(words) < 4 or words[2] != "BY":
                raise InputError(f"{path}: SIZE of {macro} reads '{line.strip()}'")
            sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def macro_names(folder, extra):
    names = set(extra)
    for path in sorted(Path(folder).glob("*.lef")):
        names.update(re.findall(r"^MACRO\s+(\S+)", path.read_text(), flags=re.M))
    return names


def instances(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    if not re.search(r"\bendmodule\s*$", text):
        raise InputError(f"{path} does not end with endmodule")
    found = [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS]
    if not found:
        raise InputError(f"{path} holds no instances")
    return found


def kind(name):
    if name.startswith(CLOCK_PREFIX):
        return "clkbuf"
    for prefix in PREFIXES:
        if re.fullmatch(re.escape(prefix) + r"\d+", name):
            return prefix
    return None


def main():
    parser = argparse.ArgumentParser(description="repair and clock buffers of a routed netlist, by name prefix")
    parser.add_argument("netlist", nargs="+", help="routed Verilog netlist (final.v)")
    parser.add_argument("--macro", action="append", default=[],
                        help="cell to leave out as a macro besides the kit's SRAMs, such as a hardened partition")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="default: $PDK_ROOT")
    args = parser.parse_args()
    if not args.pdk_root:
        print("error: no PDK root (set PDK_ROOT or give --pdk-root)", file=sys.stderr)
        return 1

    try:
        sizes = lef_sizes(Path(args.pdk_root) / CELL_LEF)
        macros = macro_names(Path(args.pdk_root) / MACRO_LEFS, args.macro)
        netlists = [(path, instances(path)) for path in args.netlist]
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    failed = False
    for path, found in netlists:
        missing = sorted({cell for cell, _ in found if cell not in sizes and cell not in macros})
        if missing:
            print(f"error: {path}: no LEF size for {', '.join(missing)}", file=sys.stderr)
            failed = True
            continue
        rows = {prefix: [0, 0.0] for prefix in PREFIXES + ["clkbuf"]}
        cells, area, left = 0, 0.0, {}
        for cell, name in found:
            if cell in macros:
                left[cell] = left.get(cell, 0) + 1
                continue
            if PHYSICAL.match(cell):
                continue
            cells += 1
            area += sizes[cell]
            prefix = kind(name)
            if prefix:
                rows[prefix][0] += 1
                rows[prefix][1] += sizes[cell]
        print(path)
        print(f"  {'prefix':12}{'cells':>8}{'area um2':>12}{'% of cells':>12}{'% of area':>11}")
        for prefix, (count, prefix_area) in rows.items():
            print(f"  {prefix:12}{count:8d}{prefix_area:12.1f}{100 * count / cells:12.2f}{100 * prefix_area / area:11.2f}")
        repair = [rows[prefix] for prefix in PREFIXES]
        print(f"  {'repair, all':12}{sum(r[0] for r in repair):8d}{sum(r[1] for r in repair):12.1f}")
        print(f"  {'std cells':12}{cells:8d}{area:12.1f}")
        print(f"  hold buffers: {rows['hold'][0]} cells, {rows['hold'][1]:.1f} um2")
        if left:
            print("  left out: " + ", ".join(f"{count} {cell}" for cell, count in sorted(left.items())))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
