#!/usr/bin/env python3
"""Cells that the kit update bans, and the allowed cells that stand in for them."""

import argparse
import glob
import gzip
import os
import re
import sys

VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ("INVBUF", "AO", "OA", "SIMPLE", "SEQ")
MAX_DRIVE = 12
MAX_COMPLEX_INPUTS = 5


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(path):
    """Return {cell: {"area": float, "inputs": [pins], "outputs": {pin: function}}}."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open_liberty(path) as liberty:
        for line in liberty:
            text = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([^\s\")]+)", text)
            if found and text.endswith("{"):
                cell = {"area": 0.0, "inputs": [], "outputs": {}}
                cells[found.group(1)] = cell
                cell_depth = depth + 1
            found = re.match(r"pin\s*\(\s*\"?([^\s\")]+)", text)
            if found and cell is not None and depth == cell_depth and text.endswith("{"):
                pin = {"name": found.group(1), "direction": None, "function": None}
                pin_depth = depth + 1
            if cell is not None and depth == cell_depth:
                found = re.match(r"area\s*:\s*([\d.eE+-]+)", text)
                if found:
                    cell["area"] = float(found.group(1))
            if pin is not None and depth == pin_depth:
                found = re.match(r"direction\s*:\s*(\w+)", text)
                if found:
                    pin["direction"] = found.group(1)
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if found:
                    pin["function"] = found.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth < pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output" and pin["function"]:
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


def truth_table(function, inputs):
    """Values of a Liberty function over every input pattern, bit i of a pattern being inputs[i]."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: word.group(1) if word.group(1) in ("not", "and", "or") else f"v[{word.group(1)!r}]", expression)
    code = compile(expression.strip(), function, "eval")
    table = []
    for pattern in range(1 << len(inputs)):
        values = {name: bool(pattern >> index & 1) for index, name in enumerate(inputs)}
        table.append(bool(eval(code, {}, {"v": values})))
    return table


def minimal_true_sets(table, count):
    """Minimal input sets that make a positive unate function true, or None if it is not positive unate."""
    for pattern in range(1 << count):
        for index in range(count):
            if table[pattern] and not table[pattern | 1 << index]:
                return None
    minimal = []
    for pattern in sorted(range(1 << count), key=lambda value: bin(value).count("1")):
        if table[pattern] and not any(pattern & found == found for found in minimal):
            minimal.append(pattern)
    return minimal


def groups_of(table, inputs):
    """The input groups of a sum of disjoint products that covers every input once, or None."""
    minimal = minimal_true_sets(table, len(inputs))
    if not minimal:
        return None
    covered = 0
    for pattern in minimal:
        if covered & pattern:
            return None
        covered |= pattern
    if covered != (1 << len(inputs)) - 1:
        return None
    return [[name for index, name in enumerate(inputs) if pattern >> index & 1] for pattern in minimal]


def classify(cell):
    """Return (class, products, sums).

    class is buffer, inverter, and, or, nand, nor, and_or, or_and, aoi, oai or other. products
    are the input groups of the function as a sum of disjoint products (read on the output
    for AND-OR cells and on its complement for AOI cells), and sums those of a product of
    disjoint sums (OR-AND and OAI cells), where such a reading exists.
    """
    if len(cell["outputs"]) != 1 or not cell["inputs"]:
        return "other", None, None
    inputs = cell["inputs"]
    function = next(iter(cell["outputs"].values()))
    if not set(re.findall(r"[A-Za-z_]\w*", function)) <= set(inputs):
        return "other", None, None
    table = truth_table(function, inputs)
    if len(inputs) == 1:
        kind = {(False, True): "buffer", (True, False): "inverter"}.get(tuple(table), "other")
        return kind, [inputs], [inputs]
    size = len(table)
    flipped = [table[size - 1 - pattern] for pattern in range(size)]
    inverted = groups_of([not value for value in table], inputs)
    plain = groups_of(table, inputs)
    inverted_sums = groups_of(flipped, inputs)
    plain_sums = groups_of([not value for value in flipped], inputs)
    products = inverted or plain
    sums = inverted_sums or plain_sums
    if products and sums:
        # A single product or a single sum: one of the four plain gates
        if len(products) == 1:
            kind = "nand" if inverted else "and"
        else:
            kind = "nor" if inverted else "or"
    elif products:
        kind = "aoi" if inverted else "and_or"
    elif sums:
        kind = "oai" if inverted_sums else "or_and"
    else:
        kind = "other"
    return kind, products, sums


def drive(name):
    """The drive that a cell name gives (x12f is 12, x2p33 is 2.33, xp5 is 0.5)."""
    found = re.search(r"x(\d*)(?:p(\d+))?[a-zA-Z]*_ASAP7", name)
    if not found:
        return None
    whole, fraction = found.group(1) or "0", found.group(2)
    return float(f"{whole}.{fraction}") if fraction else float(whole)


def banned(kind, cell, cell_name):
    if kind in ("buffer", "inverter"):
        strength = drive(cell_name)
        return strength is not None and strength > MAX_DRIVE
    if kind in ("aoi", "oai"):
        return len(cell["inputs"]) > MAX_COMPLEX_INPUTS
    return False


def library_files(lib_dir, corner, vt):
    files = []
    for group in GROUPS:
        files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))
    return files


def read_kit(lib_dir, corner):
    """{cell: its Vt, class, input groups, area, pins and function} over every threshold voltage."""
    kit = {}
    for vt in VTS:
        files = library_files(lib_dir, corner, vt)
        if not files:
            sys.exit(f"no {vt} Liberty for corner {corner} in {lib_dir}")
        for path in files:
            for name, cell in read_cells(path).items():
                if name in kit:
                    continue
                kind, products, sums = classify(cell)
                kit[name] = {"vt": vt, "kind": kind, "products": products, "sums": sums, "area": cell["area"],
                             "inputs": cell["inputs"], "outputs": list(cell["outputs"]),
                             "function": next(iter(cell["outputs"].values()), None)}
    return kit


def sizes(groups):
    return sorted(len(group) for group in groups)


def strongest_alike(kit, name):
    """The allowed cell of the same function, Vt and family that drives most."""
    cell = kit[name]
    family = re.match(r"[A-Z]+", name).group(0)
    choices = [(drive(other), other) for other, alike in kit.items()
               if alike["vt"] == cell["vt"] and alike["kind"] == cell["kind"] and not alike["banned"]
               and re.match(r"[A-Z]+", other).group(0) == family and drive(other) is not None]
    if not choices:
        choices = [(drive(other), other) for other, alike in kit.items()
                   if alike["vt"] == cell["vt"] and alike["kind"] == cell["kind"] and not alike["banned"] and drive(other) is not None]
    return max(choices)[1]


def assign_groups(wanted, available):
    """Pair each group of available with a group of wanted of the same size, in order."""
    pairs = []
    left = list(wanted)
    for group in available:
        match = next(index for index, candidate in enumerate(left) if len(candidate) == len(group))
        pairs.append((group, left.pop(match)))
    return pairs, left


def split_recipe(kit, name):
    """Decompose a banned AOI or OAI into an outer AOI or OAI and an inner AND-OR or OR-AND cell.

    The outer cell takes some of the groups and, on one pin of its own, the inner cell's output.
    The inner cell realizes the other groups. The pair with the least area wins.
    """
    cell = kit[name]
    key = "products" if cell["kind"] == "aoi" else "sums"
    outer_kinds = ("aoi", "nor") if cell["kind"] == "aoi" else ("oai", "nand")
    inner_kinds = ("and_or", "and", "or") if cell["kind"] == "aoi" else ("or_and", "or", "and")
    wanted = sorted(cell[key], key=len)
    best = None
    for outer, outer_cell in kit.items():
        if outer_cell["kind"] not in outer_kinds or outer_cell["vt"] != cell["vt"] or outer_cell["banned"]:
            continue
        for link in [group for group in outer_cell[key] if len(group) == 1]:
            kept = [group for group in outer_cell[key] if group is not link]
            try:
                outer_pairs, rest = assign_groups(wanted, kept)
            except StopIteration:
                continue
            if not rest:
                continue
            for inner, inner_cell in kit.items():
                if inner_cell["kind"] not in inner_kinds or inner_cell["vt"] != cell["vt"] or inner_cell["banned"]:
                    continue
                if sizes(inner_cell[key]) != sizes(rest):
                    continue
                inner_pairs, _ = assign_groups(rest, inner_cell[key])
                area = outer_cell["area"] + inner_cell["area"]
                if best is None or area < best[0]:
                    best = (area, outer, outer_pairs, link[0], inner, inner_pairs)
    if best is None:
        sys.exit(f"no allowed pair of cells realizes {name}")
    area, outer, outer_pairs, link, inner, inner_pairs = best
    outer_pins = [(new, old) for new_group, old_group in outer_pairs for new, old in zip(new_group, old_group)]
    inner_pins = [(new, old) for new_group, old_group in inner_pairs for new, old in zip(new_group, old_group)]
    return {"outer": outer, "outer_pins": outer_pins, "link": link, "inner": inner, "inner_pins": inner_pins,
            "inner_output": kit[inner]["outputs"][0], "output": cell["outputs"][0]}


def check_recipe(cells, name, recipe):
    """The pair must compute the banned cell's function on every input pattern."""
    inputs = cells[name]["inputs"]
    function = cells[name]["function"]
    outer, inner = cells[recipe["outer"]], cells[recipe["inner"]]
    for pattern in range(1 << len(inputs)):
        values = {pin: bool(pattern >> index & 1) for index, pin in enumerate(inputs)}
        inner_values = {new: values[old] for new, old in recipe["inner_pins"]}
        outer_values = {new: values[old] for new, old in recipe["outer_pins"]}
        outer_values[recipe["link"]] = evaluate(inner["function"], inner_values)
        if evaluate(outer["function"], outer_values) != evaluate(function, values):
            sys.exit(f"the stand-in for {name} differs from it")


def evaluate(function, values):
    table = truth_table(function, list(values))
    return table[sum(1 << index for index, value in enumerate(values.values()) if value)]


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True, help="the ban list, one cell a line")
    parser.add_argument("--recipes", required=True, help="Tcl dict of the stand-in for each banned cell")
    options = parser.parse_args()

    kit = read_kit(options.lib_dir, options.corner)
    for name, cell in kit.items():
        cell["banned"] = banned(cell["kind"], cell, name)

    rows = sorted((cell["kind"], cell["vt"], name) for name, cell in kit.items() if cell["banned"])
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as out:
        out.write("# cell\tclass\tvt\tinputs\tdrive\n")
        for kind, vt, name in rows:
            cell = kit[name]
            out.write(f"{name}\t{kind}\t{vt}\t{len(cell['inputs'])}\t{drive(name)}\n")

    with open(options.recipes, "w") as out:
        out.write("# Stand-ins for the banned cells, written by eco/ban_list.py from the kit's Liberty\n")
        out.write("set ban_recipes [dict create]\n")
        for kind, vt, name in rows:
            if kind in ("buffer", "inverter"):
                out.write(f"dict set ban_recipes {name} {{kind resize master {strongest_alike(kit, name)}}}\n")
                continue
            recipe = split_recipe(kit, name)
            check_recipe(kit, name, recipe)
            outer_pins = tcl_list(f"{new} {old}" for new, old in recipe["outer_pins"])
            inner_pins = tcl_list(f"{new} {old}" for new, old in recipe["inner_pins"])
            out.write(f"dict set ban_recipes {name} {{kind split outer {recipe['outer']} outer_pins {outer_pins} "
                      f"link {recipe['link']} inner {recipe['inner']} inner_pins {inner_pins} "
                      f"inner_output {recipe['inner_output']} output {recipe['output']}}}\n")

    counts = {}
    for kind, vt, name in rows:
        counts[kind, vt] = counts.get((kind, vt), 0) + 1
    summary = ", ".join(f"{kind} {vt} {count}" for (kind, vt), count in sorted(counts.items()))
    print(f"ban_list: {len(rows)} banned cells ({summary})")


if __name__ == "__main__":
    main()
