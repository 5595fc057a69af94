#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

CONDITIONS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MASTERS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def sram_basis(corner):

    lib_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    gaps = []
    for master in MASTERS:
        own = os.path.join(lib_dir, f"{master}_{CONDITIONS[corner][1]}.lib")
        typical = os.path.join(lib_dir, f"{master}_{CONDITIONS['typ'][1]}.lib")
        if not os.path.exists(own):
            gaps.append(f"{master} has no {corner} view")
        elif corner != "typ" and digest(own) == digest(typical):
            gaps.append(f"{master} has only its typical view")
    if gaps:
        return "estimate: " + "; ".join(gaps)
    return "characterized"


def note(level, corner, layout=None):
    cells, macros = CONDITIONS[corner]
    basis = sram_basis(corner)
    text = (f"Brachium-2SB {level}, routed, {corner} corner: cells {cells}, SRAMs {macros}. "
            f"SRAM timing from the kit's views of all three masters at this corner ({basis}).")
    if basis != "characterized":
        text += " Figures through the SRAMs are estimates."
    if corner == "fast":
        text += " The kit characterizes its SRAMs at -55 C for this corner and the cells at -40 C."
    if level == "brachium":
        text += (f" The four partitions enter by their own model corr_{corner}.lib. Exceptions with"
                 " -through or -to are left out of the model, which can make it tighter than the constraints.")
    if layout and layout != level:
        text += f" Modelled on the layout of the top level {layout}."
    text += " Timed in func from the constraints without driving cells, with propagated clocks and extracted wires."
    return text, basis


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CONDITIONS))
    parser.add_argument("--layout", help="the level whose layout the model was written from, if not LEVEL")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    comment, basis = note(args.level, args.corner, args.layout)
    header_end = text.find("cell (")
    header = text[:header_end]
    line = f'comment : "{comment}";'
    if re.search(r"^\s*comment\s*:", header, re.M):
        header = re.sub(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', lambda match: match.group(1) + line, header, count=1, flags=re.M)
    else:
        header = re.sub(r"^(library\s*\([^)]*\)\s*\{)", lambda match: match.group(1) + "\n  " + line, header, count=1, flags=re.M)
    if comment not in header:
        sys.exit(f"liberty_note: no library header in {args.source}")
    with open(args.target, "w") as handle:
        handle.write(header + text[header_end:])
    print(f"{args.target}: {basis}")


if __name__ == "__main__":
    main()
