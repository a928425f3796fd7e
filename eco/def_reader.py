"""Components, pins and cell classes of a DEF and its LEF views, for the ECO checks."""

import re


def read_classes(lef_paths):
    """{master: LEF class}, such as CORE, CORE SPACER, CORE WELLTAP or BLOCK."""
    classes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and fields and fields[0] == "CLASS":
                    classes[master] = " ".join(field for field in fields[1:] if field != ";")
                    master = None
    return classes


def statements(lines, section):
    """The '- NAME ... ;' statements of one DEF section, each as one string."""
    inside = False
    current = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if re.match(rf"^{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            break
        if stripped.startswith("-"):
            current = [stripped]
        elif current:
            current.append(stripped)
        if current and stripped.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    """Return (components, pins, die).

    components is {name: (master, status, x, y, orientation)} and pins is {name: statement},
    with the statement's spacing made even.
    """
    with open(path) as handle:
        lines = handle.readlines()
    if not any(line.startswith("END DESIGN") for line in lines[-5:]):
        raise SystemExit(f"{path} is not a whole DEF (no END DESIGN)")
    components = {}
    for text in statements(lines, "COMPONENTS"):
        fields = text.split()
        name, master = fields[1], fields[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if placed:
            components[name] = (master, placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
        else:
            components[name] = (master, "UNPLACED", None, None, None)
    pins = {}
    for text in statements(lines, "PINS"):
        pins[text.split()[1]] = " ".join(text.split())
    die = next((" ".join(line.split()) for line in lines if line.startswith("DIEAREA")), None)
    return components, pins, die


def kind_of(master, classes):
    """macro, fill, tap or cell; a master the LEF views do not know is an error."""
    if master not in classes:
        raise SystemExit(f"master {master} is in no LEF view given")
    lef_class = classes[master]
    if lef_class.startswith("BLOCK") or lef_class.startswith("PAD") or lef_class.startswith("RING"):
        return "macro"
    if lef_class in ("CORE SPACER", "CORE ANTENNACELL"):
        return "fill"
    if lef_class == "CORE WELLTAP" or lef_class.startswith("ENDCAP"):
        return "tap"
    return "cell"
