#!/usr/bin/env python3
"""Macros, pins and outline of an ECO layout as the frozen layout has them."""

import argparse
import sys

import def_reader


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()

    classes = def_reader.read_classes(options.lef)
    frozen, frozen_pins, frozen_die = def_reader.read_def(options.frozen)
    eco, eco_pins, eco_die = def_reader.read_def(options.eco)

    faults = []
    macros = [name for name, fields in frozen.items() if def_reader.kind_of(fields[0], classes) == "macro"]
    if not macros:
        faults.append("the frozen layout has no macro")
    for name in sorted(macros):
        if eco.get(name) != frozen[name]:
            faults.append(f"macro {name}: {frozen[name]} became {eco.get(name)}")
    added = [name for name, fields in eco.items() if def_reader.kind_of(fields[0], classes) == "macro" and name not in frozen]
    faults += [f"macro {name} was added" for name in added]
    for name in sorted(frozen_pins.keys() | eco_pins.keys()):
        if frozen_pins.get(name) != eco_pins.get(name):
            faults.append(f"pin {name} differs")
    if frozen_die != eco_die:
        faults.append(f"die {frozen_die} became {eco_die}")

    for fault in faults[:20]:
        print(f"INFO eco_fixed {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} eco_fixed differences {len(faults)} over {len(macros)} macros, {len(frozen_pins)} pins and the die")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
