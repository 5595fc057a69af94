#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PARTITION_CHAINS = 3
TOP_CHAINS = 16
PARTITIONS = 4


class MapError(Exception):
    pass


def read_map(path, expected):
    """chains {index: (scan_in, scan_out, clock, length)} and flops {index: [instance, ...]}"""
    if not path.is_file():
        raise MapError(f"no scan map {path}")
    chains = {}
    places = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "chain" and len(fields) == 6:
                index, length = int(fields[1]), int(fields[5])
                if fields[2] != f"scan_in[{index}]" or fields[3] != f"scan_out[{index}]":
                    raise ValueError("ports do not match the chain")
                if index in chains or length <= 0 or not fields[4]:
                    raise ValueError("chain repeated, empty or without a clock")
                chains[index] = (fields[2], fields[3], fields[4], length)
            elif fields[0] == "flop" and len(fields) == 4 and fields[3]:
                index, position = int(fields[1]), int(fields[2])
                if (index, position) in places:
                    raise ValueError("position repeated")
                places[index, position] = fields[3]
            else:
                raise ValueError("not a chain or flop row")
        except ValueError as error:
            raise MapError(f"{path} line {number}: {error}")
    if sorted(chains) != sorted(expected):
        raise MapError(f"{path} gives chains {sorted(chains)}, not {sorted(expected)}")
    flops = {}
    for index, (_, _, _, length) in chains.items():
        flops[index] = [places.pop((index, position), None) for position in range(length)]
        if None in flops[index]:
            raise MapError(f"{path}: chain {index} lacks flops for some of its {length} positions")
    if places:
        raise MapError(f"{path}: {len(places)} flop rows outside the chains")
    names = [name for order in flops.values() for name in order]
    if len(set(names)) != len(names):
        raise MapError(f"{path}: a flop is on two chains or twice on one")
    return chains, flops


def plain(name):
    return name.replace("\\", "")


# each flop's scan input followed back through buffers and inverters to
# the flop or port that drives it
def scan_sources(path):
    text = path.read_text()
    driver = {}
    scan_net = {}
    through = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = plain(name)
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body.replace("\n", " ")))
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                driver[pins[pin]] = name
        if "SCD" in pins:
            scan_net[name] = pins["SCD"]
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and "A" in pins:
            through[name] = pins["A"]
    sources = {}
    for flop, net in scan_net.items():
        for _ in range(64):
            cell = driver.get(net)
            if cell not in through:
                break
            net = through[cell]
        sources[flop] = plain(driver.get(net, net))
    return sources


# partition chains at the top ports, from the partition instances' scan
# connections in the top RTL
def partition_ports(rtl):
    text = rtl.read_text()
    found = {}
    for name, body in re.findall(r"^\s*corr\b[^;]*?\b(u_corr\d+)\s*\((.*?)\);", text, re.M | re.S):
        ports = {}
        for port in ("scan_in", "scan_out"):
            match = re.search(r"\.\s*" + port + r"\s*\(\s*" + port + r"\s*\[(\d+):(\d+)\]\s*\)", body)
            if not match:
                raise MapError(f"{rtl}: {name}.{port} is not a slice of the top's {port}")
            msb, lsb = int(match.group(1)), int(match.group(2))
            if msb - lsb + 1 != PARTITION_CHAINS:
                raise MapError(f"{rtl}: {name}.{port} takes {msb - lsb + 1} bits")
            ports[port] = lsb
        if ports["scan_in"] != ports["scan_out"]:
            raise MapError(f"{rtl}: {name} reads and drives different chain numbers")
        found[name] = ports["scan_in"]
    if len(found) != PARTITIONS:
        raise MapError(f"{rtl}: {len(found)} partition instances, not {PARTITIONS}")
    return found


def main():
    parser = argparse.ArgumentParser(description="all scan chains at the top's ports, with their flops")
    parser.add_argument("--build", default=Path("build"), type=Path)
    parser.add_argument("--rtl", default=Path("rtl/top/brachium.v"), type=Path)
    parser.add_argument("--out", default=Path("build/handoff/scan_map.tsv"), type=Path)
    parser.add_argument("--top-level", default="brachium", help="the top whose scan map and routed netlist are read")
    args = parser.parse_args()

    try:
        corr_chains, corr_flops = read_map(args.build / "corr/scan_map.tsv", range(PARTITION_CHAINS))
        top_expected = range(PARTITIONS * PARTITION_CHAINS, TOP_CHAINS)
        top_chains, top_flops = read_map(args.build / args.top_level / "scan_map.tsv", top_expected)

        # every mapped flop must be in the netlists that are handed off
        for level, flops in (("corr", corr_flops), (args.top_level, top_flops)):
            netlist = args.build / f"{level}/final.v"
            if not netlist.is_file():
                raise MapError(f"no netlist {netlist}")
            sources = scan_sources(netlist)
            for index, order in flops.items():
                previous = f"scan_in[{index}]"
                for position, name in enumerate(order):
                    if sources.get(plain(name)) != previous:
                        raise MapError(f"chain {index} of the {level} scan map differs from {netlist} at position "
                                       f"{position}: {plain(name)} is fed from {sources.get(plain(name), 'no scan input')}")
                    previous = plain(name)

        rows = {}
        orders = {}
        for instance, first in sorted(partition_ports(args.rtl).items()):
            for chain in range(PARTITION_CHAINS):
                _, _, clock, length = corr_chains[chain]
                index = first + chain
                if index in rows:
                    raise MapError(f"chain {index} is driven twice")
                rows[index] = (clock, length)
                orders[index] = [f"{instance}/{plain(name)}" for name in corr_flops[chain]]
        for index, (_, _, clock, length) in top_chains.items():
            if index in rows:
                raise MapError(f"chain {index} is both a partition chain and a top chain")
            rows[index] = (clock, length)
            orders[index] = [plain(name) for name in top_flops[index]]
        if sorted(rows) != list(range(TOP_CHAINS)):
            raise MapError(f"chains {sorted(rows)}, not 0 to {TOP_CHAINS - 1}")
    except (MapError, OSError) as error:
        print(f"FAIL scan map: {error}")
        return 1

    lines = ["# chain\tindex\tscan_in\tscan_out\tclock\tlength"]
    for index in sorted(rows):
        clock, length = rows[index]
        lines.append(f"chain\t{index}\tscan_in[{index}]\tscan_out[{index}]\t{clock}\t{length}")
    lines.append("# flop\tchain\tposition\tinstance")
    for index in sorted(orders):
        lines += [f"flop\t{index}\t{position}\t{name}" for position, name in enumerate(orders[index])]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:TOP_CHAINS + 1]))
    print(f"scan map: {TOP_CHAINS} chains, {sum(len(order) for order in orders.values())} flops written to {args.out}, "
          f"from {args.build / 'corr'} and {args.build / args.top_level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
