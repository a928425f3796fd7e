#!/usr/bin/env python3
"""Registers that the patched RTL adds, removes or renames, from the two synthesis register records."""

import argparse
import sys


def kept_registers(path):
    """Map each kept register bit of a synthesis record to its instance."""
    registers = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            source, fate, instance = fields[0], fields[1], fields[2]
            if fate == "kept":
                registers[source] = instance
    if not registers:
        sys.exit(f"{path}: no kept register")
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="register record of the released RTL")
    parser.add_argument("--after", required=True, help="register record of the patched RTL")
    parser.add_argument("--same-registers", action="store_true",
                        help="the patch changes logic alone, so the records must keep the same registers")
    args = parser.parse_args()

    before = kept_registers(args.before)
    after = kept_registers(args.after)
    rows = []
    for source in sorted(set(before) - set(after)):
        rows.append(("removed", before[source], "-"))
    for source in sorted(set(after) - set(before)):
        rows.append(("added", "-", after[source]))
    for source in sorted(set(before) & set(after)):
        if before[source] != after[source]:
            rows.append(("renamed", before[source], after[source]))
    if args.same_registers and rows:
        sys.exit(f"the patch should keep every register, but synthesis made {len(rows)} changes: {rows[:5]}")
    if not rows and not args.same_registers:
        sys.exit("the two records keep the same registers under the same names")

    print("# change\treleased instance\tpatched instance")
    for row in rows:
        print("\t".join(row))


if __name__ == "__main__":
    main()
