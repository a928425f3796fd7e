#!/usr/bin/env python3
"""No instance of a banned cell in a layout."""

import argparse
import collections
import sys

import def_reader


def read_ban_list(path):
    banned = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, kind, vt = line.split("\t")[:3]
            banned[name] = (kind, vt)
    if not banned:
        raise SystemExit(f"FAIL eco_banned the ban list {path} is empty")
    return banned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ban-list", required=True)
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()

    banned = read_ban_list(options.ban_list)
    classes = def_reader.read_classes(options.lef)
    components, _, _ = def_reader.read_def(options.def_path)
    cells = [name for name, (master, *_) in components.items() if def_reader.kind_of(master, classes) == "cell"]
    found = collections.Counter()
    for name in sorted(components):
        master = components[name][0]
        if master in banned:
            found[banned[master]] += 1
            print(f"INFO eco_banned instance {name} {master}")
    for kind in ("buffer", "inverter", "aoi", "oai"):
        row = ", ".join(f"{vt} {found[kind, vt]}" for vt in ("RVT", "LVT", "SLVT"))
        print(f"INFO eco_banned class {kind}: {row}")
    total = sum(found.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict} eco_banned banned_instances {total} of {len(cells)} standard cells in {options.def_path}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
