#!/usr/bin/env python3
"""Changed standard-cell instances of an ECO layout against its frozen start, by cause."""

import argparse
import collections
import sys

import def_reader

LIMIT_SHARE = 0.10


def read_causes(paths):
    """{instance: cause}, the first stage that names an instance giving its cause."""
    causes = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                name, cause = line.rstrip("\n").split("\t")[:2]
                causes.setdefault(name, cause)
    return causes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--changes", action="append", default=[], help="changes a stage recorded, in stage order")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=int, help="most changed cells allowed, in place of a tenth of the start's")
    options = parser.parse_args()

    classes = def_reader.read_classes(options.lef)
    frozen, _, _ = def_reader.read_def(options.frozen)
    eco, _, _ = def_reader.read_def(options.eco)
    causes = read_causes(options.changes)

    # A standard-cell instance counts as changed when it is added, removed, given another
    # master or moved (place or orientation). Taps, fillers, decap cells and macros are not
    # counted.
    def cells(components):
        return {name: fields for name, fields in components.items() if def_reader.kind_of(fields[0], classes) == "cell"}

    frozen_cells, eco_cells = cells(frozen), cells(eco)
    changed = {}
    for name, fields in eco_cells.items():
        if name not in frozen_cells:
            changed[name] = "added"
        elif fields[0] != frozen_cells[name][0]:
            changed[name] = "master"
        elif fields[1:] != frozen_cells[name][1:]:
            changed[name] = "moved"
    for name in frozen_cells:
        if name not in eco_cells:
            changed[name] = "removed"

    by_cause = collections.Counter()
    by_kind = collections.Counter()
    unexplained = []
    for name, kind in sorted(changed.items()):
        cause = causes.get(name)
        if cause is None:
            unexplained.append(name)
            cause = "unexplained"
        by_cause[cause] += 1
        by_kind[cause, kind] += 1
    listed = ["ban swap", "setup repair", "hold repair", "electrical repair", "legalization move"]
    listed += sorted(cause for cause in by_cause if cause not in listed and cause != "unexplained")
    for cause in listed + ["unexplained"]:
        kinds = ", ".join(f"{kind} {by_kind[cause, kind]}" for kind in ("added", "removed", "master", "moved") if by_kind[cause, kind])
        print(f"INFO eco_changed cause {cause}: {by_cause[cause]}{f' ({kinds})' if kinds else ''}")
    for name in unexplained[:20]:
        print(f"INFO eco_changed unexplained {name} {changed[name]}")

    limit = int(LIMIT_SHARE * len(frozen_cells)) if options.limit is None else options.limit
    total = len(changed)
    share = 100.0 * total / len(frozen_cells)
    faults = []
    if total > limit:
        faults.append(f"over the limit of {limit}")
    if unexplained:
        faults.append(f"{len(unexplained)} changes no stage recorded")
    verdict = "FAIL" if faults else "PASS"
    detail = f" ({'; '.join(faults)})" if faults else ""
    print(f"{verdict} eco_changed changed_instances {total} of {len(frozen_cells)} standard cells, {share:.2f}% "
          f"(at most {limit}){detail}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
