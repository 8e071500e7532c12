#!/usr/bin/env python3
"""Build a slice view whose setup and hold arcs carry the slice's on-chip variation derates, as tables over the slew
at the input pin.

Usage: merge_views.py PLAIN.lib OUT.lib SLEW:DERATED.lib [SLEW:DERATED.lib ...]

PLAIN.lib is write_timing_model's view of the slice as timed without derates. Each DERATED.lib is the view written
after the derated SDF was read (derate_sdf.py), with every input pin at SLEW ps of transition. OUT.lib is PLAIN.lib
with the pin group of every input that has setup or hold arcs taken from the derated views, each arc's single value
turned into a table over the constrained pin's transition with one point for each SLEW. Its arcs then hold the
slice's data delay late and its clock latency early for setup, and the other way round for hold, as flat timing
with the derates does, at the slew that the top brings to the pin, and the pin takes the largest slew as its
max_transition. The delay arcs to the outputs and the clock tree
arcs stay as in PLAIN.lib, because the top's own derates apply to a macro's delay arcs and would otherwise count
twice. The views must differ only in the values of those setup and hold arcs.
"""

import re
import sys

PIN = re.compile(r"\n(\s*)pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
VALUES = re.compile(r"values\s*\(\s*\"[^\"]*\"\s*\)")
CHECK = re.compile(r"timing_type\s*:\s*\"?(setup|hold)_(rising|falling)")
CONSTRAINT = re.compile(r"(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*\}")
TEMPLATE = "wcc_check_slew"


def block_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    i = start
    while depth:
        c = text[i]
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
        i += 1
    return i


def pins(text):
    """{pin name: (start, end)} of every pin group."""
    return {m.group(2): (m.start(), block_end(text, m.end())) for m in PIN.finditer(text)}


def skeleton(block):
    return VALUES.sub("values(...)", block)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_views.py PLAIN.lib OUT.lib SLEW:DERATED.lib [SLEW:DERATED.lib ...]")
    plain = open(sys.argv[1]).read()
    views = []
    for item in sys.argv[3:]:
        slew, path = item.split(":", 1)
        views.append((float(slew), open(path).read()))
    views.sort()
    if len({slew for slew, _ in views}) != len(views):
        sys.exit("merge_views: two derated views at one slew")
    plain_pins = pins(plain)
    view_pins = [pins(text) for _, text in views]
    for (slew, _), found in zip(views, view_pins):
        if set(found) != set(plain_pins) or not found:
            sys.exit(f"merge_views: the view at {slew:g} ps has other pins than the plain view")

    out = []
    last = 0
    swapped = 0
    growth = []
    for name, (start, end) in sorted(plain_pins.items(), key=lambda item: item[1][0]):
        block = plain[start:end]
        blocks = [text[slice(*found[name])] for (_, text), found in zip(views, view_pins)]
        if not CHECK.search(block):
            for other in blocks:
                if skeleton(other) != skeleton(block):
                    sys.exit(f"merge_views: pin {name}, which has no setup or hold arc, differs in more than its values")
            continue
        for other in blocks:
            if skeleton(other) != skeleton(block):
                sys.exit(f"merge_views: pin {name} differs in more than its arc values")
        plain_values = [float(v) for _, v in CONSTRAINT.findall(block)]
        columns = [[float(v) for _, v in CONSTRAINT.findall(other)] for other in blocks]
        if not plain_values or any(len(column) != len(plain_values) for column in columns):
            sys.exit(f"merge_views: pin {name} has setup or hold arcs that are not single values")
        growth += [column[i] - plain_values[i] for column in columns[:1] for i in range(len(plain_values))]
        index = ", ".join(f"{slew:g}" for slew, _ in views)
        arcs = iter(range(len(plain_values)))

        def table(match):
            i = next(arcs)
            values = ", ".join(f"{column[i]:.5f}" for column in columns)
            return (f"{match.group(1)}_constraint({TEMPLATE}) {{\n          index_1(\"{index}\");\n"
                    f"          values(\"{values}\");\n        }}")

        out.append(plain[last:start])
        merged = CONSTRAINT.sub(table, blocks[0])
        # The tables end at the largest slew, so the pin takes it as its limit
        merged, limits = re.subn(r"(direction\s*:\s*input\s*;)", rf"\1\n      max_transition : {views[-1][0]:g};", merged,
                                 count=1)
        if limits != 1:
            sys.exit(f"merge_views: pin {name} has setup or hold arcs but is not an input")
        out.append(merged)
        last = end
        swapped += 1
    out.append(plain[last:])
    if swapped == 0:
        sys.exit("merge_views: no pin has setup or hold arcs")
    text = "".join(out)

    # The table template goes after the library's last one
    templates = list(re.finditer(r"\n\s*lu_table_template\s*\([^)]*\)\s*\{", text))
    if not templates:
        sys.exit("merge_views: the plain view has no table template")
    at = block_end(text, templates[-1].end())
    index = ", ".join(f"{slew:g}" for slew, _ in views)
    template = (f"\n  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{index}\");\n  }}")
    text = text[:at] + template + text[at:]
    note = ("/* Setup and hold arcs with the slice's on-chip variation derates, over the input pin's slew "
            "(flow/wcc_slice/merge_views.py); delay and clock tree arcs without them, since the top derates those "
            "itself */\n")
    with open(sys.argv[2], "w") as f:
        f.write(note + text)
    print(f"merge_views: {swapped} input pins with derated setup and hold arcs at {index} ps of input slew; at "
          f"{views[0][0]:g} ps they grew by {min(growth):.2f} to {max(growth):.2f} ps over the plain view")


if __name__ == "__main__":
    main()
