#!/usr/bin/env python3
"""Prepare the eqcheck job that proves a netlist of issue_queue equal to the RTL reference."""

import argparse
import os
import re
import shutil
import sys

TOP = "issue_queue"
CLOCKS = ["clk", "s_axi_aclk"]
SCAN_OUTPUT = "scan_out"
PHYSICAL = re.compile(r"^[ \t]*(?:TAPCELL|FILLER|DECAP)\w*[ \t]+\S+[ \t]*\([^;]*\);[ \t]*\n", flags=re.M)


def drop_output_port(text, port):
    """Return the netlist with the output port turned into an inner wire of the same width."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % TOP, text, flags=re.S)
    if header is None:
        sys.exit(f"no module {TOP} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{TOP} has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % port, flags=re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in the netlist")
    return text


def drop_physical_cells(text):
    """Return the netlist without taps, fill and decap, which have no Liberty view."""
    return PHYSICAL.sub("", text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--reference", required=True, help="reference from synthesis, with its .boxes beside it")
    parser.add_argument("--hints", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--work", required=True, help="job folder, which is emptied first")
    parser.add_argument("--layout", action="store_true",
                        help="the netlist comes from the layout flow, with stitched scan chains and physical cells")
    parser.add_argument("--wall", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("libs", nargs="+", help="Liberty files of every cell in the netlist")
    args = parser.parse_args()

    for path in [args.netlist, args.reference, args.reference + ".boxes", args.hints, *args.libs]:
        if not os.path.exists(path):
            sys.exit(f"missing input {path}")

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    shutil.copyfile(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"))
    with open(args.netlist) as source:
        netlist = source.read()
    if args.layout:
        netlist = drop_output_port(drop_physical_cells(netlist), SCAN_OUTPUT)
    with open(os.path.join(inputs, TOP + ".v"), "w") as copy:
        copy.write(netlist)

    libs = [os.path.realpath(lib) for lib in args.libs]

    # Synthesis drops registers that nothing reads, so registers are compared free rather than
    # paired by name, and the reference may power up in any state.
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        f"  - ['in/{TOP}.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.layout:
        lines.append("constants: {scan_en: 0}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(work)


if __name__ == "__main__":
    main()
