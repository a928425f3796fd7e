#!/usr/bin/env python3
"""Count the standard cells of a netlist by threshold flavour and hold SLVT to its share."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
# Taps, fill and decap carry no logic, so they stay out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(#\s*\(.*\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*(\s*\[[^\]]*\])?)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "logic"}


def read_modules(path):
    """Return {module: Counter of instantiated masters} from a structural netlist."""
    modules = {}
    current = None
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    for line in text.splitlines():
        line = line.split("//")[0]
        found = MODULE.match(line)
        if found:
            current = found.group(1)
            modules[current] = Counter()
            continue
        if current is None:
            continue
        found = INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            modules[current][found.group(1)] += 1
    return modules


def flatten(modules, top):
    """Return a Counter of leaf masters under top, following the module hierarchy."""
    totals = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for leaf, inner in flatten(modules, master).items():
                totals[leaf] += count * inner
        else:
            totals[master] += count
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; by default the one that nothing instantiates")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if not modules:
        sys.exit(f"{args.netlist}: no module found")
    top = args.top
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"{args.netlist}: name the top module, candidates are {tops}")
        top = tops[0]
    if top not in modules:
        sys.exit(f"{args.netlist}: no module {top}")

    by_flavour = Counter()
    physical = 0
    other = Counter()
    for master, count in flatten(modules, top).items():
        flavour = CELL.match(master)
        if PHYSICAL.match(master):
            physical += count
        elif flavour:
            by_flavour[FLAVOURS[flavour.group(1)]] += count
        else:
            other[master] += count

    cells = sum(by_flavour.values())
    if cells == 0:
        sys.exit(f"{args.netlist}: no standard cell found under {top}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {by_flavour[flavour]:8d} {100.0 * by_flavour[flavour] / cells:6.2f}%")
    print(f"{'total':8} {cells:8d}")
    if physical:
        print(f"taps, fill and decap left out: {physical}")
    for master, count in sorted(other.items()):
        print(f"not a standard cell: {master} x {count}")

    share = 100.0 * by_flavour["SLVT"] / cells
    if share > args.max_slvt:
        print(f"FAIL: SLVT is {share:.2f}% of cells, above {args.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT is {share:.2f}% of cells, at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
