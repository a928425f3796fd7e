#!/usr/bin/env python3
"""Logic cones of the changed endpoints in the patched netlist, as cells for the ECO to place."""

import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")


def read_directions(paths):
    """Output pins of every macro in the LEFs."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), and the ports by direction."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {"input": set(), "output": set()}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            rest = statement[len(head):].strip()
            width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(low, high + 1):
                        ports[head].add(f"{identifier(name)}[{bit}]")
            else:
                for name in rest.split(","):
                    ports[head].add(identifier(name))
            continue
        if head in ("wire", "inout"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, pins = match.group(1), identifier(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = identifier(net)
            if net:
                connections[pin] = net
        cells[name] = (master, connections)
    return cells, ports


def read_registers(path):
    """Kept register instances by source name."""
    registers = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[1] == "kept":
                registers[fields[0]] = fields[2]
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="its register record")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flops", action="append", default=[], help="source names of registers whose D cone changes (glob)")
    parser.add_argument("--skip-flops", action="append", default=[], help="source names left out of --flops (glob)")
    parser.add_argument("--gates", action="append", default=[], help="clock gate instances whose enable cone changes (glob)")
    parser.add_argument("--outputs", action="append", default=[], help="output ports whose cone changes (glob)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    cells, ports = read_netlist(args.netlist)
    registers = read_registers(args.registers)

    driver = {}
    for name, (master, connections) in cells.items():
        if master not in outputs:
            sys.exit(f"no LEF macro {master} for {name}")
        for pin, net in connections.items():
            if pin in outputs[master]:
                if net in driver:
                    sys.exit(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # Endpoints
    endpoints = []
    for source, instance in sorted(registers.items()):
        if any(fnmatch.fnmatchcase(source, pattern) for pattern in args.flops) and \
                not any(fnmatch.fnmatchcase(source, pattern) for pattern in args.skip_flops):
            endpoints.append(("flop", instance, "D", cells[instance][1]["D"]))
    for name, (master, connections) in sorted(cells.items()):
        if master.startswith("ICG") and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.gates):
            endpoints.append(("gate", name, "ENA", connections["ENA"]))
    # A port buffer of synthesis stays out, since the layout has its own on every port.
    for port in sorted(ports["output"]):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.outputs):
            net = port
            if port in driver:
                name, pin = driver[port]
                master, connections = cells[name]
                if master.startswith("BUF"):
                    net = connections["A"]
            endpoints.append(("output", port, "-", net))
    if not endpoints:
        sys.exit("no endpoint matches")

    # Cones, cut at sequential cells and ports
    cone = {}
    leaves = {}
    stack = [net for *_, net in endpoints]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports["input"]:
            leaves[net] = ("input", net, "-")
            continue
        if net not in driver:
            sys.exit(f"nothing drives {net}")
        name, pin = driver[net]
        master, connections = cells[name]
        if SEQUENTIAL.match(master):
            leaves[net] = ("cell", name, pin)
            continue
        cone[name] = (master, connections)
        for input_pin, input_net in connections.items():
            if input_pin not in outputs[master]:
                stack.append(input_net)

    with open(args.out, "w") as record:
        record.write(f"# generated by eco/port_reset/cones.py from {args.netlist}\n")
        record.write("# endpoint\tkind\tinstance or port\tpin\tnet\n")
        for kind, name, pin, net in endpoints:
            record.write(f"endpoint\t{kind}\t{name}\t{pin}\t{net}\n")
        record.write("# leaf\tnet\tkind\tinstance or port\tpin\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            record.write(f"leaf\t{net}\t{kind}\t{name}\t{pin}\n")
        record.write("# cell\tinstance\tmaster\tpin=net ...\n")
        for name, (master, connections) in sorted(cone.items()):
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
            record.write(f"cell\t{name}\t{master}\t{pins}\n")
    print(f"cones: {len(endpoints)} endpoints, {len(cone)} cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
