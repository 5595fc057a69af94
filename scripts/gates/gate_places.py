#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
PIN = re.compile(r"\( (\S+) (\S+) \)")


def main():
    parser = argparse.ArgumentParser(description="each clock gate's distance to its registers in a routed DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    cells = {name: (master, int(x), int(y)) for name, master, x, y in COMPONENT.findall(text)}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not cells or not nets:
        sys.exit(f"{args.def_file}: no components or nets")

    # clock nets by driver, for the gates and the tree's buffers
    driven = defaultdict(list)
    for block in nets.group(1).split(";\n"):
        pins = PIN.findall(block)
        for inst, pin in pins:
            if pin in ("GCLK", "X") and inst in cells:
                driven[inst].append(pins)

    def registers(inst):
        found = []
        for pins in driven[inst]:
            for sink, pin in pins:
                if sink == inst or sink not in cells:
                    continue
                if pin == "CLK" and cells[sink][0].startswith("sg13g2_sdf"):
                    found.append(sink)
                elif pin == "A" and sink.startswith("clkbuf"):
                    found += registers(sink)
        return found

    gates = sorted(name for name, cell in cells.items() if "lgcp" in cell[0])
    if not gates:
        sys.exit(f"{args.def_file}: no clock gates")
    print(f"{'gate':56s} {'registers':>9s} {'to centroid':>12s} {'register span':>16s}")
    for gate in gates:
        sinks = registers(gate)
        if not sinks:
            sys.exit(f"{gate}: no registers below it")
        xs = [cells[sink][1] for sink in sinks]
        ys = [cells[sink][2] for sink in sinks]
        centre_x = sum(xs) / len(xs)
        centre_y = sum(ys) / len(ys)
        distance = (abs(cells[gate][1] - centre_x) + abs(cells[gate][2] - centre_y)) / units
        span = f"{(max(xs) - min(xs)) / units:.0f} x {(max(ys) - min(ys)) / units:.0f} um"
        print(f"{gate.replace(chr(92), ''):56s} {len(sinks):9d} {distance:9.1f} um {span:>16s}")


if __name__ == "__main__":
    main()
