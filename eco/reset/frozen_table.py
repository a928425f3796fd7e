#!/usr/bin/env python3
"""Write the [frozen] table of the reset ECO's sign-off from the change records of its stages."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--changes", action="append", required=True, help="change records, in stage order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", default="the reset ECO's", help="whose change records these are")
    parser.add_argument("--reason", default="the reset patch removed the release counter and its logic, renamed the "
                        "flag register after its new enable, and moved only what its change records list")
    options = parser.parse_args()

    # Added and resized cells count in the sign-off's figures and need no entry. A removed or
    # moved cell differs from the start's placement, so it is named.
    names = []
    for path in options.changes:
        with open(path) as record:
            for number, line in enumerate(record, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: expected instance, cause and detail")
                name, _, detail = fields
                kind = detail.split()[0]
                if kind not in ("added", "removed", "moved") and " to " not in detail:
                    sys.exit(f"{path}:{number}: unknown change '{detail}'")
                if kind in ("removed", "moved") and name.replace("\\", "") not in names:
                    names.append(name.replace("\\", ""))
    if not names:
        sys.exit("the change records name no removed or moved cell")

    with open(options.out, "w") as table:
        table.write(f"# Written by eco/reset/frozen_table.py from {options.record} change records.\n")
        table.write("[frozen]\n")
        table.write(f'start = "{options.start}"\n')
        table.write('keep = ["placement", "pins", "pin_order", "outline"]\n')
        table.write("except = [\n")
        for name in names:
            quoted = name.replace("\\", "\\\\").replace('"', '\\"')
            table.write(f'  "{quoted}",\n')
        table.write("]\n")
        table.write(f'reason = "{options.reason}"\n')
    print(f"{len(names)} removed or moved cells named in {options.out}")


if __name__ == "__main__":
    main()
