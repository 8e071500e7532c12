#!/usr/bin/env python3
"""Netlist comparison across layouts"""

import re
import sys

# Inputs that a gate's function does not tell apart
SYMMETRIC = {
    "AND2": [("A", "B")], "AND3": [("A", "B", "C")], "AND4": [("A", "B", "C", "D")],
    "AND5": [("A", "B", "C", "D", "E")], "OR2": [("A", "B")], "OR3": [("A", "B", "C")],
    "OR4": [("A", "B", "C", "D")], "OR5": [("A", "B", "C", "D", "E")], "NAND2": [("A", "B")],
    "NAND3": [("A", "B", "C")], "NOR2": [("A", "B")], "NOR3": [("A", "B", "C")],
    "XOR2": [("A", "B")], "XNOR2": [("A", "B")],
    "AO21": [("A1", "A2")], "AOI21": [("A1", "A2")], "OA21": [("A1", "A2")], "OAI21": [("A1", "A2")],
    "AO22": [("A1", "A2"), ("B1", "B2")], "AOI22": [("A1", "A2"), ("B1", "B2")],
    "OA22": [("A1", "A2"), ("B1", "B2")], "OAI22": [("A1", "A2"), ("B1", "B2")],
    "OA211": [("A1", "A2"), ("B", "C")], "OAI211": [("A1", "A2"), ("B", "C")],
    "AO211": [("A1", "A2"), ("B", "C")], "AOI211": [("A1", "A2"), ("B", "C")],
}
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PHYSICAL = re.compile(r"^(FILLER|FILL|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")


def function_of(master):
    return re.sub(r"x[0-9a-zA-Z]*_ASAP7_75t_[A-Z]+$", "", master)


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUTS


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text]


def read_netlist(path):
    with open(path) as handle:
        body = handle.read()
    body = body[body.index(");") + 2:]
    aliases = {}
    for match in re.finditer(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body):
        aliases[match.group(1).strip()] = match.group(2).strip()
    instances = {}
    for match in re.finditer(r"\n\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", pins):
            connections[pin.group(1)] = split_nets(pin.group(2))
        instances[name.strip()] = (master, connections)
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            if is_output(master, pin):
                for bit, net in enumerate(nets):
                    drivers[net] = (name, pin, bit)
    return instances, drivers, aliases


def source(net, netlist):
    instances, drivers, aliases = netlist
    for _ in range(1000):
        net = aliases.get(net, net)
        if net not in drivers:
            return ("port", net)
        name, pin, bit = drivers[net]
        master, connections = instances[name]
        if BUFFER.match(master) and "A" in connections:
            net = connections["A"][0]
            continue
        return (name, pin, bit)
    return ("loop", net)


def input_sources(name, netlist):
    master, connections = netlist[0][name]
    sources = {}
    for pin, nets in connections.items():
        if is_output(master, pin):
            continue
        sources[pin] = tuple(source(net, netlist) for net in nets)
    for group in SYMMETRIC.get(function_of(master), []):
        members = sorted((sources[pin] for pin in group if pin in sources), key=repr)
        for pin, value in zip([pin for pin in group if pin in sources], members):
            sources[pin] = value
    return sources


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_compare.py REFERENCE.v OTHER.v")
    print(f"netlist_compare: reading {sys.argv[1]}")
    reference = read_netlist(sys.argv[1])
    print(f"netlist_compare: reading {sys.argv[2]}")
    other = read_netlist(sys.argv[2])

    # Pair the logic cells by name
    def logic(netlist):
        return {name for name, (master, _) in netlist[0].items()
                if not BUFFER.match(master) and not PHYSICAL.match(master)}
    names_a, names_b = logic(reference), logic(other)
    only_a, only_b = sorted(names_a - names_b), sorted(names_b - names_a)
    common = sorted(names_a & names_b)
    print(f"netlist_compare: {len(common)} logic cells in both, {len(only_a)} only in the reference, "
          f"{len(only_b)} only in the other")

    # Compare function and input sources, with buffers traced through
    # A cell found only on one side (a renamed clone) stands as a source on the other side's inputs, so such a
    # name pair is accepted where the two cells have the same function and sources.
    renamed = {}
    for name_a in only_a:
        for name_b in only_b:
            if function_of(reference[0][name_a][0]) == function_of(other[0][name_b][0]) and name_b not in renamed.values():
                if input_sources(name_a, reference) == input_sources(name_b, other):
                    renamed[name_a] = name_b
                    break
    def rename(sources):
        text = repr(sources)
        for name_a, name_b in renamed.items():
            text = text.replace(repr(name_b), repr(name_a))
        return text
    differences = []
    for name in common:
        master_a, master_b = reference[0][name][0], other[0][name][0]
        if function_of(master_a) != function_of(master_b):
            differences.append(f"{name}: {master_a} against {master_b}")
            continue
        sources_a, sources_b = input_sources(name, reference), input_sources(name, other)
        for pin in sorted(set(sources_a) | set(sources_b)):
            if pin == "CLK":
                continue
            if repr(sources_a.get(pin)) != rename(sources_b.get(pin)):
                differences.append(f"{name}/{pin}: {sources_a.get(pin)} against {sources_b.get(pin)}")
    unpaired = [name for name in only_a if name not in renamed] + \
        [name for name in only_b if name not in renamed.values()]
    for name in unpaired:
        differences.append(f"{name}: on one side only")
    for line in differences[:40]:
        print(f"netlist_compare: differs {line}")
    print(f"netlist_compare: {len(renamed)} renamed cells paired, {len(differences)} differences")
    if differences:
        print("netlist_compare: FAIL")
        sys.exit(1)
    print("netlist_compare: PASS, the same logic up to buffers and symmetric inputs")


if __name__ == "__main__":
    main()
