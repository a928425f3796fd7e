#!/usr/bin/env python3
"""Give every gate and flop of a unit netlist a transport delay from a seeded generator."""

import argparse
import random
import re
import sys
from collections import Counter

CELLS = {
    "$_AND_": "unit_and",
    "$_NAND_": "unit_nand",
    "$_OR_": "unit_or",
    "$_NOR_": "unit_nor",
    "$_XOR_": "unit_xor",
    "$_XNOR_": "unit_xnor",
    "$_NOT_": "unit_not",
    "$_BUF_": "unit_buf",
    "$_MUX_": "unit_mux",
    "$_DFF_P_": "unit_flop",
}

INSTANCE = re.compile(r"^(\s*)\\(\$_\w+_)(\s+)(\S+)(.*)$")
CLOCK_GATE = re.compile(r"^\s*ICGx\w+_ASAP7_75t_R\s")
FLOP_NAME = re.compile(r"^\\?(.+?)(\[\d+\])?\$_DFF_P_$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--min-ps", type=int, default=3)
    parser.add_argument("--max-ps", type=int, default=30)
    parser.add_argument("--flops", type=int, required=True,
                        help="flop count that the unit must have")
    parser.add_argument("--clock-gates", type=int, required=True,
                        help="kit clock gate count that the unit must have")
    parser.add_argument("--register", action="append", default=[],
                        help="NAME=BITS, a register that the netlist must keep")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    cells = Counter()
    registers = Counter()
    clock_gates = 0
    lines = []

    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                indent, cell, space, name, rest = match.groups()
                if cell not in CELLS:
                    sys.exit(f"unknown cell {cell} at {name}")
                cells[cell] += 1
                if cell == "$_DFF_P_":
                    flop = FLOP_NAME.match(name)
                    registers[flop.group(1) if flop else name] += 1
                delay = generator.randint(args.min_ps, args.max_ps)
                line = f"{indent}{CELLS[cell]} #(.DELAY({delay})){space}{name}{rest}\n"
            elif CLOCK_GATE.match(line):
                clock_gates += 1
            elif re.match(r"^\s*\\\$", line):
                sys.exit(f"cell not understood: {line.strip()}")
            lines.append(line)

    # The unit's own registers
    failures = []
    if cells["$_DFF_P_"] != args.flops:
        failures.append(f"{cells['$_DFF_P_']} flops where the unit has {args.flops}")
    if clock_gates != args.clock_gates:
        failures.append(f"{clock_gates} clock gates where the unit has {args.clock_gates}")
    for expected in args.register:
        name, bits = expected.split("=")
        if registers[name] != int(bits):
            failures.append(f"register {name} has {registers[name]} bits, not {bits}")
    if failures:
        sys.exit("\n".join(failures))

    with open(args.output, "w") as output:
        output.write("`timescale 1ps/1ps\n")
        output.writelines(lines)

    summary = ", ".join(f"{count} {CELLS[cell]}" for cell, count in sorted(cells.items()))
    print(f"seed {args.seed}, {args.min_ps} to {args.max_ps} ps: {summary}, {clock_gates} clock gates")


if __name__ == "__main__":
    main()
