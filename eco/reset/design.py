#!/usr/bin/env python3
"""Write the design description of the reset ECO: the block's own, on the patched copies, with the new bench runs."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the released block")
    parser.add_argument("--source", required=True, help="folder of the patched copies")
    parser.add_argument("--file-list", required=True, help="RTL file list of the patched copy")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a new bench run")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)

    def patched(path):
        if not path.startswith(("rtl/", "tb/")):
            sys.exit(f"{path} is not in rtl/ or tb/")
        return f"{options.source}/{path}"

    with open(options.file_list) as handle:
        files = [line.split("#")[0].strip() for line in handle]
    design["files"] = [patched(path) for path in files if path]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"])

    runs = [run.strip() for run in options.run if run.strip()]
    if not runs:
        sys.exit("no new bench run given")
    design["bench"]["plusargs"] += runs

    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs in {options.out}")


if __name__ == "__main__":
    main()
