#!/usr/bin/env python3
"""Apply the slice's on-chip variation derates to an SDF file that OpenSTA wrote for one corner.

Usage: derate_sdf.py IN.sdf OUT.sdf

write_timing_model builds a slice view without the SDC's timing derates, so abstract.tcl writes the slice's delays
as SDF, derates them here and reads them back before it writes the view's setup and hold arcs. The factors are
those of the slice's constraints (section On-chip variation of constraints/wcc_slice/common.sdc), and abstract.tcl
stops unless that file still sets exactly these:
  every cell and net delay: early (min) x 0.95, late (max) x 1.05;
  the SRAM (fakeram_256x128) cell delays: early x 0.90, late x 1.10, and its setup and hold checks x 1.10.
The other cells' timing checks are left out of the output, so that they keep their Liberty values, which is what the
SDC does (no -cell_check derate outside the SRAM). Every delay must be a (min::max) pair, as OpenSTA writes them.
"""

import re
import sys

CELL_EARLY, CELL_LATE = 0.95, 1.05
NET_EARLY, NET_LATE = 0.95, 1.05
SRAM = "fakeram_256x128"
SRAM_EARLY, SRAM_LATE, SRAM_CHECK = 0.90, 1.10, 1.10

PAIR = re.compile(r"\((-?[0-9.]+)::(-?[0-9.]+)\)")
NUMBER_GROUP = re.compile(r"\(\s*-?[0-9.]+[:0-9.\s-]*\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')


def scale(line, early, late, where):
    """Scale every (min::max) pair of a line; stop on any other number group."""
    pairs = PAIR.findall(line)
    if len(pairs) != len(NUMBER_GROUP.findall(line)):
        sys.exit(f"derate_sdf: {where}: a delay that is not a (min::max) pair: {line.strip()}")
    return PAIR.sub(lambda m: f"({float(m.group(1)) * early:.4f}::{float(m.group(2)) * late:.4f})", line)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: derate_sdf.py IN.sdf OUT.sdf")
    counts = {"net": 0, "cell": 0, "sram": 0, "sram_check": 0, "checks_dropped": 0}
    celltype = None
    section = None      # DELAY or TIMINGCHECK, at its depth
    section_depth = 0
    depth = 0
    with open(sys.argv[1]) as src, open(sys.argv[2], "w") as out:
        for number, line in enumerate(src, 1):
            where = f"line {number}"
            m = CELLTYPE.match(line)
            if m:
                celltype = m.group(1)
            stripped = line.strip()
            opens, closes = line.count("("), line.count(")")
            if section is None and stripped in ("(DELAY", "(TIMINGCHECK"):
                section = stripped[1:]
                section_depth = depth + 1
                drop = section == "TIMINGCHECK" and celltype != SRAM
                if drop:
                    counts["checks_dropped"] += 1
                else:
                    out.write(line)
                depth += opens - closes
                continue
            if section == "DELAY" and PAIR.search(line):
                if "INTERCONNECT" in line:
                    line = scale(line, NET_EARLY, NET_LATE, where)
                    counts["net"] += 1
                elif celltype == SRAM:
                    line = scale(line, SRAM_EARLY, SRAM_LATE, where)
                    counts["sram"] += 1
                else:
                    line = scale(line, CELL_EARLY, CELL_LATE, where)
                    counts["cell"] += 1
            elif section == "TIMINGCHECK" and celltype == SRAM and PAIR.search(line):
                line = scale(line, SRAM_CHECK, SRAM_CHECK, where)
                counts["sram_check"] += 1
            elif section == "DELAY" and NUMBER_GROUP.search(line) and "INTERCONNECT" not in line \
                    and "IOPATH" not in line and "COND" not in line:
                sys.exit(f"derate_sdf: {where}: a delay entry that is not read: {stripped}")
            depth += opens - closes
            dropping = section == "TIMINGCHECK" and celltype != SRAM
            if not dropping:
                out.write(line)
            if section is not None and depth < section_depth:
                section = None
            if depth < 0:
                sys.exit(f"derate_sdf: {where}: unbalanced parentheses")
    if depth != 0:
        sys.exit("derate_sdf: unbalanced parentheses at the end of the file")
    if counts["net"] == 0 or counts["cell"] == 0:
        sys.exit(f"derate_sdf: no net or no cell delays derated: {counts}")
    print("derate_sdf: derated {net} net and {cell} cell delay lines, {sram} SRAM delay lines and {sram_check} SRAM "
          "check lines; left out {checks_dropped} timing check blocks of other cells".format(**counts))


if __name__ == "__main__":
    main()
