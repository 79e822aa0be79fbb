#!/usr/bin/env python3
"""Setup ends by class"""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Classes in the order they are tried; the first that matches takes the end
FIR_STAGES = [
    ("FIR delay line and P10 (P9-P10)", r"u_fir\.(g_line|p10_)"),
    ("FIR products (P10-P11)", r"u_fir\.p11_"),
    ("FIR adder tree and rounding (P12-P13)", r"u_fir\.p1[23]_"),
]
MIXER_STAGES = [
    ("mixer NCO and table (P2-P6)", r"u_mixer\.p[2-6]_"),
    ("mixer rotation (P7-P8)", r"u_mixer\.p[789]_"),
]


def unit(name):
    match = re.match(r"\\?(u_\w+)", name)
    return match.group(1) if match else "top"


def classify(row):
    end = row["end"]
    start = row["start"]
    if row["end_kind"] == "gate":
        return "gate enables"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "ports"
    if "-" not in (row["start_clock"], row["end_clock"]) and row["start_clock"] != row["end_clock"]:
        return "crossings"
    if row["start_kind"] == "macro" or row["end_kind"] == "macro":
        return "SRAM paths"
    if unit(end) == "u_scheduler" and unit(start) == "u_scheduler":
        return "scheduler picker and issue"
    if re.match(r"u_summing\.g_branch(\[\d+\])?\.acc_", end) and unit(start) == "u_summing":
        return "accumulator read-add-write (P14)"
    for name, pattern in FIR_STAGES + MIXER_STAGES:
        if re.match(pattern, end):
            return name
    if unit(end) == "u_term_gen":
        return "term generator (P2-P7)"
    return f"other ({unit(end)})"


def count_cells(netlist):
    count = 0
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"\s*\w+_ASAP7_75t_(R|L|SL)\s", line) and not re.match(r"\s*(TAPCELL|FILLER|DECAP)", line):
                count += 1
    if count == 0:
        sys.exit(f"grade_classes: no standard cells in {netlist}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="ends table written by flow/grade_ends.tcl")
    parser.add_argument("--cells", required=True, help="cells on the failing paths, written by flow/grade_ends.tcl")
    parser.add_argument("--netlist", required=True, help="the layout's netlist, for the count of standard cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.table, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"end", "start", "start_clock", "end_clock", "slack_ps", "start_kind", "end_kind", "arrival_ps"}
        if reader.fieldnames is None or set(reader.fieldnames) != expected:
            sys.exit(f"grade_classes: {args.table} has columns {reader.fieldnames}, expected {sorted(expected)}")
        rows = list(reader)

    # Gather each class
    classes = defaultdict(list)
    for line, row in enumerate(rows, start=2):
        try:
            row["slack"] = float(row["slack_ps"])
        except ValueError:
            sys.exit(f"grade_classes: {args.table}:{line}: slack '{row['slack_ps']}' is no number")
        classes[classify(row)].append(row)

    # Write the table, worst class first
    lines = [f"{'class':42} {'ends':>6} {'failing':>8} {'worst (ps)':>11}  worst end (start)"]
    failing_total = 0
    for name, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        failing = sum(1 for r in members if r["slack"] < 0)
        failing_total += failing
        lines.append(f"{name:42} {len(members):6d} {failing:8d} {worst['slack']:11.1f}  {worst['end']} ({worst['start']})")
    lines.append(f"{'all':42} {len(rows):6d} {failing_total:8d}")

    # Count the cells on the failing paths by threshold, against every standard cell of the netlist
    total = count_cells(args.netlist)
    flavors = defaultdict(int)
    with open(args.cells) as handle:
        for line in handle:
            name, master = line.rstrip("\n").split("\t")
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            flavors[match.group(1) if match else "macro"] += 1
    on_paths = sum(count for flavor, count in flavors.items() if flavor != "macro")
    lines.append("")
    lines.append(f"standard cells in the netlist: {total}")
    lines.append(f"standard cells on failing paths: {on_paths} ({100.0 * on_paths / total:.1f}%): "
                 + ", ".join(f"{flavor} {flavors[flavor]}" for flavor in ("R", "L", "SL") if flavors[flavor]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"grade_classes: {len(rows)} ends in {len(classes)} classes, {failing_total} failing, written to {args.out}")


if __name__ == "__main__":
    main()
