#!/usr/bin/env python3
"""Summarize synthesis runs: cells, cells without buffers, flops, area and slack per clock."""
import re
import sys

NOT_LOGIC = re.compile(r"^(BUFx|HB\dx|TIEHI|TIELO)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def read_cells(path):
    total = logic = flops = 0
    area = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            area = float(fields[1])
        if len(fields) != 3 or not fields[0].isdigit() or "_ASAP7_" not in fields[2] and not fields[2].startswith("fake"):
            continue
        count, cell = int(fields[0]), fields[2]
        total += count
        if not NOT_LOGIC.match(cell):
            logic += count
        if FLOP.match(cell):
            flops += count
    if area is None or total == 0:
        sys.exit(f"{path}: no cell table found")
    return total, logic, flops, area


def read_timing(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] != "clock":
            slacks[fields[0]] = fields[2]
    if not slacks:
        sys.exit(f"{path}: no slack found")
    return slacks


def main(folders):
    rows = []
    clocks = []
    for folder in folders:
        total, logic, flops, area = read_cells(f"{folder}/cells.txt")
        slacks = read_timing(f"{folder}/timing.txt")
        clocks += [c for c in slacks if c not in clocks]
        rows.append((folder, total, logic, flops, area, slacks))
    head = ["run", "cells", "no buffers", "flops", "area um2"] + [f"{c} ps" for c in clocks]
    print("  ".join(f"{h:>12}" for h in head))
    for folder, total, logic, flops, area, slacks in rows:
        cols = [folder.rsplit("/", 1)[-1], total, logic, flops, f"{area:.1f}"] + [slacks.get(c, "-") for c in clocks]
        print("  ".join(f"{c:>12}" for c in cols))


if __name__ == "__main__":
    main(sys.argv[1:])
