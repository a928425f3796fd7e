#!/usr/bin/env python3
"""Wire capacitance of the kit update: the kit's extraction rules and layer RC, scaled by layer."""

import argparse
import os
import re

# Kit update: +12% on M1 to M3, +8% on M4 to M7
FACTORS = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}


def scale_rules(source, target):
    """Scale the coupling and fringe columns of every capacitance table of a scaled layer.

    A table row reads: distance, coupling, fringe, resistance. The RESOVER tables hold
    resistance only and are copied as they are.
    """
    layer = kind = None
    scaled_rows = 0
    lines = []
    with open(source) as rules:
        for line in rules:
            header = re.match(r"Metal (\d+) (\w+)", line)
            if header:
                layer, kind = int(header.group(1)), header.group(2)
            fields = line.split()
            factor = FACTORS.get(layer)
            if factor and kind != "RESOVER" and len(fields) == 4 and re.match(r"^[\d.]", fields[0]):
                distance, coupling, fringe, resistance = fields
                line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}\n"
                scaled_rows += 1
            lines.append(line)
    with open(target, "w") as out:
        out.writelines(lines)
    return scaled_rows


def scale_layer_rc(source, target):
    """Scale set_layer_rc -capacitance of each scaled layer and the mixed wire values."""
    # The mixed signal and clock values blend every layer, so they take the larger factor and
    # err on the slow side.
    mixed = max(FACTORS.values())
    scaled = 0
    lines = ["# Layer RC of the kit update, written by eco/scaled_rules.py from the kit's setRC.tcl\n"]
    with open(source) as text:
        for line in text:
            layer = re.search(r"-layer M(\d+)\b", line)
            factor = None
            if line.startswith("set_layer_rc") and layer:
                factor = FACTORS.get(int(layer.group(1)))
            elif line.startswith("set_wire_rc") and "-layer" not in line:
                factor = mixed
            if factor:
                line = re.sub(r"(-capacitance\s+)([\d.eE+-]+)", lambda found: f"{found.group(1)}{float(found.group(2)) * factor:.6E}", line)
                scaled += 1
            lines.append(line)
    with open(target, "w") as out:
        out.writelines(lines)
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True, help="folder for rcx_patterns.rules and setRC.tcl")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    rows = scale_rules(os.path.join(options.platform, "rcx_patterns.rules"), os.path.join(options.out, "rcx_patterns.rules"))
    layers = scale_layer_rc(os.path.join(options.platform, "setRC.tcl"), os.path.join(options.out, "setRC.tcl"))
    if not rows or layers < len(FACTORS):
        raise SystemExit(f"scaled_rules: only {rows} table rows and {layers} layer lines were scaled")
    print(f"scaled_rules: {rows} capacitance rows and {layers} layer RC lines scaled (M1-M3 x1.12, M4-M7 x1.08)")


if __name__ == "__main__":
    main()
